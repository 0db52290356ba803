{
  "top": "ncs_slice",
  "files": [
    "rtl/pkg/ncs_pkg.sv",
    "rtl/common/*.sv",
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
    "top": "ncs_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/feed/*.sv",
      "rtl/top/*.sv",
      "tb/ncs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fdd",
      "+test=tdd",
      "+test=lag_full",
      "+test=errors",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_cfg",
      "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_all +cases=tests/cases/gates +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ncs_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/ncs_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_lag",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
