{
  "top": "xpic",
  "files": [
    "build/xpic_l2_fast_eco/src/rtl/xpic.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_input.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_despreader.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_correlator.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_averager.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_estimator.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_canceller_lane.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_output.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_apb_regs.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_sram_512x16.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_sram_512x32.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_clock_gate.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_sync.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_reset_sync.v",
    "build/xpic_l2_fast_eco/src/rtl/xpic_test_mux.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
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
      "build/xpic_l2_fast_eco/src/tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/xpic_l2_fast_eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "XPIC_CASES=\"build/xpic_l2_fast_eco/src/tests/cases\""
    ],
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
  "model": "build/xpic_l2_fast_eco/src/model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fast/func.sdc"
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
