#!/usr/bin/env bash
# XPIC equivalence check

set -euo pipefail

stage=$EQ_STAGE
input=$EQ_INPUT
scan_outputs=${EQ_SCAN_OUTPUTS:-}
budget=${EQ_BUDGET:-1800}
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
echo "eqcheck $stage: in $work"

# List the slow libraries, macros included
libraries=$(printf 'source %s\nputs $slow_libs\n' "$TECH_TCL" | tclsh)
lib_options=()
lib_list=""
for lib in $libraries; do
    lib_options+=(--lib "$lib")
    lib_list+="${lib_list:+, }'$lib'"
done

# Write the reference from the RTL
remove_options=()
for port in $scan_outputs; do
    remove_options+=(--remove-port "$port")
done
echo "eqcheck $stage: reference from the RTL, CHIP_LANES=$CHIP_LANES"
if ! $SYNTH_TOOL ref --top "$EQ_TOP" -G "CHIP_LANES=$CHIP_LANES" "${lib_options[@]}" "${remove_options[@]}" \
        --threads "$threads" --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" $EQ_RTL \
        > "$work/ref.log" 2>&1; then
    tail -5 "$work/ref.log"
    echo "eqcheck $stage: FAILED, no reference (see $work/ref.log)"
    exit 1
fi

# Write the stage's netlist, or copy synthesis's own
case $input in
    *.odb)
        echo "eqcheck $stage: netlist from $input"
        if ! FLOW_TECH=$TECH_TCL FLOW_SDC=$EQ_SDC FLOW_STAGE_DIR=$work FLOW_INPUT=$(realpath "$input") \
                FLOW_OUTPUT=$work/inputs/netlist.v \
                $PNR_TOOL -threads "$threads" -no_init -no_splash -exit flow/write_netlist.tcl \
                > "$work/write_netlist.log" 2>&1; then
            tail -5 "$work/write_netlist.log"
            echo "eqcheck $stage: FAILED, no netlist (see $work/write_netlist.log)"
            exit 1
        fi
        ;;
    *.v)
        cp "$input" "$work/inputs/netlist.v"
        ;;
    *)
        echo "eqcheck $stage: FAILED, $input is neither a database nor a netlist"
        exit 1
        ;;
esac

# Take the scan outputs off the netlist
# The port leaves the module header and its declaration becomes a wire, so
# that the cells and assignments that drive it still read.
for port in $scan_outputs; do
    if ! grep -Eq "^ *output .*\b$port;" "$work/inputs/netlist.v"; then
        echo "eqcheck $stage: FAILED, the netlist has no output $port"
        exit 1
    fi
    PORT=$port perl -0777 -i -pe '
        s{^(module\s+\S+\s*\()(.*?)(\);)}{$1 . join(",", grep { !/^\s*\Q$ENV{PORT}\E\s*$/ } split(/,/, $2)) . $3}se;
        s{^(\s*)output(\s[^;]*\b\Q$ENV{PORT}\E\s*;)}{$1wire$2}m;
    ' "$work/inputs/netlist.v"
done

# Copy the synthesis stages as hints
cp -r "$EQ_HINTS" "$work/inputs/stages"

# Write the job
# Registers are paired one to one by name, which synthesis keeps. Once the
# chains are stitched, the scan path adds readers to flops that drive clears,
# which the control rule cannot tell from a glitch, so it is turned off there.
# With EQ_REGISTERS=free the registers are matched in settled mode instead,
# for a layout whose spare flops have no partner in the RTL: they load a tied
# value, so they settle after one tick.
clocks=$(printf "'%s', " $EQ_CLOCKS)
constants=$(printf "%s: 0, " $EQ_HELD)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$lib_list]
$(if [[ ${EQ_REGISTERS:-paired} == free ]]; then printf 'registers: free\nmode: settled'; else printf 'registers: paired'; fi)
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
hints: ['inputs/stages']
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF
if [[ -n $scan_outputs ]]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# Run the proof
echo "eqcheck $stage: proving, at most $budget s on $threads threads"
cd "$work"
status=0
/usr/bin/time -f "%e s wall, %M KB peak" -o runtime.txt $EQ_TOOL --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1 || true)
{
    echo "stage: $stage"
    echo "netlist: $input"
    echo "exit: $status"
    echo "${verdict:-Verdict: none}"
    echo "run time: $(tail -1 runtime.txt 2>/dev/null || echo unknown)"
} > equivalence.rpt
echo "eqcheck $stage: ${verdict:-no verdict}"
echo "eqcheck $stage: $(tail -1 runtime.txt 2>/dev/null || echo 'no run time')"

# Pass on exit 0 alone
# Exit 2 (no answer) can hide a real difference, so it fails like 1.
if (( status != 0 )); then
    tail -5 eqcheck.out
    echo "eqcheck $stage: FAILED with exit $status (see $work/eqcheck.log)"
    exit 1
fi
echo "eqcheck $stage: passed"
