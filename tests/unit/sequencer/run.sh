#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=build/sequencer
mkdir -p "$out"
sources="tests/unit/sequencer/tb_sequencer.v rtl/top/ldpc_sequencer.v rtl/top/ldpc_matrix_check.v
 rtl/top/ldpc_seq_free_find.v rtl/common/ldpc_ram_256x32.v rtl/models/fakeram7_256x32.v"
iverilog -g2005 -o "$out/tb.vvp" $sources || exit 1
python3 -c "from model.matrices import test_matrix, matrix_words
open('$out/test_matrix.hex', 'w').write(''.join('%08x\\n' % w for w in matrix_words(test_matrix())))" || exit 1
status=0

clean() {
    name=$1
    shift
    timeout 900 vvp -n "$out/tb.vvp" "$@" > "$out/$name.log" 2>&1
    if grep -q '^PASS' "$out/$name.log" && ! grep -q '^ASSERT' "$out/$name.log"; then
        echo "pass  $name: $(grep '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
    else
        echo "FAIL  $name (see $out/$name.log)"
        status=1
    fi
}

caught() {
    name=$1
    expect=$2
    shift 2
    timeout 900 vvp -n "$out/tb.vvp" "$@" > "$out/$name.log" 2>&1
    if grep -q "^ASSERT $expect " "$out/$name.log" && ! grep -q '^PASS' "$out/$name.log"; then
        echo "pass  $name: caught by $expect"
    else
        echo "FAIL  $name: $expect did not fire (see $out/$name.log)"
        status=1
    fi
}

clean random12 +seed=1 +ncw=6 +mode=0
clean stream_cancel +seed=2 +ncw=6 +mode=1
clean five_layers +seed=3 +ncw=5 +mode=2
clean ordered12 +seed=4 +ncw=4 +mode=3
clean test_matrix +seed=5 +ncw=8 +mode=4

caught fault_write_port write_port +seed=3 +ncw=2 +fault=1
caught fault_pending pending +seed=3 +ncw=2 +fault=2
caught fault_recent_write recent_write +seed=3 +ncw=2 +fault=3
caught fault_p2_run p2_run +seed=3 +ncw=2 +fault=4
caught fault_layer_first layer_first +seed=3 +ncw=2 +fault=5
caught fault_layer_last layer_last +seed=3 +ncw=2 +fault=6 +mode=2
caught fault_it3_sp it3_sp +seed=3 +ncw=2 +fault=7
caught fault_edge_order edge_order +seed=3 +ncw=2 +fault=8
caught fault_delta delta +seed=3 +ncw=2 +fault=9
caught fault_load_once load_once +seed=3 +ncw=2 +fault=10 +fault_at=0
caught fault_sp_once sp_once +seed=3 +ncw=2 +fault=11
caught fault_payload_once payload_once +seed=3 +ncw=2 +fault=12
caught fault_smp smp +seed=3 +ncw=2 +fault=13
caught fault_status status +seed=3 +ncw=2 +fault=14
caught fault_sp_write_time sp_write_time +seed=3 +ncw=2 +fault=15
caught fault_load_write_time load_write_time +seed=3 +ncw=2 +fault=16 +fault_at=0
caught fault_p2_start p2_start +seed=3 +ncw=2 +fault=17
caught fault_p2_reserved p2_reserved +seed=3 +ncw=2 +fault=18
caught fault_p2_finish layer_last +seed=3 +ncw=2 +fault=19 +mode=2

exit $status
