#!/bin/sh
# usage: tests/unit/partition/run.sh, from the repository root
set -e
out=build/partition/unit
mkdir -p $out
iverilog -g2012 -Wno-timescale -o $out/partition_tb.vvp -s partition_tb \
    tests/unit/partition/partition_tb.v rtl/partition/*.v \
    rtl/common/ldpc_clock_gate.v rtl/common/ldpc_ram_64x256.v \
    rtl/common/ldpc_ram_256x128.v rtl/common/ldpc_regfile_128x384.v \
    rtl/models/fakeram7_64x256.v rtl/models/fakeram_256x128.v \
    rtl/models/fakeregfile_128x64.v tests/models/ICGx1_ASAP7_75t_R.v

run() {
    name=$1
    shift
    summary=$(python3 tests/unit/partition/partition_model.py --stim $out/$name.stim \
        --expect $out/$name.expect "$@")
    cycles=$(echo "$summary" | sed -n 's/.*cycles=\([0-9]*\).*/\1/p')
    part=$(echo "$@" | sed -n 's/.*--part=\([0-9]\).*/\1/p')
    vvp -n $out/partition_tb.vvp +stim=$out/$name.stim +expect=$out/$name.expect \
        +cycles=$cycles +part=${part:-0} > $out/$name.log
    echo "$name: $summary: $(grep -E '^checks' $out/$name.log)"
}

# random stalls, every partition index, odd and even layer counts
run stall_p0 --seed 1 --part=0 --layers=3
run stall_p1 --seed 2 --part=1 --layers=4 --stall=0.4
run stall_p2 --seed 3 --part=2 --layers=5 --stall=0.2
run stall_p3 --seed 4 --part=3 --layers=2 --stall=0.1
# back-to-back edges and layers of 12, no column used by two neighbouring layers
run full_rate2 --seed 5 --layers=2 --stall=0 --disjoint --maxdeg=12
run full_rate3 --seed 6 --layers=3 --stall=0 --disjoint --maxdeg=12 --part=2
run full_rate5 --seed 7 --layers=5 --stall=0 --disjoint --maxdeg=12 --part=1
# long layers and the full 16-layer matrix
run long_layers --seed 8 --layers=3 --maxdeg=64 --stall=0
run many_layers --seed 9 --layers=16 --maxdeg=16 --stall=0.05 --part=3
# a second codeword without sign changes: fail and unconf stay low
run clean --seed 10 --layers=3 --clean --part=1
run clean_fast --seed 11 --layers=2 --clean --stall=0 --disjoint --maxdeg=14
# phase-2 runs with random gaps besides those at second-pass writes
run gaps_p0 --seed 12 --part=0 --layers=3 --gaps=0.3
run gaps_fast --seed 13 --layers=5 --stall=0 --disjoint --maxdeg=12 --gaps=0.4 --part=1
run gaps_long --seed 14 --layers=3 --maxdeg=64 --stall=0 --gaps=0.5 --part=2
run gaps_many --seed 15 --layers=16 --maxdeg=16 --stall=0.05 --gaps=0.2 --part=3

fail=0
for log in $out/*.log; do
    grep -q "^BENCH PASS" $log || { echo "FAIL $log"; fail=1; }
done
for name in gaps_p0 gaps_fast gaps_long gaps_many; do
    grep -q "phase-2 gaps [1-9]" $out/$name.log || { echo "FAIL $name has no phase-2 gap"; fail=1; }
done

# the bench must reject a wrong reference value
run wrong_reference --seed 1 --part=0 --layers=3 --corrupt
if grep -q "^BENCH PASS" $out/wrong_reference.log; then
    echo "FAIL the bench accepted a wrong reference value"
    fail=1
fi
rm -f $out/wrong_reference.log

[ $fail = 0 ] && echo "PASS partition unit"
exit $fail
