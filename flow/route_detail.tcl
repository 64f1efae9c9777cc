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
detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed $route_seed -verbose 1 {*}[pin_access_options]

# Count what the router left
set violations [detailed_route_num_drvs]
if {![design_is_routed -verbose]} {
    flow_fail "nets are left unrouted"
}
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route_detail: $violations router violations, $wiring_faults wiring faults, $antennas antenna nets"

# Report the stage
report_wire_length -summary -detailed_route > $stage_dir/wire_length.rpt
report_utilization route_detail

# Write the database before extraction, which drops the router's patches
write_stage

# Extract the wires at both corners
# The scaling is that of the finish stage. A layout that the router left with
# violations is extracted all the same, since the finish stage repairs it.
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {$violations > 0 || $wiring_faults > 0} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
} else {
    extract_parasitics -ext_model_file $rules
}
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

# Report the extracted timing
lassign [report_timing route_detail] wns tns
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "setup slow (extracted): WNS %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold fast (extracted): WNS %.3f ns, TNS %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary "router violations: $violations"
puts $summary "wiring faults: $wiring_faults"
puts $summary "antenna nets: $antennas"
puts $summary [string trim [read [open $stage_dir/utilization.rpt]]]
close $summary
