# XPIC metal-only change: timing of one mode at one corner

source [file join [file dirname [info script]] common.tcl]
set mode $env(FLOW_MODE)
set corner $env(FLOW_CORNER)

# Read one corner alone
# A session with both corners loaded mixes their clock arrivals, so each
# corner is timed in a session of its own.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_db $env(FLOW_INPUT)
read_spef $env(FLOW_SPEF)

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
uplevel #0 [list source $sdc_file]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $env(FLOW_SPEF)

# Report the worst paths, and those through the change's cells
set spares [get_cells -quiet $env(FLOW_CELLS)]
if {[llength $spares] != [llength $env(FLOW_CELLS)]} {
    flow_fail "[llength $env(FLOW_CELLS)] changed cells named, [llength $spares] found"
}
set report $stage_dir/timing_${mode}_$corner.rpt
set check [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $report
report_checks -path_delay $check -through [get_pins -of_objects $spares -filter "direction == output"] \
    -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set worst [sta::worst_slack -$check]
with_output_to_variable text {
    report_checks -path_delay $check -through [get_pins -of_objects $spares -filter "direction == output"] \
        -format end -group_path_count 1000 -endpoint_path_count 1 -digits 3
}
set through ""
foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
        if {$through eq "" || $slack < $through} {
            set through $slack
        }
    }
}
if {$through eq ""} {
    flow_fail "no path through the changed cells in $mode at $corner"
}
puts [format "metal_timing %s %s: worst %s slack %.3f ns, through the changed cells %.3f ns (%s)" \
    $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $through $report]
if {$worst < 0 || $through < 0} {
    flow_fail "negative slack in $mode at $corner"
}
