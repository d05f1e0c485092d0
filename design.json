{
  "top": "hbm_dcc",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/dcc_sync.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_clock_mux.sv",
    "rtl/dcc_test_clock_mux.sv",
    "rtl/dcc_async_fifo.sv",
    "rtl/dcc_secded_enc.sv",
    "rtl/dcc_secded_dec.sv",
    "rtl/mem_rf128x64.sv",
    "rtl/mem_rf64x64.sv",
    "rtl/mem_sp64x256.sv",
    "rtl/reset_ctl.sv",
    "rtl/reset_noc.sv",
    "rtl/noc_ingress.sv",
    "rtl/noc_egress.sv",
    "rtl/req_decode.sv",
    "rtl/mshr.sv",
    "rtl/bank_queue.sv",
    "rtl/scheduler.sv",
    "rtl/read_path.sv",
    "rtl/merge_path.sv",
    "rtl/hbm_dcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "hbm_a",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hbm_b",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hbm_dcc_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/dram_model.sv",
      "tb/phy_model.sv",
      "tb/noc_agent.sv",
      "tb/hbm_dcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=stall",
      "+test=rate_switch",
      "+test=reset_ctl",
      "+test=reset_noc",
      "+test=reset_both",
      "+test=cross_both +seed=1",
      "+test=config",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_6400.sdc"
    ]
  },
  "goal": {
    "figure": "stream_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
