#!/bin/sh
# usage: tests/mutants/read_valid_proof.sh [any_cycle], from the repository root
#
# seq_rd_valid held at 1 against the sequencer's read condition: the
# partition's read path (as ldpc_partition has it, on one 64-bit register
# file of the model) feeds ldpc_crossbar, and the crossbar's output must be
# equal in every cycle from a start of zeros, with the writes, the other
# partitions' xout and the load data free. In the partition only this path
# lies in the cone of rd_valid_q. With any_cycle the crossbar's issue valid
# is free instead of the read condition, and the proof must fail.
set -e
mode=${1:-issue}
out=build/mutants/read_valid_$mode
rm -rf $out
mkdir -p $out
miter=tests/mutants/read_valid_miter.sv
if [ "$mode" = any_cycle ]; then
    sed 's/            iss_valid <= go;/            iss_valid <= go_addr[0];/' $miter > $out/miter.sv
    miter=$out/miter.sv
fi

yosys -l $out/yosys.log -p "
read_verilog -sv rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeregfile_128x64.v
read_verilog rtl/top/ldpc_crossbar.v
read_verilog -formal $miter
prep -top read_valid_miter
flatten
memory_map
opt -fast
setundef -zero -init
clk2fflogic
techmap
opt -fast
setundef -zero -init
setundef -zero
opt -fast
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -fast
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset $out/miter.aig
" > /dev/null 2>&1

yosys-abc -c "read_aiger $out/miter.aig; fold; strash; print_stats; scorr; print_stats; pdr; write_cex -a $out/cex.aiw" \
    > $out/abc.log 2>&1
if grep -q "Property proved" $out/abc.log; then
    echo "read_valid_proof $mode: proved equivalent ($out/abc.log)"
    exit 0
fi
if grep -q "was asserted in frame" $out/abc.log; then
    echo "read_valid_proof $mode: not equivalent, counterexample in $out/cex.aiw"
else
    echo "read_valid_proof $mode: undecided ($out/abc.log)"
fi
exit 1
