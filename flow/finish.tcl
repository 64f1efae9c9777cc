# XPIC finish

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

# Repair the antennas that the router left
set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antennas [check_antennas -report_file $stage_dir/antenna_routed.rpt]
puts "finish: $antennas antenna nets after routing"
if {$antennas > 0} {
    remove_fillers
    unset_dont_use $diode
    repair_antennas $diode -ratio_margin 10
    set_dont_use $diode
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed 1 -verbose 1 {*}[pin_access_options]
}

# Fill what is left of the rows
filler_placement $fill_cells
global_connect
check_supply_pins

# Check the layout
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}
puts "check_placement: clean"
if {![design_is_routed -verbose]} {
    flow_fail "nets are left unrouted"
}
set wiring_faults [check_wiring -verbose]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
drt::check_drc -output_file $stage_dir/drc.rpt
set handle [open $stage_dir/drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "finish: $drc_markers DRC markers, $wiring_faults wiring faults, $antennas antenna nets"

# Write the database before extraction, which drops the router's patches
report_utilization finish
write_stage

# Extract the wires at both corners
# The kit's rules are nominal, so the slow corner reads their capacitance
# 12% higher and the fast corner 12% lower, the spread of the kit's max and
# min rule sets.
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $stage_dir/xpic_nominal.spef
set handle [open $stage_dir/xpic_nominal.spef]
set spef [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open $stage_dir/xpic_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner $stage_dir/xpic_$corner.spef
}
file delete $stage_dir/xpic_nominal.spef

# Measure the SRAM clock lead over the flip-flops
set handle [open $stage_dir/sram_clock.rpt w]
set leads {}
set sinks [::clock_arrival::sinks clk]
foreach corner {slow fast} {
    set arrivals {}
    dict for {pin at} [dict get $sinks $corner] {
        if {![string match */u_macro/* [get_full_name $pin]]} {
            lappend arrivals $at
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts $handle [format "%s: flip-flops at %.3f ns (mean), %.3f to %.3f ns" $corner $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    foreach pin [get_pins -hierarchical */u_macro/A_CLK] {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            flow_fail "no clk arrival at [get_full_name $pin]"
        }
        set lead [expr {$mean - ($early + $late) / 2.0}]
        dict lappend leads $corner $lead
        puts $handle [format "%s: %-40s %.3f ns ahead" $corner [get_full_name $pin] $lead]
    }
}
close $handle

# Report the extracted timing
lassign [report_timing finish] wns tns
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $stage_dir/hold_finish.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_wire_length -summary -detailed_route > $stage_dir/wire_length.rpt
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "setup slow (extracted): WNS %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold fast (extracted): WNS %.3f ns, TNS %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary [format "slew, capacitance and fanout violations: %d, %d, %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
foreach corner {slow fast} {
    puts $summary [format "SRAM clock lead at %s: %.3f to %.3f ns" $corner \
        [tcl::mathfunc::min {*}[dict get $leads $corner]] [tcl::mathfunc::max {*}[dict get $leads $corner]]]
}
puts $summary "DRC markers: $drc_markers"
puts $summary "wiring faults: $wiring_faults"
puts $summary "antenna nets: $antennas"
puts $summary [string trim [read [open $stage_dir/utilization.rpt]]]
close $summary
