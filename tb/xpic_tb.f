rtl/xpic_sync.v
rtl/xpic_reset_sync.v
rtl/xpic_clock_gate.v
rtl/xpic_test_mux.v
rtl/xpic_sram_512x16.v
rtl/xpic_sram_512x32.v
rtl/xpic_input.v
rtl/xpic_despreader.v
rtl/xpic_correlator.v
rtl/xpic_averager.v
rtl/xpic_estimator.v
rtl/xpic_canceller_lane.v
rtl/xpic_output.v
rtl/xpic_apb_regs.v
rtl/xpic.v
tb/xpic_tb.sv
