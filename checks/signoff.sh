#!/usr/bin/env bash
# Sign-off steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build
log_dir=build/signoff_steps
mkdir -p "$log_dir"

# Run each step, keep its log, and count the results
passed=0
failed=0
failures=""
step() {
    local name=$1
    shift
    echo "signoff: $name: $*"
    local start=$SECONDS

    # Give the step a scratch folder of its own, and remove it when the step ends
    # The sign-off's simulations and compiles write their scratch to TMPDIR, where
    # what they leave would otherwise gather over a whole release run. The path
    # stays short, because Yosys's abc can hang on a long TMPDIR.
    local scratch
    scratch=$(mktemp -d /tmp/signoff.XXXXXX) || { echo "signoff: $name: no scratch folder"; exit 1; }
    if TMPDIR=$scratch "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED in $((SECONDS - start)) s"
    fi
    echo "signoff: $name left $(du -sh "$scratch" | cut -f1) of scratch"
    rm -rf "$scratch"
    tail -12 "$log_dir/$name.log"
}

# Release 1.0, with "eco" the functional ECO of release 1.1 on its layout,
# with "l2" the two-lane derivative, with "hold" the metal-only change of
# release 2.1 on the derivative's layout, with "lp" release 2.2, the
# derivative implemented again at lower power, with "fast" release 2.3,
# release 2.2 closed again at 135 MHz, with "wide" release 3.0, the block
# with three wide SRAMs, with "wideb" release 3.1, release 3.0 laid out
# again, with "access" release 3.2, the functional ECO on release 3.1's
# layout, or with "access24" and "access12" releases 2.4 and 1.2, the same
# change by functional ECO on the layouts of releases 2.3 and 1.1
if [ "${1:-}" = access24 ] || [ "${1:-}" = access12 ]; then
    release=$1
    case $release in
        access24) signoff_out=xpic_l2_fast_eco ;;
        access12) signoff_out=xpic_eco_access ;;
    esac
    log_dir=build/signoff_steps_$release
    mkdir -p "$log_dir"
    step final make $release-final
    step signoff_command make $release-signoff-run
    step handoff make $release-handoff
    step handoff_faults make $release-handoff-faults
    step lef make $release-lef
    step floorplan make $release-check-floorplan-final
    step scan_shift make $release-scan-shift
    step four_state make $release-four-state FOUR_STATE_RUNS="rtl synth layout"
    step gates make $release-gates
    step rc_correlation make $release-rc-correlation
    step stage_margins make $release-stage-margins
    step port_slack make $release-port-slack PORT_SLACK_RUN=${PORT_SLACK_RUN:-$release-$(git rev-parse --short=7 HEAD)}
    step power_budget make power-budget POWER_RUN=${BUILD:-build}/signoff/$signoff_out
elif [ "${1:-}" = access ]; then
    log_dir=build/signoff_steps_access
    mkdir -p "$log_dir"
    step final make access-final
    step signoff_command make access-signoff-run
    step handoff make access-handoff
    step handoff_faults make access-handoff-faults
    step lef make access-lef
    step floorplan make access-check-floorplan-final
    step scan_shift make access-scan-shift
    step four_state make access-four-state FOUR_STATE_RUNS="rtl synth layout"
    step gates make access-gates
    step rc_correlation make access-rc-correlation
    step stage_margins make access-stage-margins
    step port_slack make access-port-slack PORT_SLACK_RUN=${PORT_SLACK_RUN:-access-$(git rev-parse --short=7 HEAD)}
    step power_budget make power-budget POWER_RUN=${BUILD:-build}/signoff/xpic_l2_wide_b_eco
