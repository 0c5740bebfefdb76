{
  "top": "rre_host",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/lib/rre_clock_gate.sv",
    "rtl/lib/rre_rf_64x64.sv",
    "rtl/lib/rre_sram_256x64.sv",
    "rtl/lib/rre_sync.sv",
    "rtl/rre_host.sv",
    "rtl/rre_host_cpl_out.sv",
    "rtl/rre_host_decoder.sv",
    "rtl/rre_host_hdrbuf.sv",
    "rtl/rre_host_lane.sv",
    "rtl/rre_host_rob.sv",
    "rtl/rre_host_rob_queue.sv",
    "rtl/rre_host_rob_sched.sv",
    "rtl/rre_host_rob_status.sv",
    "rtl/rre_host_translate.sv",
    "rtl/rre_host_wbuf.sv"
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
    "top": "rre_tb",
    "files": [
      "rtl/rre_top.sv",
      "rtl/rre_top_apb.sv",
      "rtl/rre_top_arbiter.sv",
      "rtl/rre_top_cfg.sv",
      "rtl/rre_top_cpl_tree.sv",
      "rtl/rre_top_req_tree.sv",
      "rtl/rre_top_reset.sv",
      "tb/rre_tb_pkg.sv",
      "tb/rre_ref_model.sv",
      "tb/rre_runs.sv",
      "tb/rre_mem_model.sv",
      "tb/rre_host_agent.sv",
      "tb/rre_apb_agent.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_host0",
    "plusargs": [
      "+test=basic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_tables",
      "+test=short_reset",
      "+test=bursts",
      "+test=mix",
      "+test=fairness",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rre_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rre_host.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
