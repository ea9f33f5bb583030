{
  "top": "foxglove_brp",
  "files": [
    "rtl/brp_pkg.sv",
    "rtl/brp_sync2.sv",
    "rtl/brp_reset_sync.sv",
    "rtl/brp_clock_gate.sv",
    "rtl/brp_ebuf_mem.sv",
    "rtl/brp_window_mem.sv",
    "rtl/brp_bank_mem.sv",
    "rtl/brp_lane_ingress.sv",
    "rtl/brp_deskew.sv",
    "rtl/brp_corr_stage.sv",
    "rtl/brp_correlator.sv",
    "rtl/brp_window_ctrl.sv",
    "rtl/brp_chain_datapath.sv",
    "rtl/brp_bank_ctrl.sv",
    "rtl/brp_ranking.sv",
    "rtl/brp_host.sv",
    "rtl/foxglove_brp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.1364,
      "target_ns": 1.1364
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.1364,
      "target_ns": 1.1364
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.1364,
      "target_ns": 1.1364
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.1364,
      "target_ns": 1.1364
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low"
    },
    {
      "port": "lane_rst_n1",
      "active": "low"
    },
    {
      "port": "lane_rst_n2",
      "active": "low"
    },
    {
      "port": "lane_rst_n3",
      "active": "low"
    }
  ],
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "bench": {
    "top": "foxglove_brp_tb",
    "files": [
      "tb/foxglove_brp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=history",
      "+test=deskew",
      "+test=bubbles",
      "+test=txcount",
      "+test=backpressure",
      "+test=resets",
      "+test=readback",
      "+test=single",
      "+test=random_start +seed=7",
      "+test=scores",
      "+test=recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brp_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
