#!/bin/sh
# usage: tests/unit/payload/run.sh [plusargs...], from the repository root
set -e
out=build/ring_payload/payload
mkdir -p $out
iverilog -g2012 -Wall -Wno-timescale -o $out/tb_crossbar.vvp -s tb_crossbar \
    tests/unit/payload/tb_crossbar.v rtl/top/ldpc_crossbar.v \
    rtl/common/ldpc_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v
iverilog -g2012 -Wall -Wno-timescale -o $out/tb_payload.vvp -s tb_payload \
    tests/unit/payload/tb_payload.v rtl/top/ldpc_payload.v \
    rtl/common/ldpc_clock_gate.v rtl/common/ldpc_ram_64x256.v \
    rtl/models/fakeram7_64x256.v tests/models/ICGx1_ASAP7_75t_R.v
vvp -n $out/tb_crossbar.vvp "$@" | tee $out/tb_crossbar.log
vvp -n $out/tb_payload.vvp "$@" | tee $out/tb_payload.log
grep -q "^PASS tb_crossbar" $out/tb_crossbar.log
grep -q "^PASS tb_payload" $out/tb_payload.log
