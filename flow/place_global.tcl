# XPIC global placement

source [file join [file dirname [info script]] common.tcl]
load_stage
check_constraints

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

# Time the placement at the slow corner, and keep its parasitics
estimate_parasitics -placement -spef_file $stage_dir/xpic_slow.spef
lassign [report_timing global] wns tns
report_utilization place_global

# Estimate congestion from a global route
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose

write_stage
