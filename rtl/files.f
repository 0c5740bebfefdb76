rtl/rre_pkg.sv
rtl/lib/rre_clock_gate.sv
rtl/lib/rre_rf_64x64.sv
rtl/lib/rre_sram_256x64.sv
rtl/lib/rre_sync.sv
rtl/rre_host_decoder.sv
rtl/rre_host_translate.sv
rtl/rre_host_hdrbuf.sv
rtl/rre_host_wbuf.sv
rtl/rre_host_lane.sv
rtl/rre_host_rob_queue.sv
rtl/rre_host_rob_sched.sv
rtl/rre_host_rob_status.sv
rtl/rre_host_cpl_out.sv
rtl/rre_host_rob.sv
rtl/rre_host.sv
rtl/rre_top_reset.sv
rtl/rre_top_apb.sv
rtl/rre_top_cfg.sv
rtl/rre_top_arbiter.sv
rtl/rre_top_req_tree.sv
rtl/rre_top_cpl_tree.sv
rtl/rre_top.sv
