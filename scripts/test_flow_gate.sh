#!/bin/bash
# Flow gate on damaged reports
set -u
cd "$(dirname "$0")/.."
status=0

# expect the gate to fail on each damaged report with its message
for case in negative_slack:"FAIL setup" router_violations:"FAIL drc"; do
    name=${case%%:*}
    message=${case#*:}
    echo "test flow gate: $name"
    output=$(python3 scripts/flow_gate.py --level stash_tile --pending /dev/null \
        --report tests/cases/flow_report_$name.txt 2>&1)
    code=$?
    echo "$output" | sed 's/^/  /'
    if [ $code -ne 1 ] || ! grep -q "$message" <<<"$output"; then
        echo "FAIL $name: gate did not fail with '$message' (exit $code)"
        status=1
    else
        echo "PASS $name"
    fi
done
exit $status
