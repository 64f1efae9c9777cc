{
  "top": "xpic",
  "files": [
    "rtl/xpic.v",
    "rtl/xpic_input.v",
    "rtl/xpic_despreader.v",
    "rtl/xpic_correlator.v",
    "rtl/xpic_averager.v",
    "rtl/xpic_estimator.v",
    "rtl/xpic_canceller_lane.v",
    "rtl/xpic_output.v",
    "rtl/xpic_apb_regs.v",
    "rtl/xpic_sram_512x16.v",
    "rtl/xpic_sram_512x32.v",
    "rtl/xpic_clock_gate.v",
    "rtl/xpic_sync.v",
    "rtl/xpic_reset_sync.v",
    "rtl/xpic_test_mux.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=spreading",
      "+test=carrier",
      "+test=guards",
      "+test=fullscale",
      "+test=cut",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_map",
      "+test=gating",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chips_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
