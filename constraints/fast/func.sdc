# XPIC functional mode at the faster speed grade

source /opt/signoff/sdc.tcl

# Clocks
# Synthesis builds the logic for a shorter core clock where the flow names one,
# since its timing of the netlist reads slack that the routed layout does not
# keep. Every later stage and the sign-off time 7.407 ns.
set clk_period 7.407
if {[info exists ::synthesis_clock_period]} {
    set clk_period $::synthesis_clock_period
}
set apb_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Hold the scan controls at their functional values. The flow leaves them free
# (test_pins_free), so that shift paths also get hold repair.
if {![info exists ::test_pins_free] || !$::test_pins_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at the registers, rounded up to 1 ps
# The combiner and carrier-recovery budgets keep the share of the period that
# 3.9 ns and 3.5 ns took at 115 MHz.
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]
set interpolator_budget [expr {ceil(0.65 * $clk_period * 1000.0) / 1000.0}]
set combiner_budget [expr {ceil(0.449 * $clk_period * 1000.0) / 1000.0}]
set carrier_budget [expr {ceil(0.403 * $clk_period * 1000.0) / 1000.0}]
set core_scan_budget [expr {ceil(0.40 * $clk_period * 1000.0) / 1000.0}]
set apb_scan_budget [expr {ceil(0.40 * $apb_period * 1000.0) / 1000.0}]

# Interpolator
set interpolator_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max $interpolator_budget $interpolator_inputs
set_input_delay {*}$core_clock -min 0.0 $interpolator_inputs
set_output_delay {*}$core_clock -max $interpolator_budget [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Repetition combiner
set combiner_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core_clock -max $combiner_budget $combiner_outputs
set_output_delay {*}$core_clock -min 0.0 $combiner_outputs
set_input_delay {*}$core_clock -max $combiner_budget [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# Carrier recovery
set carrier_inputs [get_ports {cr_valid cr_frame_phase[*] cr_doppler_phase[*]}]
set_input_delay {*}$core_clock -max $carrier_budget $carrier_inputs
set_input_delay {*}$core_clock -min 0.0 $carrier_inputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports outside shift: chains 0 to 6 on clk, chain 7 on apb_pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# Scan enable
# It is timed on clk; its paths into the APB domain are then bounded as
# crossings, like every other path between the clocks. scan_mode is static and
# held by case analysis in each mode, so it takes no budget.
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# Asynchronous resets
# Both reset pins are asynchronous and pass a two-flop synchronizer, so the
# path from the pin is bounded by one core period instead of timed to an edge.
set reset_pins [get_ports {rst_n apb_presetn}]
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0.0 [get_ports apb_presetn]
set_max_delay $clk_period -ignore_clock_latency -from $reset_pins
# No hold check on the asynchronous reset pins, since they have no clock.
set_false_path -hold -from $reset_pins

# Crossings between clk and apb_pclk
# Every crossing is a synchronizer or a qualified handshake whose data is held
# in the source domain, so each path is bounded by one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
