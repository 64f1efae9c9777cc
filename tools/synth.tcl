# XPIC synthesis

# Read the settings from make
set tech_tcl $::env(TECH_TCL)
set out_dir $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_RTL)
set sdc_file $::env(SYNTH_SDC)
set sdc_dir $::env(SYNTH_SDC_DIR)
set lanes $::env(CHIP_LANES)
set threads $::env(THREADS)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
source $tech_tcl
file mkdir $out_dir
puts "synth: CHIP_LANES=$lanes, [expr {$hierarchical ? {units kept} : {flat}}], $threads threads"

set_thread_count $threads
set_flatten_separator /

# Read the libraries, macros last
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set_dont_use [split [string trim [read [open $tech_dir/xpic_sg13g2_dont_use_synthesis.txt]]]]

# Name the sources
read_rtl -top xpic -parameter CHIP_LANES=$lanes {*}$rtl_files

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$hierarchical} {
    set_keep_hierarchy -all
}

# Read the constraints
# A release that builds its logic for a shorter core clock than it is timed at
# names that period, and its constraints read it.
if {[info exists ::env(SYNTH_CLOCK_PERIOD)] && $::env(SYNTH_CLOCK_PERIOD) ne ""} {
    set ::synthesis_clock_period $::env(SYNTH_CLOCK_PERIOD)
    puts "synth: core clock built for $::synthesis_clock_period ns"
}
read_sdc -read_dir $sdc_dir $sdc_file

# Keep the clock gates, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep the test multiplexers of the reset bypass as cells
set test_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *]
puts "synth: [llength $test_muxes] test multiplexers kept"
if {[llength $test_muxes]} {
    set_dont_touch $test_muxes
}

# Synthesize
if {$hierarchical} {
    synthesize
    write_netlist $out_dir/xpic_units.v
    report_cell_usage > $out_dir/cell_usage_units.rpt
} else {
    synthesize -stages $out_dir/stages
    write_netlist $out_dir/xpic.v
    report_results > $out_dir/synth_results.rpt
    report_estimate > $out_dir/synth_estimate.rpt
    report_checks -path_count 4 > $out_dir/synth_paths.rpt
    report_cell_usage -flat > $out_dir/cell_usage.rpt
}
puts "synth: done"
