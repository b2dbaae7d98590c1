#!/bin/sh
# Runs each testbench once per check id with that check's expectation
# inverted; every such run must fail. Build first with run.sh.
out=build/ring_payload/payload
missed=0
for id in 1 2 3 4; do
    if vvp -n $out/tb_crossbar.vvp +mutate=$id | grep -q "^PASS"; then
        echo "tb_crossbar check $id: not failing"
        missed=$((missed + 1))
    else
        echo "tb_crossbar check $id: fails"
    fi
done
for id in 1 2 3 4 5 6 7 8; do
    if vvp -n $out/tb_payload.vvp +mutate=$id | grep -q "^PASS"; then
        echo "tb_payload check $id: not failing"
        missed=$((missed + 1))
    else
        echo "tb_payload check $id: fails"
    fi
done
[ $missed -eq 0 ]
