#!/usr/bin/env bash
# Runs named steps and prints one line a step and the summary. Steps are
# "name:command"; a "--" starts another group. Groups run side by side, the
# steps of a group one after another.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.verdict

run_group() {
    for step in "$@"; do
        name=${step%%:*}
        command=${step#*:}
        start=$(date +%s)
        if bash -c "$command" > "build/ci/$name.log" 2>&1; then
            verdict=pass
        else
            verdict=FAIL
        fi
        echo "$verdict $name ($(( $(date +%s) - start )) s, log build/ci/$name.log)" > "build/ci/$name.verdict"
        cat "build/ci/$name.verdict"
    done
}

group=()
pids=()
for argument in "$@" --; do
    if [ "$argument" = "--" ]; then
        if [ ${#group[@]} -gt 0 ]; then
            run_group "${group[@]}" &
            pids+=($!)
        fi
        group=()
    else
        group+=("$argument")
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

passed=0
failed=0
for step in "$@"; do
    [ "$step" = "--" ] && continue
    name=${step%%:*}
    if grep -q '^pass' "build/ci/$name.verdict" 2> /dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "--- $name"
        tail -n 25 "build/ci/$name.log" 2> /dev/null | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
