{
  "top": "iecc_top",
  "files": [
    "rtl/iecc_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/cache/*.sv",
    "rtl/top/*.sv"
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
    "sync": false
  },
  "bench": {
    "top": "iecc_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iecc_model.sv",
  "macros": [
    "iecc_slice",
    "iecc_check_cache",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iecc_top/config.mk",
    "sdc": [
      "constraints/iecc_top.sdc"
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
