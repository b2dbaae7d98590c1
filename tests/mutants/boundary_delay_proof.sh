#!/bin/sh
# usage: tests/mutants/boundary_delay_proof.sh [wrong_windows], from the repository root
#
# Top mutant 26: partition 0's boundary decisions pass a delay line of 4
# stages instead of 6, so its pins show bt_dec two cycles later in the
# sequence (bt_dec of I+2 in I+6 instead of that of I). Three checks show
# that partition 0 sees the same decisions wherever it takes them:
# - cone check: with part_index 0 the partition reads nothing of
#   nbr_in_soft, and nbr_in_dec only through its input register into the
#   re-equalizer's dec_hold, an enabled register that also reads the stage
#   pipeline (loaded at stage 1, in I+7 for a second-pass command of I)
# - sequencer lemma (PDR): a second-pass command (seq_op 2) in I follows
#   mv_done in I-2, and none follows in I+1 or I+2, so bt_col holds from I
#   to I+2 unless a reset comes between; the matrix memory and the matrix
#   check are cut out, their outputs free
# - sample mover lemma (PDR): the boundary table is never written in the
#   second and third cycle after a cycle with mv_done
# bt_dec is the table entry that bt_col selects, so it holds from I to I+2.
# With wrong_windows the cone check takes part_index 1 (a partition that
# reads its neighbour's symbols) and the lemmas are asked for windows that
# they do not keep (no second read 4 cycles on, no table write at any time
# after mv_done); all three must fail.
set -e
mode=${1:-lemmas}
out=build/mutants/boundary_delay_$mode
rm -rf $out
mkdir -p $out
status=0

python3 - rtl $out $mode <<'PY'
import sys
rtl, out, mode = sys.argv[1], sys.argv[2], sys.argv[3]

# partition 0: part_index tied as at the top
text = open(rtl + "/partition/ldpc_partition.v").read()
port = "    input  wire [1:0]   part_index,\n"
assert text.count(port) == 1
text = text.replace(port, "    input  wire [1:0]   part_index_pin,\n")
body = text.index(");\n") + 3
tie = "2'd1" if mode == "wrong_windows" else "2'd0"
text = text[:body] + "\n    wire [1:0] part_index = %s;\n" % tie + text[body:]
open(out + "/partition0.v", "w").write(text)

# sample mover with the table write exposed and the gated registers written
# with enables
text = open(rtl + "/top/ldpc_sample_mover.v").read()
text = text.replace("module ldpc_sample_mover (", "module mover_probe (\n    output wire          probe_capture,", 1)
line = "    assign boundary_capture = bb_mv_rvalid[3] && !read_word[3];\n"
assert text.count(line) == 1
text = text.replace(line, line + "    assign probe_capture = boundary_capture;\n")
for gated, enable in (("low_clk", "capture_a[c]"), ("high_clk", "capture_b[c]"),
                      ("smp_low_clk", "low_load"), ("smp_high_clk", "high_load")):
    old = "always @(posedge %s) begin" % gated
    assert text.count(old) == 1
    text = text.replace(old, "always @(posedge clk) if (%s) begin" % enable)
open(out + "/mover_probe.v", "w").write(text)

# the matrix memory of the sequencer as a free read port
open(out + "/matrix_ram.v", "w").write(
    "module ldpc_ram_256x32 (\n"
    "    input  wire        clk,\n"
    "    input  wire        ce,\n"
    "    input  wire        we,\n"
    "    input  wire [7:0]  addr,\n"
    "    input  wire [31:0] wdata,\n"
    "    output wire [31:0] rdata\n"
    ");\n"
    "    wire [31:0] unknown;\n"
    "    assign rdata = unknown;\n"
    "endmodule\n")

# the matrix check with free outputs, so that any matrix state may hold
open(out + "/matrix_check.v", "w").write(
    "module ldpc_matrix_check (\n"
    "    input  wire            clk,\n"
    "    input  wire            rst_n,\n"
    "    input  wire            start,\n"
    "    input  wire            invalidate,\n"
    "    input  wire            ram_free,\n"
    "    output wire            rd_en,\n"
    "    output wire [7:0]      rd_addr,\n"
    "    input  wire [31:0]     rd_data,\n"
    "    output wire            busy,\n"
    "    output wire            valid,\n"
    "    output wire            error,\n"
    "    output wire [3:0]      error_code,\n"
    "    output wire [8:0]      num_edges,\n"
    "    output wire [69*8-1:0] last_use,\n"
    "    output wire [69*8-1:0] last_shift,\n"
    "    output wire [69*7-1:0] sp_order\n"
    ");\n"
    "    wire [1+8+1+1+1+4+9+69*8+69*8+69*7-1:0] unknown;\n"
    "    assign {rd_en, rd_addr, busy, valid, error, error_code, num_edges, last_use, last_shift, sp_order} = unknown;\n"
    "endmodule\n")
