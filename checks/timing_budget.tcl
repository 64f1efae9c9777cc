# Failing paths of a routed layout
# Inputs come from the environment: the kit set-up, the routed database, one
# mode's constraints, the corner and its parasitics, and the report to write.

source $env(CHECK_TECH)
set corner $env(CHECK_CORNER)

# Read the routed block at one corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_db $env(CHECK_DB)

# Read the constraints as the sign-off does, with the wires first
# The wires are read again after the constraints, because the timer keeps the
# reduced wire models of the arrival queries, which the port loads miss.
# A layout before routing has no extraction, and its wires are estimated from
# the placement with the flow's layer RC.
set ::clock_tree_built 1
set ::test_pins_free 0
set extracted [expr {$env(CHECK_SPEF) ne ""}]
if {$extracted} {
    read_spef $env(CHECK_SPEF)
}
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$extracted} {
    read_spef $env(CHECK_SPEF)
} else {
    source $tech_dir/xpic_sg13g2_rc.tcl
    estimate_parasitics -placement
}

# Write the worst path of every endpoint below the slack limit
set limit $env(CHECK_SLACK_LIMIT)
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit \
    -format json -fields {input_pins} > $env(CHECK_OUTPUT)
puts "timing budget $corner: setup paths below $limit ns in $env(CHECK_OUTPUT)"

# Write every SRAM read path, which starts at the macro's clock pin
set read_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A_DOUT*"]
report_checks -path_delay max -through $read_pins -group_path_count 1000 -endpoint_path_count 1 \
    -format json -fields {input_pins} > $env(CHECK_SRAM_OUTPUT)
puts "timing budget $corner: [llength $read_pins] SRAM read pins, paths in $env(CHECK_SRAM_OUTPUT)"

# Write the worst hold path into each SRAM input, where asked
if {[info exists env(CHECK_SRAM_HOLD_OUTPUT)] && $env(CHECK_SRAM_HOLD_OUTPUT) ne ""} {
    set input_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "direction == input && name !~ A_CLK && name !~ A_BIST*"]
    report_checks -path_delay min -to $input_pins -group_path_count 100000 -endpoint_path_count 1 \
        -format json -fields {input_pins} > $env(CHECK_SRAM_HOLD_OUTPUT)
    puts "timing budget $corner: [llength $input_pins] SRAM input pins, hold paths in $env(CHECK_SRAM_HOLD_OUTPUT)"
}
