{
  "top": "prs_slice",
  "files": [
    "rtl/prs_clock_gate.v",
    "rtl/prs_log_ram.v",
    "rtl/prs_slice_decode.v",
    "rtl/prs_slice_grant.v",
    "rtl/prs_slice_update.v",
    "rtl/prs_slice_pick.v",
    "rtl/prs_slice_log.v",
    "rtl/prs_slice_walk.v",
    "rtl/prs_slice.v"
  ],
  "inc": [
    "rtl/size96"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prs_tb",
    "files": [
      "rtl/prs_sync.v",
      "rtl/prs_reset_sync.v",
      "rtl/prs_top_steer.v",
      "rtl/prs_top_alloc.v",
      "rtl/prs_top_grant.v",
      "rtl/prs_top_regs.v",
      "rtl/prs_top_regport.v",
      "rtl/prs_top.v",
      "model/prs_model_pkg.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [
      "rtl/size96",
      "tb"
    ],
    "instance": "dut.u_slice_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=resets",
      "+test=limits",
      "+test=walks",
      "+test=sweep",
      "+test=invalid",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prs_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prs_slice_900_func.sdc"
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
