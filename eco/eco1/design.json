{
  "top": "hbm_dcc",
  "files": [
    "build/hbm_dcc_eco1/src/rtl/dcc_pkg.sv",
    "build/hbm_dcc_eco1/src/rtl/dcc_sync.sv",
    "build/hbm_dcc_eco1/src/rtl/dcc_reset_sync.sv",
    "build/hbm_dcc_eco1/src/rtl/dcc_clock_gate.sv",
    "build/hbm_dcc_eco1/src/rtl/dcc_clock_mux.sv",
    "build/hbm_dcc_eco1/src/rtl/dcc_test_clock_mux.sv",
    "build/hbm_dcc_eco1/src/rtl/dcc_async_fifo.sv",
    "build/hbm_dcc_eco1/src/rtl/dcc_secded_enc.sv",
    "build/hbm_dcc_eco1/src/rtl/dcc_secded_dec.sv",
    "build/hbm_dcc_eco1/src/rtl/mem_rf128x64.sv",
    "build/hbm_dcc_eco1/src/rtl/mem_rf64x64.sv",
    "build/hbm_dcc_eco1/src/rtl/mem_sp64x256.sv",
    "build/hbm_dcc_eco1/src/rtl/reset_ctl.sv",
    "build/hbm_dcc_eco1/src/rtl/reset_noc.sv",
    "build/hbm_dcc_eco1/src/rtl/noc_ingress.sv",
    "build/hbm_dcc_eco1/src/rtl/noc_egress.sv",
    "build/hbm_dcc_eco1/src/rtl/req_decode.sv",
    "build/hbm_dcc_eco1/src/rtl/mshr.sv",
    "build/hbm_dcc_eco1/src/rtl/bank_queue.sv",
    "build/hbm_dcc_eco1/src/rtl/scheduler.sv",
    "build/hbm_dcc_eco1/src/rtl/read_path.sv",
    "build/hbm_dcc_eco1/src/rtl/merge_path.sv",
    "build/hbm_dcc_eco1/src/rtl/hbm_dcc.sv"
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
      "build/hbm_dcc_eco1/src/tb/ref_model.sv",
      "build/hbm_dcc_eco1/src/tb/dram_model.sv",
      "build/hbm_dcc_eco1/src/tb/phy_model.sv",
      "build/hbm_dcc_eco1/src/tb/noc_agent.sv",
      "build/hbm_dcc_eco1/src/tb/hbm_dcc_tb.sv"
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
  "model": "build/hbm_dcc_eco1/src/tb/ref_model.sv",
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
