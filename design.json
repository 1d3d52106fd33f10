{
  "top": "hutia_uwd",
  "files": [
    "rtl/uwd_pkg.sv",
    "rtl/uwd_clkgate.sv",
    "rtl/uwd_tile_tree.sv",
    "rtl/uwd_tile.sv",
    "rtl/uwd_sync.sv",
    "rtl/uwd_reset_sync.sv",
    "rtl/uwd_cordic.sv",
    "rtl/uwd_sram.sv",
    "rtl/uwd_ingest.sv",
    "rtl/uwd_queue.sv",
    "rtl/uwd_ring.sv",
    "rtl/uwd_context.sv",
    "rtl/uwd_sched.sv",
    "rtl/uwd_peak.sv",
    "rtl/uwd_report.sv",
    "rtl/uwd_apb.sv",
    "rtl/uwd_cfg.sv",
    "rtl/hutia_uwd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hutia_uwd_tb",
    "files": [
      "tb/hutia_uwd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=queue7 +then=single",
      "+test=aligned +then=offsets",
      "+test=staggered",
      "+test=adaptive +then=overrun",
      "+test=config",
      "+test=backpressure",
      "+test=silence",
      "+test=silence +cases=tests/cases/masked14/",
      "+test=queue7 +then=backpressure +cases=tests/cases/stress/",
      "+test=wrap",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uwd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "uwd_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hutia_uwd/config.mk",
    "sdc": [
      "constraints/hutia_uwd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
