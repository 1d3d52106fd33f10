{
  "top": "hutia_uwd",
  "files": [
    "build/hutia_uwd_eco4/src/rtl/uwd_pkg.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_clkgate.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_tile_tree.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_tile.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_sync.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_reset_sync.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_cordic.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_sram.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_ingest.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_queue.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_ring.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_context.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_sched.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_peak.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_report.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_apb.sv",
    "build/hutia_uwd_eco4/src/rtl/uwd_cfg.sv",
    "build/hutia_uwd_eco4/src/rtl/hutia_uwd.sv"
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
      "build/hutia_uwd_eco4/src/tb/hutia_uwd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/hutia_uwd_eco4/cases",
      "tests/cases/floor",
      "tests/cases/preset",
      "tests/cases/reject"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/hutia_uwd_eco4/cases/",
      "+test=queue7 +then=single +cases=build/hutia_uwd_eco4/cases/",
      "+test=aligned +then=offsets +cases=build/hutia_uwd_eco4/cases/",
      "+test=staggered +then=adaptive +cases=build/hutia_uwd_eco4/cases/",
      "+test=reset +then=config +cases=build/hutia_uwd_eco4/cases/",
      "+test=wrap +then=overrun +cases=build/hutia_uwd_eco4/cases/",
      "+test=silence +then=backpressure +cases=build/hutia_uwd_eco4/cases/",
      "+test=silence +cases=build/hutia_uwd_eco4/cases/masked14/",
      "+test=queue7 +then=backpressure +cases=build/hutia_uwd_eco4/cases/stress/",
      "+test=single +then=silence +cases=tests/cases/floor/",
      "+test=wrap +cases=tests/cases/preset/",
      "+test=single +then=silence +cases=tests/cases/reject/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hutia_uwd_eco4/src/model/uwd_model.py",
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
