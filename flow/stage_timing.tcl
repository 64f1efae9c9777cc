# XPIC stage timing in one mode

source [file join [file dirname [info script]] common.tcl]
set mode $env(FLOW_MODE)
set spef $env(FLOW_SPEF)
set clock_tree [expr {$env(FLOW_CLOCK_TREE) eq "1"}]

# Count the drivers that have no parasitics
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        flow_fail "no annotation count in the report"
    }
    return $count
}

# Read the stage at the slow corner
load_libraries
read_db $env(FLOW_INPUT)
if {![file isfile $spef]} {
    flow_fail "no parasitics file $spef"
}
set drivers [unannotated_drivers]
read_spef $spef
set unannotated [unannotated_drivers]
puts [format "parasitics: %d of %d drivers annotated from %s" [expr {$drivers - $unannotated}] $drivers $spef]
if {$unannotated > 0.1 * $drivers} {
    flow_fail "$spef leaves $unannotated of $drivers drivers without parasitics"
}

# Read the mode's constraints as the sign-off does
# The scan controls are left to the mode, so the flow's test_pins_free is not
# set. Every name in a query must match, also one of a list whose other names
# match, which the timer only warns about.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query all_$query
    proc $query {args} [format {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        set found [all_%1$s {*}$args]
        if {"-quiet" in $options} {
            return $found
        }
        if {[llength $found] == 0} {
            flow_fail "%2$s: %1$s $args matches nothing"
        }
        foreach pattern $patterns {
            if {[llength [all_%1$s {*}$options $pattern]] == 0} {
                flow_fail "%2$s: %1$s $pattern matches nothing"
            }
        }
        return $found
    } $query [file tail $sdc_file]]
}
if {$clock_tree} {
    set ::clock_tree_built 1
}
uplevel #0 [list source $sdc_file]
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ""
    rename all_$query $query
}
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# Time clock gates and SRAMs at their expected clock latency before the tree,
# as the placement stages do, where the release's settings give a rule for it
uplevel #0 [list source $flow_dir/settings.tcl]
if {!$clock_tree && [info exists ideal_clock_latency]} {
    source $ideal_clock_latency
    set_expected_clock_latency
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# Once the constraints have asked for clock arrivals, the timer keeps each
# net's reduced model, which the port loads set later do not reach.
read_spef $spef

# Write every setup endpoint's worst slack
report_timing $mode
write_endpoint_slack $stage_dir/endpoint_slack_$mode.csv
