{
  "top": "uwd_tile",
  "files": [
    "rtl/uwd_pkg.sv",
    "rtl/uwd_clkgate.sv",
    "rtl/uwd_tile_tree.sv",
    "rtl/uwd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hutia_uwd_tb",
    "files": [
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
      "build/hutia_uwd_eco4/src/rtl/hutia_uwd.sv",
      "build/hutia_uwd_eco4/src/tb/hutia_uwd_tb.sv"
    ],
    "instance": "dut.u_tile0",
    "data": [
      "build/hutia_uwd_eco4/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/hutia_uwd_eco4/cases/",
      "+test=queue7 +then=single +cases=build/hutia_uwd_eco4/cases/",
      "+test=aligned +cases=build/hutia_uwd_eco4/cases/",
      "+test=staggered +cases=build/hutia_uwd_eco4/cases/",
      "+test=adaptive +cases=build/hutia_uwd_eco4/cases/",
      "+test=config +cases=build/hutia_uwd_eco4/cases/",
      "+test=backpressure +cases=build/hutia_uwd_eco4/cases/",
      "+test=overrun +cases=build/hutia_uwd_eco4/cases/",
      "+test=silence +cases=build/hutia_uwd_eco4/cases/",
      "+test=wrap +cases=build/hutia_uwd_eco4/cases/",
      "+test=offsets +cases=build/hutia_uwd_eco4/cases/",
      "+test=reset +cases=build/hutia_uwd_eco4/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hutia_uwd_eco4/src/model/uwd_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/uwd_tile/config.mk",
    "sdc": [
      "constraints/uwd_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
