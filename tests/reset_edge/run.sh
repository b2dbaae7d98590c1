#!/usr/bin/env bash
# usage: tests/reset_edge/run.sh [patched.v ...]
# A patched file takes the place of the design file of the same name.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${RESET_EDGE_OUT:-build/reset_edge}
mkdir -p "$out"

# design files, patched copies in place of their originals
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for patched in "$@"; do
    found=0
    for i in "${!files[@]}"; do
        if [ "$(basename "${files[$i]}")" = "$(basename "$patched")" ]; then
            files[$i]=$patched
            found=1
        fi
    done
    if [ $found -eq 0 ]; then
        echo "RESET_EDGE FAIL $patched replaces no design file"
        exit 1
    fi
done

iverilog -g2012 -Wall -Wno-timescale -o "$out/tb_reset_edge.vvp" -s tb_reset_edge \
    tests/reset_edge/tb_reset_edge.v "${files[@]}" rtl/models/*.v tests/models/*.v
vvp -n "$out/tb_reset_edge.vvp" | tee "$out/tb_reset_edge.log"
grep -q "^RESET_EDGE PASS" "$out/tb_reset_edge.log"
