#!/bin/sh
# usage: tests/mutants/input_reset_proof.sh [one_cycle], from the repository root
#
# Equivalence of ldpc_input with and without the synchronous reset of
# group_ready, behind the core reset synchronizer, from a start of zeros.
# The write pins of the burst buffer are compared only with bb_wr_req. With
# the argument one_cycle the reset may last a single edge, which the
# synchronizer never gives; the proof must then fail.
set -e
mode=${1:-sync}
out=build/mutants/input_reset_$mode
rm -rf $out
mkdir -p $out

python3 - rtl/top/ldpc_input.v $out/ldpc_input_mut.v <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
lines[0] = lines[0].replace("module ldpc_input (", "module ldpc_input_mut (")
hits = [i for i, line in enumerate(lines) if line.strip() == "group_ready <= 1'b0;"]
assert len(hits) == 1 and lines[hits[0] - 1].strip() == "if (!rst_n) begin"
lines[hits[0] - 1] = lines[hits[0] - 1].replace("if (!rst_n)", "if (!1'b1)")
open(sys.argv[2], "w").write("\n".join(lines))
PY

define=""
[ "$mode" = one_cycle ] && define="-DONE_CYCLE_RESET"

yosys -l $out/yosys.log -p "
read_verilog -sv rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v
read_verilog rtl/top/ldpc_dfe.v rtl/top/ldpc_input.v $out/ldpc_input_mut.v
read_verilog -formal $define tests/mutants/input_reset_miter.sv
prep -top input_reset_miter
flatten
setundef -zero -init
opt_merge -share_all
opt_clean
clk2fflogic
techmap
opt -fast
setundef -zero -init
setundef -zero
opt -fast
memory_nordff
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -fast
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset $out/miter.aig
" > /dev/null 2>&1

# latch correspondence first, so that the two copies share their state, then
# property-directed reachability on what is left
yosys-abc -c "read_aiger $out/miter.aig; fold; strash; print_stats; scorr; print_stats; pdr; write_cex -a $out/cex.aiw" \
    > $out/abc.log 2>&1
if grep -q "Property proved" $out/abc.log; then
    echo "input_reset_proof $mode: proved equivalent ($out/abc.log)"
    exit 0
fi
if grep -q "was asserted in frame" $out/abc.log; then
    echo "input_reset_proof $mode: not equivalent, counterexample in $out/cex.aiw"
else
    echo "input_reset_proof $mode: undecided ($out/abc.log)"
fi
exit 1
