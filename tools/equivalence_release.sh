#!/usr/bin/env bash
# XPIC equivalence of two releases

set -euo pipefail

budget=${EQ_BUDGET:-1200}
threads=${THREADS:-4}
if (( threads > 4 )); then
    threads=4
fi

# Start from an empty folder
# The checker refuses paths through a symbolic link and inputs beside its job,
# so it runs in the real folder and reads from inputs/ below it.
mkdir -p "$EQ_DIR"
work=$(cd -P "$EQ_DIR" && pwd)
rm -rf "$work/inputs" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.txt "$work"/*.rpt "$work"/*.out
mkdir -p "$work/inputs"
echo "eqcheck release: in $work"

# List the slow libraries, macros included, and those of the golden's own macros
libraries="$(printf 'source %s\nputs $slow_libs\n' "$TECH_TCL" | tclsh) ${EQ_GOLDEN_LIBS:-}"
lib_options=()
lib_list=""
for lib in $libraries; do
    lib_options+=(--lib "$lib")
    lib_list+="${lib_list:+, }'$lib'"
done

# Write the reference from the earlier release's RTL
echo "eqcheck release: reference from $(dirname "${EQ_GOLDEN_RTL%% *}"), CHIP_LANES=$CHIP_LANES"
if ! $SYNTH_TOOL ref --top xpic -G "CHIP_LANES=$CHIP_LANES" "${lib_options[@]}" --threads "$threads" \
        --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" $EQ_GOLDEN_RTL > "$work/ref.log" 2>&1; then
    tail -5 "$work/ref.log"
    echo "eqcheck release: FAILED, no reference (see $work/ref.log)"
    exit 1
fi

# Copy the later release's netlist and its synthesis stages as hints
echo "eqcheck release: netlist $EQ_NETLIST"
cp "$EQ_NETLIST" "$work/inputs/netlist.v"
cp -r "$EQ_HINTS" "$work/inputs/stages"

# Write the job
# The registers of the two releases differ (entries of a table, copies loaded
# only on change), so they are matched freely from the reset of both domains
# on, and each instantiated clock gate may stand for the load enable it took
# the place of. Two clocks need the control rule off.
clocks=$(printf "'%s', " $EQ_CLOCKS)
constants=$(printf "%s: 0, " $EQ_HELD)
resets=$(printf "%s: 0, " $EQ_RESETS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'xpic'
verilog_design2_top: 'xpic'
liberty_files: [$lib_list]
registers: free
mode: reset
reset: {${resets%, }}
reset_cycles: ${EQ_RESET_CYCLES:-24}
unset_registers: chosen_after_reset
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
control_rule: off
hints: ['inputs/stages']
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

# Run the proof
echo "eqcheck release: proving, at most $budget s on $threads threads"
cd "$work"
status=0
/usr/bin/time -f "%e s wall, %M KB peak" -o runtime.txt $EQ_TOOL --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1 || true)
{
    echo "golden: $EQ_GOLDEN_RTL"
    echo "netlist: $EQ_NETLIST"
    echo "exit: $status"
    echo "${verdict:-Verdict: none}"
    echo "run time: $(tail -1 runtime.txt 2>/dev/null || echo unknown)"
} > equivalence.rpt
echo "eqcheck release: ${verdict:-no verdict}"
echo "eqcheck release: $(tail -1 runtime.txt 2>/dev/null || echo 'no run time')"

# Pass on exit 0 alone
# Exit 2 (no answer) can hide a real difference, so it fails like 1.
if (( status != 0 )); then
    grep "diagnosis:" eqcheck.out | head -12 || true
    echo "eqcheck release: FAILED with exit $status (see $work/eqcheck.log)"
    exit 1
fi
echo "eqcheck release: passed"
