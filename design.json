{
  "top": "toubkal_hdr",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toubkal_hdr_tb",
    "files": [
      "tests/bench/*.sv"
    ],
    "inc": [
      "tests/bench"
    ],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed +seeds=3",
      "+test=backpressure",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=review",
      "+test=backpressure +seed=2",
      "+test=two_pass_rate",
      "+test=two_pass_latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/bench/thdr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
