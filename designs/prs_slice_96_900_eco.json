{
  "top": "prs_slice",
  "files": [
    "build/eco/rtl/prs_clock_gate.v",
    "build/eco/rtl/prs_log_ram.v",
    "build/eco/rtl/prs_slice_decode.v",
    "build/eco/rtl/prs_slice_grant.v",
    "build/eco/rtl/prs_slice_update.v",
    "build/eco/rtl/prs_slice_pick.v",
    "build/eco/rtl/prs_slice_log.v",
    "build/eco/rtl/prs_slice_walk.v",
    "build/eco/rtl/prs_slice.v"
  ],
  "inc": [
    "build/eco/rtl/size96"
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
      "build/eco/rtl/prs_sync.v",
      "build/eco/rtl/prs_reset_sync.v",
      "build/eco/rtl/prs_top_steer.v",
      "build/eco/rtl/prs_top_alloc.v",
      "build/eco/rtl/prs_top_grant.v",
      "build/eco/rtl/prs_top_regs.v",
      "build/eco/rtl/prs_top_regport.v",
      "build/eco/rtl/prs_top.v",
      "model/prs_model_pkg.sv",
      "build/eco/tb/prs_tb.sv"
    ],
    "inc": [
      "build/eco/rtl/size96",
      "build/eco/tb"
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
