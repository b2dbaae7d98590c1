#!/bin/sh
# usage: tests/mutants/sign_port_probe.sh, from the repository root
#
# Random command streams by the sequencer's rules (sign_port_probe.sv) for
# ldpc_sign_unit, partition mutants 93, 101 and 104, and a planted fault
# (old-sign reads never land). Each run counts forced write-backs, cycles
# in which a register is taken while dirty, raised miss flags, and old and
# phase-2 signs that differ from the last new sign of their entry. The
# script fails if any copy but the planted fault gives a wrong sign, or if
# the planted fault gives none.
set -e
out=build/mutants/sign_port_probe
rm -rf $out
mkdir -p $out
python3 tests/mutants/sign_copies.py $out
sed -e 's/module sign_orig (/module sign_fault (/' \
    -e 's/            land_valid <= do_read \&\& !p2_read;/            land_valid <= 1'"'"'b0;/' $out/sign_orig.v > $out/sign_fault.v
grep -q "land_valid <= 1'b0;" $out/sign_fault.v

status=0
for unit in orig m93 m101 m104 fault; do
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DUNIT=sign_$unit --top-module sign_port_probe \
        --Mdir $out/obj_$unit -o probe tests/mutants/sign_port_probe.sv $out/sign_$unit.v \
        rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v > $out/build_$unit.log 2>&1
    for settings in "+gap=20" "+gap=0 +largest=13" "+gap=50 +stall=20" "+gap=60 +largest=64"; do
        for seed in 1 2 3; do
            line=$($out/obj_$unit/probe +verilator+seed+$seed $settings | grep '^PROBE')
            echo "$unit $settings seed $seed: $line"
            wrong=$(echo "$line" | sed -n 's/.* wrong \([0-9]*\) .*/\1/p')
            if [ "$unit" = fault ]; then
                [ "${wrong:-0}" -gt 0 ] || status=1
            else
                [ "${wrong:-1}" = 0 ] || status=1
            fi
        done
    done
done
exit $status
