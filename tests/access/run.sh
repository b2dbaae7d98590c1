#!/usr/bin/env bash
# bank-to-lane access test: every bank to every partition, at most 5 cycles and equal
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/access
mkdir -p "$out"
iverilog -g2012 -o "$out/access.vvp" -s access_tb \
    tests/access/access_tb.v rtl/common/*.v rtl/partition/*.v rtl/top/ldpc_crossbar.v \
    rtl/models/*.v tests/models/*.v
vvp -n "$out/access.vvp" | tee "$out/access.log"
grep -q "^ACCESS PASS" "$out/access.log"
