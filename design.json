{
  "top": "rlm",
  "files": [
    "rtl/rlm_pkg.sv",
    "rtl/rlm_sync.sv",
    "rtl/rlm_reset_sync.sv",
    "rtl/rlm_clock_gate.sv",
    "rtl/rlm_mbist_collar.sv",
    "rtl/rlm_sram_256x64.sv",
    "rtl/rlm_sram_256x128.sv",
    "rtl/rlm_sram_256x32.sv",
    "rtl/rlm_est_buffer.sv",
    "rtl/rlm_cov_rsqrt_table.sv",
    "rtl/rlm_cov_unit.sv",
    "rtl/rlm_cov_buffer.sv",
    "rtl/rlm_dispatch.sv",
    "rtl/rlm_lane_multiplier.sv",
    "rtl/rlm_lane_seed_table.sv",
    "rtl/rlm_sinr_lane.sv",
    "rtl/rlm_mapping.sv",
    "rtl/rlm_eval_filter.sv",
    "rtl/rlm_ring_node.sv",
    "rtl/rlm_regfile.sv",
    "rtl/rlm_version_ties.sv",
    "rtl/rlm_tap.sv",
    "rtl/rlm_mbist.sv",
    "rtl/rlm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.626
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlm_tb",
    "files": [
      "tb/rlm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "defines": {
      "RELEASE_VERSION": 3
    },
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=ring +seed=3",
      "+test=streams +seed=2",
      "+test=review",
      "+test=rate",
      "+test=bist",
      "+test=stuck +stuck=u_raw_high:77",
      "+test=extremes",
      "+test=indications",
      "+test=status",
      "+test=length +seed=5 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rlm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rlm_func.sdc",
      "constraints/rlm_bist.sdc",
      "constraints/rlm_shift.sdc",
      "constraints/rlm_capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
