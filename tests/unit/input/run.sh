#!/bin/sh
# usage: tests/unit/input/run.sh [seed] [selftest]
set -e
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=build/input/unit
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl="rtl/top/ldpc_input.v rtl/top/ldpc_dfe.v rtl/top/ldpc_burst_buffer.v rtl/top/ldpc_loader.v
     rtl/top/ldpc_sample_mover.v rtl/common/ldpc_clock_gate.v rtl/common/ldpc_ram_256x256.v
     rtl/models/fakeram7_256x256.v"
mkdir -p $out

# SIM=verilator builds the benches with Verilator instead of Icarus
sim=${SIM:-icarus}

# the kit's cell models draw warnings on their specify blocks, so the compiler output goes to a log
if [ $sim = verilator ]; then
    verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_ldpc_dfe \
        -Mdir $out/tb_ldpc_dfe tests/unit/input/tb_ldpc_dfe.v rtl/top/ldpc_dfe.v > $out/compile.log 2>&1
    verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_input_path \
        -Mdir $out/tb_input_path tests/unit/input/tb_input_path.v $rtl $kit >> $out/compile.log 2>&1
else
    iverilog -g2012 -o $out/tb_ldpc_dfe.vvp tests/unit/input/tb_ldpc_dfe.v rtl/top/ldpc_dfe.v 2> $out/compile.log
    iverilog -g2012 -o $out/tb_input_path.vvp tests/unit/input/tb_input_path.v $rtl $kit 2>> $out/compile.log
fi

# run one bench on one vector set, print its verdict line, succeed only on PASS
bench() {
    if [ $sim = verilator ]; then
        $out/$1/V$1 +vectors=$2 > $2/$1.log 2>&1 || true
    else
        vvp -n $out/$1.vvp +vectors=$2 > $2/$1.log 2>&1 || true
    fi
    grep -E "^(PASS|FAIL)" $2/$1.log | tail -1
    grep -q "^PASS" $2/$1.log && ! grep -q "^FAIL" $2/$1.log
}

python3 tests/unit/input/input_model.py --out $out/seed$seed --seed $seed
bench tb_ldpc_dfe $out/seed$seed
bench tb_input_path $out/seed$seed

# three codewords back to back at the admissible 78% valid density, consumer timed like the sequencer
python3 tests/unit/input/input_model.py --out $out/rate$seed --seed $seed --rate 3 0.78
bench tb_input_path $out/rate$seed

if [ "$2" != "selftest" ]; then
    exit 0
fi

# every check must fail on a wrong expected value
status=0
for corrupt in dfe bb ld smp bt hist events status; do
    dir=$out/corrupt_$corrupt
    python3 tests/unit/input/input_model.py --out $dir --seed $seed --corrupt $corrupt > /dev/null
    if [ $corrupt = dfe ]; then
        tb=tb_ldpc_dfe
    else
        tb=tb_input_path
    fi
    if bench $tb $dir > $dir/verdict.txt; then
        echo "selftest $corrupt: not detected"
        status=1
    else
        echo "selftest $corrupt: detected, $(grep -m1 FAIL $dir/$tb.log)"
    fi
done
exit $status
