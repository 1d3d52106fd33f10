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
      "rtl/hutia_uwd.sv",
      "tb/hutia_uwd_tb.sv"
    ],
    "instance": "dut.u_tile0",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=queue7 +then=single",
      "+test=aligned",
      "+test=staggered",
      "+test=adaptive",
      "+test=config",
      "+test=backpressure",
      "+test=overrun",
      "+test=silence",
      "+test=wrap",
      "+test=offsets",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uwd_model.py",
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
