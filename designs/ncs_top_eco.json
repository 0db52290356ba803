{
  "top": "ncs_top",
  "files": [
    "build/eco/src/rtl/pkg/ncs_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/slice/*.sv",
    "build/eco/src/rtl/feed/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fe_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncs_tb",
    "files": [
      "build/eco/src/tb/ncs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=fdd +cases=build/eco/src/tests/cases",
      "+test=tdd +cases=build/eco/src/tests/cases",
      "+test=lag_full +cases=build/eco/src/tests/cases",
      "+test=saturation +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_fe +cases=build/eco/src/tests/cases",
      "+test=reset_cfg +cases=build/eco/src/tests/cases",
      "+test=reset_all +cases=build/eco/src/tests/cases +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_all +cases=build/eco/src/tests/cases/gates +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/ncs_model.py",
  "macros": [
    "fakeram_256x64",
    "ncs_feed",
    "ncs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco/src/flow/top/config.mk",
    "sdc": [
      "build/eco/src/constraints/ncs_top_func.sdc"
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
