#!/bin/sh
# usage: tests/mutants/sign_port_proof.sh [sequencer|free_p2 [unit check]], from the repository root
#
# Partition mutants 93, 101 and 104 change the sign unit's write-back that a
# waiting read forces (block_any) and the allocation and dirty flags that
# lead to it. The command rules of the sequencer and the partition's command
# registers are written in sign_port_check.sv. The checks:
# - view (PDR, original): under those rules new_word and p2_need follow from
#   the low bits of the entries, as sign_port_control.sv takes them
# - control (k-induction, each copy): in that control view, with phase-2
#   hits free, the lemmas of sign_port_lemmas.v hold, no urgent old-sign
#   read meets a taken port (conflict), a new word never takes a register
#   that is still dirty, and (but for mutant 101, whose flag differs by
#   design) no register is allocated while dirty, so the forced write-back
#   is never taken and mutant 93 never acts
# - data (k-induction, original, 104 and 101): on the unit itself, with the
#   control lemmas assumed, which view and control justify, every old sign
#   that the lanes take and every phase-2 sign equals the last new sign of
#   its entry, for one free entry and one free lane, with the memory's bit of
#   that sign tracked; the lemmas of sign_data_lemmas.v make it inductive
# Run only when named: forced (PDR, original): no register allocated while
# dirty, on the unit itself; signs and assumed (PDR): the data check without
# the data lemmas, without and with the control lemmas assumed; reach_old
# and reach_p2 (bounded): a trace to a checked old sign and to a checked
# phase-2 sign under the data rules; bad (bounded, unit fault): a planted
# fault, where phase 2 reads the memory instead of copying a word that a
# register still holds, must give a wrong sign.
# The copies come from sign_copies.py, with the gated registers written as
# enables. A check stops after PROOF_SECONDS (default 3600) and is then
# undecided, which fails. With free_p2 the phase-2 entries may come in any
# order, and the forced and control checks of the original must fail.
set -e
mode=${1:-sequencer}
out=build/mutants/sign_port_$mode${2:+_$2_$3}
rm -rf $out
mkdir -p $out

python3 tests/mutants/sign_copies.py $out

define=""
[ "$mode" = free_p2 ] && define="-DFREE_P2"

# the control view with its lemmas is proved by k-induction (SymbiYosys,
# smtbmc with yices), which its lemmas make inductive in 24 steps
prove_control() {
    unit=$1
    name=${unit}_control
    mkdir -p $out/$name
    cat > $out/$name.sby <<SBY
[options]
mode prove
depth 24

[engines]
smtbmc yices

[script]
read_verilog -sv ldpc_clock_gate.v ICGx1_ASAP7_75t_R.v
read_verilog -formal sign_${unit}_view.v
read_verilog -formal -DUNIT=sign_${unit}_view $define $([ $unit = m101 ] && echo -DALLOC_LATE) sign_port_control.sv
prep -top sign_port_control
flatten
memory_map
opt -fast
setundef -zero -init
setundef -anyseq
opt -fast

[files]
$PWD/rtl/common/ldpc_clock_gate.v
$PWD/tests/models/ICGx1_ASAP7_75t_R.v
$PWD/$out/sign_${unit}_view.v
$PWD/tests/mutants/sign_port_control.sv
SBY
    (cd $out && sby -f $name.sby > $name.log 2>&1) || true
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $out/$name.log | tail -1)
    case $verdict in
        PASS) echo "sign_port_proof $mode $unit control: proved ($out/$name.log)" ;;
        FAIL) echo "sign_port_proof $mode $unit control: fails, counterexample in $out/$name/engine_0"; status=1 ;;
        *) echo "sign_port_proof $mode $unit control: undecided ($out/$name.log)"; status=1 ;;
    esac
}

# the data proof: k-induction (smtbmc with yices) on the unit with the
# control lemmas assumed and the lemmas of sign_data_lemmas.v asserted, which
# make the checks inductive in 8 steps; reach_old, reach_p2 and bad are
# bounded runs (ABC bmc3) that must end in a trace: a checked old sign, a
# checked phase-2 sign, and a wrong sign of the planted fault
prove_data() {
    unit=$1
    check=$2
    name=${unit}_$check
    copy=sign_${unit}_data
    case $check in
        data) engine="smtbmc yices"; sbymode=prove; depth=8; flags="-DDATA" ;;
        reach_old) engine="abc bmc3"; sbymode=bmc; depth=90; flags="-DDATA -DREACH_OLD" ;;
        reach_p2) engine="abc bmc3"; sbymode=bmc; depth=30; flags="-DDATA -DREACH_P2" ;;
        bad) engine="abc bmc3"; sbymode=bmc; depth=40; flags="-DDATA" ;;
    esac
    cat > $out/$name.sby <<SBY
[options]
mode $sbymode
depth $depth

[engines]
$engine

[script]
read_verilog -sv ldpc_clock_gate.v ICGx1_ASAP7_75t_R.v
read_verilog -formal $flags $copy.v
read_verilog -formal -DUNIT=$copy $flags sign_port_check.sv
prep -top sign_port_check
flatten
memory_map
opt -fast
setundef -zero -init
setundef -anyseq
opt -fast

[files]
$PWD/rtl/common/ldpc_clock_gate.v
$PWD/tests/models/ICGx1_ASAP7_75t_R.v
$PWD/$out/$copy.v
$PWD/tests/mutants/sign_port_check.sv
SBY
    (cd $out && timeout ${PROOF_SECONDS:-3600} sby -f $name.sby > $name.log 2>&1) || true
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $out/$name.log | tail -1)
    case $check:$verdict in
        data:PASS) echo "sign_port_proof $mode $unit data: proved ($out/$name.log)" ;;
        data:FAIL) echo "sign_port_proof $mode $unit data: fails, counterexample in $out/$name/engine_0"; status=1 ;;
        reach_*:FAIL) echo "sign_port_proof $mode $unit $check: reached, trace in $out/$name/engine_0" ;;
        bad:FAIL) echo "sign_port_proof $mode $unit $check: fails, counterexample in $out/$name/engine_0" ;;
        *) echo "sign_port_proof $mode $unit $check: not decided ($out/$name.log)"; status=1 ;;
    esac
}

prove() {
    unit=$1
    check=$2
    if [ "$check" = control ]; then
        prove_control $unit
        return
    fi
    case $check in
        data|reach_old|reach_p2|bad)
            prove_data $unit $check
            return ;;
    esac
    name=${unit}_$check
    copy=sign_$unit
    harness=sign_port_check
    flags=""
    case $check in
        forced) flags="-DFORCED" ;;
        view) flags="-DVIEW" ;;
        assumed) copy=sign_${unit}_assumed; flags="-DASSUMED" ;;
    esac
    yosys -l $out/$name.yosys.log -p "
read_verilog -sv rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v
read_verilog -formal $out/$copy.v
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
    prove orig control
    grep -q "was asserted in frame" $out/orig_forced.abc.log || exit 1
    grep -q "DONE (FAIL" $out/orig_control.log || exit 1
    exit 0
fi
prove orig view
for unit in orig m93 m104 m101; do
    prove $unit control
done

# the data proofs run side by side, one core each
pids=""
for unit in orig m104 m101; do
    (status=0; prove $unit data; exit $status) > $out/${unit}_data.out &
    pids="$pids $!"
done
for pid in $pids; do
    wait $pid || status=1
done
cat $out/orig_data.out $out/m104_data.out $out/m101_data.out
exit $status
