# XPIC metal-only change: database, layout checks and extraction

source [file join [file dirname [info script]] common.tcl]

# Read the spliced layout
load_libraries
read_def $env(FLOW_INPUT)
source $flow_dir/settings.tcl
apply_routing_settings
set block [ord::get_db_block]

# Count the design-rule markers of the routed layout
proc drc_markers {file} {
    drt::check_drc -output_file $file
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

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
set markers [drc_markers $stage_dir/drc.rpt]
puts "metal_check: $markers DRC markers, $wiring_faults wiring faults, $antennas antenna nets"
if {$markers > 0 || $antennas > 0} {
    flow_fail "the changed layout has $markers DRC markers and $antennas antenna nets (see $stage_dir)"
}
# Keep the spare gates and ties from repair, as the spare stage left them
# A DEF does not carry the flag, so the database read from it has lost it.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "metal_check: $kept spare gates and ties kept from repair"
report_utilization metal
write_db $stage_dir/xpic.odb
puts "wrote $stage_dir/xpic.odb"

# Extract the wires with the kit's rules
# The capacitance is spread by 12% to the slow and fast corners, as in the
# release's routed stages.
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
}
file delete $stage_dir/xpic_nominal.spef
puts "metal_check: parasitics in $stage_dir/xpic_slow.spef and xpic_fast.spef"
