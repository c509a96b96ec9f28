{
  "top": "edge_validator",
  "files": [
    "rtl/lane_pkg.sv",
    "rtl/*.sv"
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
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edge_validator_tb",
    "files": [
      "tb/edge_validator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=conflicts",
      "+test=model128",
      "+test=enable",
      "+test=idle_wake",
      "+test=grid_reload",
      "+test=backpressure",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=special"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/edge_validator_model.py",
  "macros": [
    "lane",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/edge_validator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pose",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
