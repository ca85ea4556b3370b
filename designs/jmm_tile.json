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
    "top": "jmm_tb",
    "files": [
      "rtl/jmm_clock_mux.sv",
      "rtl/jmm_sync.sv",
      "rtl/jmm_reset_sync.sv",
      "rtl/jmm_lockup.sv",
      "rtl/jmm_sram_64x256.sv",
      "rtl/jmm_sram_256x128.sv",
      "rtl/jmm_regfile_32x46.sv",
      "rtl/jmm_stream_skid.sv",
      "rtl/jmm_operand_buffer.sv",
      "rtl/jmm_weight_stage.sv",
      "rtl/jmm_desc_queue.sv",
      "rtl/jmm_scheduler.sv",
      "rtl/jmm_operand_bcast.sv",
      "rtl/jmm_weight_dist.sv",
      "rtl/jmm_reduce_column.sv",
      "rtl/jmm_reduce.sv",
      "rtl/jmm_result_out.sv",
      "rtl/jmm_regs.sv",
      "rtl/jmm_apb_bridge.sv",
      "rtl/jmm_top.sv",
      "tb/jmm_model_pkg.sv",
      "tb/jmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/arithmetic.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=short",
      "+test=segments",
      "+test=special",
      "+test=credits",
      "+test=apb",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossings +seed=4"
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
