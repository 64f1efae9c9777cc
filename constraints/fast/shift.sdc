# XPIC scan shift mode at the faster speed grade

source /opt/signoff/sdc.tcl

# Clocks
set shift_period 40.0
# Functional core period, which bounds the resets and crossings
set clk_period 7.407
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Shift with the reset synchronizers bypassed, as a scan test runs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port at 40% of its clock's period, rounded up to 1 ps
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]
set shift_budget [expr {ceil(0.40 * $shift_period * 1000.0) / 1000.0}]

# Ports on clk
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*] m_axis_tready cr_valid cr_frame_phase[*] cr_doppler_phase[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports on apb_pclk
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max $shift_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $shift_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan enable, held by case analysis and timed on clk; scan_mode is static
set_input_delay {*}$core_clock -max $shift_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# Asynchronous resets
# In shift the reset pins act directly on the logic and have no clock, so the
# path from each pin is bounded by one core period of the functional mode.
set reset_pins [get_ports {rst_n apb_presetn}]
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0.0 [get_ports apb_presetn]
set_max_delay $clk_period -ignore_clock_latency -from $reset_pins
# No hold check on the asynchronous reset pins, since they have no clock.
set_false_path -hold -from $reset_pins

# Crossings between clk and apb_pclk
# No chain crosses clocks, and functional crossings are held by the scan
# enable; any remaining path is bounded like the functional crossings.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
