# XPIC global placement

source [file join [file dirname [info script]] common.tcl]
load_stage
check_constraints

# Time clock gates and SRAMs at their expected clock latency, where the
# release's settings give a rule for it
if {[info exists ideal_clock_latency]} {
    source $ideal_clock_latency
    set_expected_clock_latency
}

# Hold the scan tie unbuffered
# The scan inputs are tied only until stitching, so placement must not spend
# buffers on that net.
set_dont_touch [get_nets scan_tie_low]

# Keep each SRAM read net a single wire to its read flop
set read_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend read_nets [$iterm getNet]
            }
        }
    }
}
foreach net $read_nets {
    $net setDoNotTouch 1
}
puts "place_global: [llength $read_nets] SRAM read nets kept unbuffered"

# Guide the canceller lanes into their stripes, where the settings give them
if {[info exists lane_stripe_west]} {
    source $flow_dir/lane_stripes.tcl
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Move each clock gate to its sinks, where the release's settings ask for it
# The tree builder puts a clock gate amid the registers that it clocks, up
# to 780 um from where placement left it beside its enable logic. The gates
# are held at their sinks' centre while placement runs again from the present
# positions, so that the enable logic is drawn towards them and the enable
# wire is seen before the tree.
if {[info exists clock_gates_at_sinks]} {
    set moved {}
    set distances {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![get_property [get_lib_cells */[[$inst getMaster] getName]] is_clock_gate]} {
            continue
        }
        set x 0.0
        set y 0.0
        set sinks 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                set x [expr {$x + [$box xCenter]}]
                set y [expr {$y + [$box yCenter]}]
                incr sinks
            }
        }
        if {$sinks == 0} {
            continue
        }
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set distance [expr {abs($x / $sinks - [$box xCenter]) + abs($y / $sinks - [$box yCenter])}]
        $inst setLocation [expr {round($x / $sinks - $width / 2)}] [expr {round($y / $sinks - $height / 2)}]
        $inst setPlacementStatus FIRM
        lappend moved $inst
        lappend distances [expr {$distance / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
    puts [format "place_global: %d clock gates moved to their sinks, up to %.0f um" [llength $moved] \
        [tcl::mathfunc::max 0 {*}$distances]]
    global_placement -incremental -timing_driven -routability_driven -density $place_density -random_seed $place_seed
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
}

# Time the placement at the slow corner, and keep its parasitics
estimate_parasitics -placement -spef_file $stage_dir/xpic_slow.spef
lassign [report_timing global] wns tns
report_utilization place_global

# Estimate congestion from a global route
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose

write_stage
