#!/bin/sh
# usage: tests/mutants/sign_port_proof.sh [sequencer|free_p2 [unit check]], from the repository root
#
# Partition mutants 93, 101 and 104 change the sign unit's write-back that a
# waiting read forces (block_any) and the allocation and dirty flags that
# lead to it. Under the command rules of the sequencer and the partition's
# command registers (sign_port_check.sv), PDR is asked to prove:
# - view (original): new_word and p2_need follow from the low bits of the
#   entries, as sign_port_control.sv takes them
# - control (original, sign_port_control.sv): no register is taken by a new
#   word while it is still dirty, in a control view with free phase-2 hits,
#   so the forced write-back is never taken and mutant 93 never acts
# - forced (original): the same on the unit itself
# - signs (original and each mutant): every old sign that the lanes take
#   (stage 5 of an edge of iterations 2 to 4) and every phase-2 sign (the
#   cycle after the command) equals the last new sign of its entry. One
#   entry and lane 0 are tracked, both free; each copy's sign memory holds
#   that bit, and every other bit of a read is free. The lanes are bit
#   slices of the same logic.
# The copies come from sign_copies.py, with the gated registers written as
# enables. Each proof stops after PROOF_SECONDS (default 3600) and is then
# undecided, which fails. With free_p2 the phase-2 entries may come in any
# order, and the forced proof must fail.
set -e
mode=${1:-sequencer}
out=build/mutants/sign_port_$mode${2:+_$2_$3}
rm -rf $out
mkdir -p $out

python3 tests/mutants/sign_copies.py $out

define=""
[ "$mode" = free_p2 ] && define="-DFREE_P2"

prove() {
    unit=$1
    check=$2
    name=${unit}_$check
    copy=sign_$unit
    harness=sign_port_check
    flags=""
    case $check in
        forced) flags="-DFORCED" ;;
        view) flags="-DVIEW" ;;
        control) copy=sign_${unit}_view; harness=sign_port_control ;;
    esac
    yosys -l $out/$name.yosys.log -p "
read_verilog -sv rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v
read_verilog $out/$copy.v
read_verilog -formal -DUNIT=$copy $define $flags tests/mutants/$harness.sv
prep -top $harness
flatten
opt_clean
setundef -zero -init
opt -fast
formalff -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
chformal -lower
setundef -undriven -anyseq
opt -fast
delete -output
opt -full
memory_map -formal
formalff -clk2ff -ff2anyinit
techmap
opt -fast
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset $out/$name.aig
" > /dev/null 2>&1 || true
    yosys-abc -c "read_aiger $out/$name.aig; fold; strash; print_stats; scorr; print_stats; pdr -T ${PROOF_SECONDS:-3600}; write_cex -a $out/$name.aiw" \
        > $out/$name.abc.log 2>&1 || true
    if grep -q "Property proved" $out/$name.abc.log; then
        echo "sign_port_proof $mode $unit $check: proved ($out/$name.abc.log)"
    elif grep -q "was asserted in frame" $out/$name.abc.log; then
        echo "sign_port_proof $mode $unit $check: fails, counterexample in $out/$name.aiw"
        status=1
    else
        echo "sign_port_proof $mode $unit $check: undecided ($out/$name.abc.log)"
        status=1
    fi
}

status=0
if [ -n "$2" ]; then
    prove $2 $3
    exit $status
fi
if [ "$mode" = free_p2 ]; then
    prove orig forced
    [ $status = 1 ] && grep -q "was asserted in frame" $out/orig_forced.abc.log && exit 0
    exit 1
fi
prove orig view
prove orig control
prove orig forced
for unit in orig m93 m101 m104; do
    prove $unit signs
done
exit $status
