# XPIC detailed route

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

# Fill the rows before routing
# Plain fill cells only, because the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_supply_pins
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}
puts "check_placement: clean"

# Route in detail
set route_seed 1
detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed $route_seed -verbose 1

# Count what the router left
set violations [detailed_route_num_drvs]
if {![design_is_routed -verbose]} {
    flow_fail "nets are left unrouted"
}
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route_detail: $violations router violations, $wiring_faults wiring faults, $antennas antenna nets"

# Report the stage
estimate_parasitics -global_routing
lassign [report_timing route_detail] wns tns
write_endpoint_slack
report_wire_length -summary -detailed_route > $stage_dir/wire_length.rpt
report_utilization route_detail
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "setup slow (global-route estimate): WNS %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold fast (global-route estimate): WNS %.3f ns, TNS %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary "router violations: $violations"
puts $summary "wiring faults: $wiring_faults"
puts $summary "antenna nets: $antennas"
puts $summary [string trim [read [open $stage_dir/utilization.rpt]]]
close $summary

write_stage
