{
  "top": "berneray_mme",
  "files": [
    "build/eco/source/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 14.6,
      "target_ns": 14.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "berneray_mme_tb",
    "files": [
      "build/eco/source/tb/berneray_mme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=ready",
      "+test=resets",
      "+test=crossings",
      "+test=tables",
      "+test=tail_resets",
      "+test=words",
      "+test=directed",
      "+test=table_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mme_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/berneray_mme.sdc"
    ]
  },
  "goal": {
    "figure": "bench_epoch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
