# XPIC global route

source [file join [file dirname [info script]] common.tcl]

# Read the slow and fast corners
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach slow $slow_libs fast $fast_libs {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $env(FLOW_INPUT)
source $flow_dir/settings.tcl
apply_routing_settings
read_constraints
check_constraints

# Read the constraints again with the tree's arrivals
# Ports that load nothing count as unconstrained endpoints once the budgets
# refer to a register's clock pin, so the check runs on the first reading.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_max_fanout 8 [current_design]

# Route globally, keeping the final congestion table
# The router may end with overflow and no error. A few tracks over the
# adjusted capacity are left to the detailed router, but more, or any gcell
# edge short of real tracks, stop the flow.
set overflow_allowed 100
proc route_globally {args} {
    set log $::stage_dir/global_route.log
    if {[catch {tee -file $log [list global_route -verbose -congestion_iterations 100 {*}$args -congestion_report_file $::stage_dir/congestion.rpt]} message]} {
        flow_fail "global route: $message (see $::stage_dir/congestion.rpt)"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {Final congestion report:\n(.*?\nTotal[^\n]*?(\d+)\s*)\n} $text -> table overflow]} {
        flow_fail "no congestion report in $log"
    }
    set short [lindex [regexp -all -inline {(\d+) edges short of tracks} $text] end]
    if {$short eq ""} {
        set short 0
    }

    # The router counts short edges only while routes overflow, so a route
    # that ends without overflow has none, whatever an earlier pass printed.
    if {$overflow == 0} {
        set short 0
    }
    set handle [open $::stage_dir/congestion_summary.rpt w]
    puts $handle "overflow: $overflow tracks over the adjusted capacity, $short gcell edges short of tracks"
    puts $handle [string trimright $table]
    if {[regexp -line {Tightest area.*$} $text tightest]} {
        puts $handle [regsub {^\[INFO [A-Z]+-[0-9]+\] } $tightest ""]
    }
    close $handle
    puts "route_global: overflow $overflow, $short gcell edges short of tracks"
    if {$short > 0 || $overflow > $::overflow_allowed} {
        flow_fail "global route overflows by $overflow tracks, $short gcell edges short (see $::stage_dir/congestion_summary.rpt)"
    }
}

# Space the long nets before the routes that the stage keeps, where the
# release's settings ask for it
if {[info exists long_nets_spaced_before_route]} {
    source $flow_dir/long_nets.tcl
    route_with_spaced_long_nets route_globally
} else {
    route_globally
}

# Repair timing on the global routes
# Hold is padded with the same margin as after the tree, for the SRAM inputs.
set hold_margin 0.1
estimate_parasitics -global_routing
puts [format "route_global: before repair, setup slow WNS %.3f ns, hold fast WNS %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
repair_design
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "route_global: $hold_buffers hold buffers"
detailed_placement
if {[info exists long_nets_spaced_before_route]} {
    route_with_spaced_long_nets route_globally
} else {
    route_globally
}

# Protect long nets with diodes
# The diode is on the dont-use list, so repair may not pick it, and is freed
# for this step alone.
set diode sg13g2_antennanp
proc count_cells {master} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count [expr {[[$inst getMaster] getName] eq $master}]
    }
    return $count
}
set diodes_before [count_cells $diode]
unset_dont_use $diode
repair_antennas $diode -ratio_margin 10
set_dont_use $diode
set diodes [expr {[count_cells $diode] - $diodes_before}]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route_global: $diodes diodes, $antennas nets left over the antenna ratio"
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}
puts "check_placement: clean"

# Space the long nets at two tracks, unless they were spaced before routing
# Long wires packed at the minimum pitch carried up to twice the capacitance
# of lone ones, which no per-layer wire model can follow. The nets whose
# global route is longer than the threshold get double spacing for the
# detailed router, so that no other wire runs on the adjacent track. The rule
# is set after global routing, whose capacity model would count each such
# wire as several tracks.
if {[info exists long_nets_spaced_before_route]} {
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            lappend signal_nets [$net getName]
        }
    }
    report_wire_length -net [get_nets $signal_nets] -global_route -file $stage_dir/net_length.txt
    puts "route_global: [spaced_net_count] nets spaced at two tracks before routing"
} else {
    set long_net_length 100.0
    create_ndr -name long_net -spacing {*2}
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
            lappend signal_nets [$net getName]
        }
    }
    report_wire_length -net [get_nets $signal_nets] -global_route -file $stage_dir/net_length.txt
    set handle [open $stage_dir/net_length.txt]
    set spaced 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> name length] && $length > $long_net_length} {
            assign_ndr -ndr long_net -net $name
            incr spaced
        }
    }
    close $handle
    if {$spaced == 0} {
        flow_fail "no net over $long_net_length um in $stage_dir/net_length.txt"
    }
    puts "route_global: $spaced nets over $long_net_length um spaced at two tracks"
}

# Report the stage, and keep its parasitics
# The estimate is written once for each corner, as xpic_slow.spef and
# xpic_fast.spef.
estimate_parasitics -global_routing -spef_file $stage_dir/xpic.spef
lassign [report_timing route_global] wns tns
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $stage_dir/hold_route_global.rpt
report_wire_length -summary -global_route > $stage_dir/wire_length.rpt
report_utilization route_global
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "setup slow: WNS %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold fast: WNS %.3f ns, TNS %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary "hold buffers: $hold_buffers"
puts $summary "antenna diodes: $diodes, nets left over the ratio: $antennas"
puts $summary [string trim [read [open $stage_dir/congestion_summary.rpt]]]
puts $summary [string trim [read [open $stage_dir/utilization.rpt]]]
close $summary

write_stage