elif [ "${1:-}" = fast ]; then
    log_dir=build/signoff_steps_fast
    mkdir -p "$log_dir"
    step final make fast-final
    step signoff_command make fast-signoff-run
    step handoff make fast-handoff
    step handoff_faults make fast-handoff-faults
    step floorplan make fast-check-floorplan-final
    step floorplan_fault make fast-check-floorplan-fault
    step pins make fast-pins
    step pins_fault make fast-pins-fault
    step scan_shift make fast-scan-shift
    step four_state make fast-four-state FOUR_STATE_RUNS="rtl synth layout"
    step gates make fast-gates
    step rc_correlation make fast-rc-correlation
    step stage_margins make fast-stage-margins
    step port_slack make fast-port-slack PORT_SLACK_RUN=${PORT_SLACK_RUN:-fast-$(git rev-parse --short=7 HEAD)}
    step function_check make fast-lockstep
    step function_fault make fast-lockstep-fault
    step power_budget make power-budget POWER_RUN=${BUILD:-build}/signoff/xpic_l2_fast
    step power_stream make fast-power-stream

    # Run the early flow, which CI leaves to this target
    step floorplan_placed make fast-check-floorplan
    step equivalence_placed make fast-equivalence EQ_STAGE=place_detail
    step early make fast-early
elif [ "${1:-}" = wide ]; then
    log_dir=build/signoff_steps_wide
    mkdir -p "$log_dir"
    step final make wide-final
    step signoff_command make wide-signoff-run
    step handoff make wide-handoff
    step handoff_faults make wide-handoff-faults
    step floorplan make wide-check-floorplan-final
    step floorplan_fault make wide-check-floorplan-fault
    step pins make wide-pins
    step pins_fault make wide-pins-fault
    step scan_shift make wide-scan-shift
    step four_state make wide-four-state FOUR_STATE_RUNS="rtl synth layout"
    step gates make wide-gates
    step rc_correlation make wide-rc-correlation
    step stage_margins make wide-stage-margins
    step port_slack make wide-port-slack PORT_SLACK_RUN=${PORT_SLACK_RUN:-wide-$(git rev-parse --short=7 HEAD)}
    step function_check make wide-lockstep
    step function_fault make wide-lockstep-fault
    step held_terms make wide-held
    step held_terms_fault make wide-held-fault
    step power_budget make power-budget POWER_RUN=${BUILD:-build}/signoff/xpic_l2_wide
    step power_stream make wide-power-stream

    # Run the early flow, which CI leaves to this target
    step floorplan_placed make wide-check-floorplan
    step equivalence_placed make wide-equivalence EQ_STAGE=place_detail
    step early make wide-early
elif [ "${1:-}" = wideb ]; then
    log_dir=build/signoff_steps_wideb
    mkdir -p "$log_dir"
    step netlist make wideb-netlist
    step final make wideb-final
    step signoff_command make wideb-signoff-run
    step handoff make wideb-handoff
    step handoff_faults make wideb-handoff-faults
    step lef make wideb-lef
    step lef_fault make wideb-lef-fault
    step floorplan make wideb-check-floorplan-final
    step floorplan_fault make wideb-check-floorplan-fault
    step pins make wideb-pins
    step pins_fault make wideb-pins-fault
    step scan_shift make wideb-scan-shift
    step four_state make wideb-four-state FOUR_STATE_RUNS="rtl synth layout"
    step gates make wideb-gates

    # Compare the flow's wire RC with the sign-off extraction
    step rc_correlation make wideb-rc-correlation
    step rc_groups make wideb-rc-groups
    step rc_groups_fault make wideb-rc-groups-fault

    # Time the stages and ports, and sum the power
    step stage_margins make wideb-stage-margins
    step port_slack make wideb-port-slack PORT_SLACK_RUN=${PORT_SLACK_RUN:-wideb-$(git rev-parse --short=7 HEAD)}
    step power_budget make power-budget POWER_RUN=${BUILD:-build}/signoff/xpic_l2_wide_b
    step power_stream make wideb-power-stream

    # Check the sources, which are release 3.0's
    step function_check make wide-lockstep
    step function_fault make wide-lockstep-fault
    step held_terms make wide-held
    step held_terms_fault make wide-held-fault

    # Run the early flow, which CI runs too
    step floorplan_placed make wideb-check-floorplan
    step equivalence_placed make wideb-equivalence EQ_STAGE=place_detail
    step early make wideb-early
