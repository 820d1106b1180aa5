{
  "top": "echinus_dcu",
  "files": [
    "build/c1/rtl/dcu_clock_gate.sv",
    "build/c1/rtl/dcu_sync.sv",
    "build/c1/rtl/dcu_reset_sync.sv",
    "build/c1/rtl/dcu_sram_1p_512x32.sv",
    "build/c1/rtl/dcu_sram_1p_256x64.sv",
    "build/c1/rtl/dcu_sram_1p_512x64.sv",
    "build/c1/rtl/dcu_shot_queue.sv",
    "build/c1/rtl/dcu_distortion.sv",
    "build/c1/rtl/dcu_residual.sv",
    "build/c1/rtl/dcu_lag_section.sv",
    "build/c1/rtl/dcu_settle.sv",
    "build/c1/rtl/dcu_lag.sv",
    "build/c1/rtl/dcu_ahb_slave.sv",
    "build/c1/rtl/dcu_host_bridge.sv",
    "build/c1/rtl/dcu_regfile.sv",
    "build/c1/rtl/echinus_dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcu_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "build/c1/tb/dcu_ref_pkg.sv",
      "build/c1/tb/dcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/c1/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=maps",
      "+test=host",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=settle",
      "+test=pause",
      "+test=vectors",
      "+test=calibration"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/c1/model/dcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_c0.mk",
    "sdc": [
      "constraints/dcu_fast_b0_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_shot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
