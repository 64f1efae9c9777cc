# XPIC three-SRAM block at 135 MHz, laid out again with predictable stages, from the block's requirements

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells at two lanes; this ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.407

# Core clock, 135 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.26]

# APB clock, 50 MHz, asynchronous
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# Interpolator data, its sideband and ready: 65% of the period
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Repetition combiner: the share of the period of 3.9 ns at 115 MHz
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_pct = [0.0, 44.9]
output_pct = [0.0, 44.9]

# Carrier-recovery words: the share of the period of 3.5 ns at 115 MHz
[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_pct = [0.0, 40.3]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput: one chip per lane per polarization per cycle
[[goal]]
figure = "bench_chips_per_lane_cycle"
min = 1.0

# Chip in to symbol out
[[goal]]
figure = "bench_latency_cycles"
max = 8

# Three SRAMs: 1 x 512x32 and 2 x 512x64, 379,925 um2
[[goal]]
figure = "macro_area_um2"
min = 379000
max = 381000

# Outline of the three-SRAM block, fixed at its RTL freeze: 1.5 : 1 at 54% utilization,
# die 1,774.56 x 1,183.14 um
[[goal]]
figure = "die_area_um2"
min = 2097500
max = 2101500

# Power at the workload at 135 MHz, as for the two-lane block at 135 MHz:
# the lower-power goal of 27.4 mW at 115 MHz scaled with the clock, rounded down
[[goal]]
figure = "power_mw"
max = 32.16