elif [ "${1:-}" = lp ]; then
    log_dir=build/signoff_steps_lp
    mkdir -p "$log_dir"
    step final make lp-final
    step signoff_command make lp-signoff-run
    step handoff make lp-handoff
    step handoff_faults make lp-handoff-faults
    step floorplan make lp-check-floorplan-final
    step floorplan_fault make lp-check-floorplan-fault
    step pins make lp-pins
    step pins_fault make lp-pins-fault
    step scan_shift make lp-scan-shift
    step four_state make lp-four-state FOUR_STATE_RUNS="rtl synth layout"
    step gates make lp-gates
    step rc_correlation make lp-rc-correlation
    step stage_margins make lp-stage-margins
    step port_slack make lp-port-slack PORT_SLACK_RUN=${PORT_SLACK_RUN:-lp-$(git rev-parse --short=7 HEAD)}
    step function_check make lp-lockstep
    step power_budget make power-budget POWER_RUN=${BUILD:-build}/signoff/xpic_l2_lp
    step power_stream make lp-power-stream

    # Run the early flow, which CI leaves to this target
    # The sign-off command above draws the mutants and measures coverage, so
    # they need no step of their own.
    step floorplan_placed make lp-check-floorplan
    step equivalence_placed make lp-equivalence EQ_STAGE=place_detail
    step early make lp-early
elif [ "${1:-}" = hold ]; then
    log_dir=build/signoff_steps_hold
    mkdir -p "$log_dir"
    step final make hold-final
    step timing make hold-timing
    step signoff_command make hold-signoff-run
    step handoff make hold-handoff
    step handoff_faults make hold-handoff-faults
    step masks make hold-masks
    step masks_fault make hold-masks-fault
    step floorplan make hold-check-floorplan
    step floorplan_fault make hold-check-floorplan-fault
    step scan_shift make hold-scan-shift
    step four_state make hold-four-state
    step gates make hold-gates
    step rc_correlation make hold-rc-correlation
    step stage_margins make hold-stage-margins
    step port_slack make hold-port-slack PORT_SLACK_RUN=${PORT_SLACK_RUN:-hold-$(git rev-parse --short=7 HEAD)}
elif [ "${1:-}" = l2 ]; then
    log_dir=build/signoff_steps_l2
    mkdir -p "$log_dir"
    step final make l2-final
    step signoff_command make l2-signoff-run
    step handoff make l2-handoff
    step handoff_faults make l2-handoff-faults
    step floorplan make l2-check-floorplan-final
    step scan_shift make l2-scan-shift
    step four_state make l2-four-state FOUR_STATE_RUNS="rtl synth layout"
    step rc_correlation make l2-rc-correlation
    step stage_margins make l2-stage-margins
    step port_slack make l2-port-slack PORT_SLACK_RUN=${PORT_SLACK_RUN:-l2-$(git rev-parse --short=7 HEAD)}
elif [ "${1:-}" = eco ]; then
    log_dir=build/signoff_steps_eco
    mkdir -p "$log_dir"
    step final make eco-final
    step signoff_command make eco-signoff-run
    step handoff make eco-handoff
    step floorplan make eco-check-floorplan
    step scan_shift make eco-scan-shift
    step four_state make eco-four-state
    step rc_correlation make eco-rc-correlation
    step stage_margins make eco-stage-margins
    step bench_two_lanes make eco-bench CHIP_LANES=2
else
    step final make final
    step signoff_command make signoff-run
    step handoff make handoff
    step floorplan make check-floorplan-final
    step scan_shift make scan-shift
    step four_state make four-state FOUR_STATE_RUNS="rtl synth layout"
    step rc_correlation make rc-correlation
    step stage_margins make stage-margins
fi

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
