#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build
log_dir=build/ci
mkdir -p "$log_dir"

# Fail at once when a command is missing
if ! make -s check-commands; then
    echo "0 passed, 1 failed"
    exit 1
fi

# Run each step, keep its log, and count the results
passed=0
failed=0
failures=""
step() {
    local name=$1
    shift
    echo "ci: $name: $*"
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
    fi
    tail -15 "$log_dir/$name.log"
}

step function make function
step eco_function make eco-function
step place make place
step equivalence make equivalence EQ_STAGE=place_detail
step early make early
step floorplan make check-floorplan
step floorplan_fault make check-floorplan-fault
step scan_shift make scan-shift
step four_state make four-state FOUR_STATE_RUNS="rtl synth layout"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
