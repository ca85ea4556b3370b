{
  "top": "jmm_tile",
  "files": [
    "rtl/jmm_pkg.sv",
    "rtl/jmm_clock_gate.sv",
    "rtl/jmm_pe.sv",
    "rtl/jmm_tile.sv"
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
    "top": "jmm_tile_tb",
    "files": [
      "tb/jmm_model_pkg.sv",
      "tests/jmm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/jmm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/jmm_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
