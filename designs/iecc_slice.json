{
  "top": "iecc_slice",
  "files": [
    "rtl/iecc_pkg.sv",
    "rtl/lib/iecc_clock_gate.sv",
    "rtl/lib/iecc_rf_64x64.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iecc_tb",
    "files": [
      "rtl/lib/iecc_ram_256x128.sv",
      "rtl/lib/iecc_ram_64x28.sv",
      "rtl/lib/iecc_sync_reset.sv",
      "rtl/cache/*.sv",
      "rtl/top/*.sv",
      "model/iecc_model.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cold,prefetch_touch",
      "+test=random +seed=1 +mix_config",
      "+test=random +seed=2 +mix_config",
      "+test=random +seed=3 +mix_config +map_writes",
      "+test=random +seed=4",
      "+test=random +seed=5 +latency=120",
      "+test=random +seed=6 +map_writes",
      "+test=errors,rsp_classes",
      "+test=config,config_order,clear_order",
      "+test=reset,flush_reset",
      "+test=review,wait_entry"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/iecc_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iecc_slice/config.mk",
    "sdc": [
      "constraints/iecc_slice.sdc"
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