PY

# cone check
partition="rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v rtl/common/ldpc_ram_256x128.v
rtl/common/ldpc_ram_64x256.v rtl/common/ldpc_regfile_128x384.v rtl/partition/ldpc_inflight.v
rtl/partition/ldpc_lane.v rtl/partition/ldpc_layer_state.v $out/partition0.v
rtl/partition/ldpc_partition_status.v rtl/partition/ldpc_reequalizer.v
rtl/partition/ldpc_reequalizer_settings.v rtl/partition/ldpc_reequalizer_slot.v
rtl/partition/ldpc_sample_store.v rtl/partition/ldpc_scale_product.v rtl/partition/ldpc_sign_unit.v"
if yosys -l $out/cone.log -p "
read_verilog -sv $(echo $partition)
read_verilog -lib rtl/models/fakeram7_64x256.v rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v
hierarchy -top ldpc_partition
proc
flatten
opt -full
opt_clean -purge
select -assert-count 0 w:nbr_in_soft %co* c:* %i
select -assert-count 1 w:nbr_in_dec %co1 c:* %i
select -assert-count 1 w:nbr_in_dec %co3 c:* %i w:nbr_in_dec %co1 c:* %i %d
select -assert-count 1 w:nbr_in_dec %co3 c:* %i t:\$dffe %i w:u_reequalizer.stage %co1 %i
select -assert-count 1 w:nbr_in_dec %co4 w:u_reequalizer.dec_hold %i
" > /dev/null 2>&1; then
    echo "boundary_delay_proof $mode cone: nbr_in_soft unread, nbr_in_dec only into dec_hold ($out/cone.log)"
    cone=holds
else
    echo "boundary_delay_proof $mode cone: fails ($out/cone.log)"
    cone=fails
fi
if [ "$mode" = wrong_windows ]; then
    [ $cone = fails ] || status=1
else
    [ $cone = holds ] || status=1
fi

prove() {
    name=$1
    top=$2
    files=$3
    flags=$4
    yosys -l $out/$name.yosys.log -p "
read_verilog -sv $(echo $files)
read_verilog -formal $flags tests/mutants/boundary_delay_check.sv
prep -top $top
flatten
opt_clean
setundef -zero -init
opt -fast
formalff -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
chformal -lower
setundef -undriven -anyseq
setundef -zero
opt -fast
delete -output
opt -full
memory_map -formal
formalff -clk2ff -ff2anyinit
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset $out/$name.aig
" > /dev/null 2>&1 || true
    yosys-abc -c "read_aiger $out/$name.aig; fold; strash; print_stats; scorr; print_stats; $engine; write_cex -a $out/$name.aiw" \
        > $out/$name.abc.log 2>&1 || true
    if grep -q "Property proved" $out/$name.abc.log; then
        echo "boundary_delay_proof $mode $name: proved ($out/$name.abc.log)"
        verdict=proved
    elif grep -q "was asserted in frame" $out/$name.abc.log; then
        echo "boundary_delay_proof $mode $name: fails, counterexample in $out/$name.aiw"
        verdict=fails
    else
        echo "boundary_delay_proof $mode $name: undecided ($out/$name.abc.log)"
        verdict=undecided
    fi
}

sequencer="$out/matrix_ram.v $out/matrix_check.v rtl/top/ldpc_seq_free_find.v rtl/top/ldpc_sequencer.v"
mover="rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v $out/mover_probe.v"
# the wrong windows fail hundreds of cycles in, which bounded model checking
# reaches sooner than PDR
engine=pdr
if [ "$mode" = wrong_windows ]; then
    engine="bmc3 -F 1000 -T 1800"
    prove sequencer sequencer_check "$sequencer" -DNEXT_READ
    [ $verdict = fails ] || status=1
    prove mover mover_check "$mover" -DANY_LATER
    [ $verdict = fails ] || status=1
else
    prove sequencer sequencer_check "$sequencer" ""
    [ $verdict = proved ] || status=1
    prove mover mover_check "$mover" ""
    [ $verdict = proved ] || status=1
fi
exit $status
