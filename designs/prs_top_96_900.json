{
  "top": "prs_top",
  "files": [
    "rtl/prs_clock_gate.v",
    "rtl/prs_sync.v",
    "rtl/prs_reset_sync.v",
    "rtl/prs_log_ram.v",
    "rtl/prs_slice_decode.v",
    "rtl/prs_slice_grant.v",
    "rtl/prs_slice_update.v",
    "rtl/prs_slice_pick.v",
    "rtl/prs_slice_log.v",
    "rtl/prs_slice_walk.v",
    "rtl/prs_slice.v",
    "rtl/prs_top_steer.v",
    "rtl/prs_top_alloc.v",
    "rtl/prs_top_grant.v",
    "rtl/prs_top_regs.v",
    "rtl/prs_top_regport.v",
    "rtl/prs_top.v"
  ],
  "inc": [
    "rtl/size96"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rp_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_tb",
    "files": [
      "model/prs_model_pkg.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [
      "rtl/size96",
      "tb"
    ],
    "data": [],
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
    "fakeregfile_64x64",
    "prs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prs_top_900_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": 24
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
