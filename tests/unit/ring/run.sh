#!/bin/sh
# usage: tests/unit/ring/run.sh [plusargs...], from the repository root
set -e
out=build/ring_payload/ring
mkdir -p $out
iverilog -g2012 -Wall -Wno-timescale -o $out/tb_ring.vvp -s tb_ring \
    tests/unit/ring/tb_ring.v \
    rtl/top/ldpc_ring_node.v rtl/top/ldpc_ring_bridge.v rtl/top/ldpc_regs.v \
    rtl/common/ldpc_sync.v rtl/common/ldpc_reset_sync.v \
    tests/models/DFFASRHQNx1_ASAP7_75t_R.v
vvp -n $out/tb_ring.vvp "$@" | tee $out/tb_ring.log
grep -q "^PASS tb_ring" $out/tb_ring.log
