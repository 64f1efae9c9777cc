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

# Run each step, keep its log, and count the results in the list's own file
step() {
    local list=$1
    local name=$2
    shift 2
    local start=$SECONDS
    local result
    if "$@" > "$log_dir/$name.log" 2>&1; then
        result=passed
    else
        result=FAILED
    fi
    {
        echo "ci: $name: $*"
        echo "ci: $name $result in $((SECONDS - start)) s$([ $result = FAILED ] && echo "; last lines of $log_dir/$name.log:")"
        tail -15 "$log_dir/$name.log"
    } >> "$log_dir/$list.out"
    echo "$name $result" >> "$log_dir/$list.results"
    echo "ci: $name $result in $((SECONDS - start)) s"
}

# Releases 1.0 and 1.1
released() {
    step released function make function
    step released eco_function make eco-function
    step released place make place
    step released equivalence make equivalence EQ_STAGE=place_detail
    step released early make early
    step released floorplan make check-floorplan
    step released floorplan_fault make check-floorplan-fault
    step released scan_shift make scan-shift
    step released four_state make four-state FOUR_STATE_RUNS="rtl synth layout"
}

# The two-lane derivative
# Its flow runs beside the released one, with its own build folder and
# sign-off folders, so the two lists share no file.
derivative() {
    step derivative l2_function make l2-function
    step derivative l2_place make l2-place
    step derivative l2_equivalence make l2-equivalence EQ_STAGE=place_detail
    step derivative l2_early make l2-early
    step derivative l2_floorplan make l2-check-floorplan
    step derivative l2_floorplan_fault make l2-check-floorplan-fault
}

# Release 2.1
# Its layout starts from the derivative's routed one, which CI does not build,
# so CI runs its bench, mutants and coverage alone.
metal_change() {
    step metal_change hold_function make hold-function
}

# Release 2.2
# It is released and locked, so CI runs only its lock and bench checks. Its
# mutant draw, coverage, lock-step check and early flow run in make lp-signoff.
power_recovery() {
    step power_recovery lp_lock_bench make lp-lock-bench
}

# Release 2.3
# It is released and locked, so CI runs only its lock and bench checks. Its
# mutant draw, coverage, lock-step check and early flow run in make
# fast-signoff.
speed_grade() {
    step speed_grade fast_lock_bench make fast-lock-bench
}

# Release 3.0
# It is released, so CI runs its bench, mutants, coverage, lock-step and
# held-term checks, and its early flow runs in make wide-signoff. The lock-step
# check compares its RTL with release 2.3's, and the held-term checker watches
# its segment stores in the twelve bench runs. Release 3.1 has the same
# sources, so these checks serve it too.
wide_memories() {
    step wide_memories wide_function make wide-function
    step wide_memories wide_lockstep make wide-lockstep
    step wide_memories wide_held make wide-held
    step wide_memories wide_held_fault make wide-held-fault
}

# Release 3.1
# Its flow runs beside the others in its own build and sign-off folders. Each
# of its flow steps first builds release 3.0 to the grid stage and compares the
# two netlists and grids, so release 3.0's folder is written here too.
predictable_stages() {
    step predictable_stages wideb_lock_design make wideb-lock-design
    step predictable_stages wideb_place make wideb-place
    step predictable_stages wideb_equivalence make wideb-equivalence EQ_STAGE=place_detail
    step predictable_stages wideb_early make wideb-early
    step predictable_stages wideb_floorplan make wideb-check-floorplan
    step predictable_stages wideb_floorplan_fault make wideb-check-floorplan-fault
}

# Release 3.2
# Its layout is an ECO on release 3.1's routed one, which CI does not build,
# so CI runs its lock, design file and bench alone. Its mutants and coverage
# run in make access-signoff.
access_release() {
    step access_release access_function make access-function
}

# Releases 2.4 and 1.2
# Their layouts are ECOs on the routed layouts of releases 2.3 and 1.1, which
# CI does not build, so CI runs their lock, design file and bench alone.
access_mends() {
    step access_mends access24_function make access24-function
    step access_mends access12_function make access12-function
}

# Run the lists side by side, then print their logs in order
# The technology set-up and the patched copies are shared, so they are made
# first.
if ! make tech l2-src hold-src lp-src fast-src wide-src access-src access24-src access12-src > "$log_dir/tech.log" 2>&1; then
    tail -15 "$log_dir/tech.log"
    echo "0 passed, 1 failed"
    exit 1
fi
rm -f "$log_dir"/*.out "$log_dir"/*.results
released &
released_job=$!
derivative &
derivative_job=$!
metal_change &
metal_change_job=$!
power_recovery &
power_recovery_job=$!
speed_grade &
speed_grade_job=$!
wide_memories &
wide_memories_job=$!
predictable_stages &
predictable_stages_job=$!
access_release &
access_release_job=$!
access_mends &
access_mends_job=$!
wait $released_job $derivative_job $metal_change_job $power_recovery_job $speed_grade_job $wide_memories_job \
    $predictable_stages_job $access_release_job $access_mends_job
cat "$log_dir/released.out" "$log_dir/derivative.out" "$log_dir/metal_change.out" "$log_dir/power_recovery.out" \
    "$log_dir/speed_grade.out" "$log_dir/wide_memories.out" "$log_dir/predictable_stages.out" "$log_dir/access_release.out" \
    "$log_dir/access_mends.out"

# Count the results
passed=$(cat "$log_dir"/*.results | grep -c " passed$")
failed=$(cat "$log_dir"/*.results | grep -c " FAILED$")
failures=$(cat "$log_dir"/*.results | awk '$2 == "FAILED" {printf " %s", $1}')
expected=31
if [ $((passed + failed)) -ne $expected ]; then
    echo "ci: $((passed + failed)) of $expected steps reported a result"
    failed=$((failed + expected - passed - failed))
fi
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
