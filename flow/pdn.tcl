# XPIC power grid

source [file join [file dirname [info script]] common.tcl]
load_stage

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
check_supply_pins
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid, whose TopMetal2 straps are the block's supply pins
# The Metal1 rails under each Metal5 strap are joined to it by single-cut
# stacks every few microns rather than by a full array, because an array along
# the rail would leave bars on Metal2 to Metal4 that no vertical wire can cross.
define_pdn_grid -name core_grid -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width -spacing $metal5_strap_spacing \
    -pitch $metal5_strap_pitch -offset $metal5_strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch -offset [expr {$top1_strap_pitch / 4}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch -offset [expr {$top2_strap_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} \
    -split_cuts [list Metal2 $metal5_via_pitch Metal3 $metal5_via_pitch Metal4 $metal5_via_pitch]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen -failed_via_report $stage_dir/failed_vias.rpt

# Check both supply nets
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $stage_dir/power_grid_$net.rpt} message]} {
        flow_fail "power grid of $net: $message"
    }
    puts "check_power_grid $net: clean"
}
check_supply_pins

report_utilization pdn
write_stage
