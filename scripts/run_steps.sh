#!/usr/bin/env bash
# Step runner with a pass and fail count
# Each argument is "name=command"; every step runs, and the run fails if any fails. A step given as "&name=command"
# starts in the background at its place and is waited for after the last step.
set -uo pipefail
passed=0
failed=0
failures=()
background=()
mkdir -p build/logs

# Count a step's result and show its log's tail when it failed
finish() {
    local name="$1" status="$2" start="$3"
    if [ "${status}" -eq 0 ]; then
        passed=$((passed + 1))
        echo "step ${name}: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "step ${name}: FAILED in $(( $(date +%s) - start )) s; last lines of build/logs/${name}.log:"
        tail -n 40 "build/logs/${name}.log"
    fi
}

for step in "$@"; do
    name="${step%%=*}"
    command="${step#*=}"
    if [ "${name:0:1}" = "&" ]; then
        name="${name:1}"
        echo "step ${name}: ${command} (in the background)"
        bash -c "${command}" > "build/logs/${name}.log" 2>&1 &
        background+=("${name}:$!:$(date +%s)")
        continue
    fi
    echo "step ${name}: ${command}"
    start=$(date +%s)
    bash -c "${command}" > "build/logs/${name}.log" 2>&1
    finish "${name}" $? "${start}"
done

# Wait for the background steps
for entry in "${background[@]}"; do
    IFS=: read -r name pid start <<< "${entry}"
    wait "${pid}"
    finish "${name}" $? "${start}"
done

if [ "${failed}" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
