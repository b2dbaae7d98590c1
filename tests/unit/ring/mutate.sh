#!/bin/sh
# Runs the testbench once per check id with that check's expectation
# inverted; every such run must fail. Build first with run.sh.
out=build/ring_payload/ring
missed=0
for id in $(seq 1 15); do
    if vvp -n $out/tb_ring.vvp +mutate=$id | grep -q "^PASS"; then
        echo "tb_ring check $id: not failing"
        missed=$((missed + 1))
    else
        echo "tb_ring check $id: fails"
    fi
done
[ $missed -eq 0 ]
