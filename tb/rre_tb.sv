`timescale 1ns / 1ps

module rre_tb;

  import rre_tb_pkg::*;
  import rre_ref_pkg::*;
  import rre_runs_pkg::*;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n;
  logic apb_rst_n;
  logic [55:0] scan_out;

  logic         host_req_valid [HOSTS];
  logic         host_req_ready [HOSTS];
  logic [127:0] host_req_data [HOSTS];
  logic [7:0]   host_req_tag [HOSTS];
  logic         host_req_last [HOSTS];
  logic         host_cpl_valid [HOSTS];
  logic         host_cpl_ready [HOSTS];
  logic [127:0] host_cpl_data [HOSTS];
  logic [7:0]   host_cpl_tag [HOSTS];
  logic [1:0]   host_cpl_status [HOSTS];
  logic         host_cpl_last [HOSTS];

  logic         ch_req_valid [CHANNELS];
  logic [127:0] ch_req_data [CHANNELS];
  logic         ch_req_op [CHANNELS];
  logic [33:0]  ch_req_addr [CHANNELS];
  logic [2:0]   ch_req_host [CHANNELS];
  logic [6:0]   ch_req_entry [CHANNELS];
  logic         ch_req_last [CHANNELS];
  logic         ch_req_credit [CHANNELS];
  logic         ch_cpl_valid [CHANNELS];
  logic [127:0] ch_cpl_data [CHANNELS];
  logic [2:0]   ch_cpl_host [CHANNELS];
  logic [6:0]   ch_cpl_entry [CHANNELS];
  logic [1:0]   ch_cpl_beat [CHANNELS];
  logic [1:0]   ch_cpl_status [CHANNELS];
  logic         ch_cpl_last [CHANNELS];
  logic         ch_cpl_credit [CHANNELS];

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2.25;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    -> clock_tick;
    if (model != null)
      model.timing.tick(cycle);
  end

  always @(posedge apb_clk)
    -> apb_tick;

  // the runs drive both resets between clock edges
  assign rst_n = core_reset_n;
  assign apb_rst_n = apb_reset_n;

  rre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .host0_req_valid  (host_req_valid[0]),
    .host0_req_ready  (host_req_ready[0]),
    .host0_req_data   (host_req_data[0]),
    .host0_req_tag    (host_req_tag[0]),
    .host0_req_last   (host_req_last[0]),
    .host0_cpl_valid  (host_cpl_valid[0]),
    .host0_cpl_ready  (host_cpl_ready[0]),
    .host0_cpl_data   (host_cpl_data[0]),
    .host0_cpl_tag    (host_cpl_tag[0]),
    .host0_cpl_status (host_cpl_status[0]),
    .host0_cpl_last   (host_cpl_last[0]),
    .host1_req_valid  (host_req_valid[1]),
    .host1_req_ready  (host_req_ready[1]),
    .host1_req_data   (host_req_data[1]),
    .host1_req_tag    (host_req_tag[1]),
    .host1_req_last   (host_req_last[1]),
    .host1_cpl_valid  (host_cpl_valid[1]),
    .host1_cpl_ready  (host_cpl_ready[1]),
    .host1_cpl_data   (host_cpl_data[1]),
    .host1_cpl_tag    (host_cpl_tag[1]),
    .host1_cpl_status (host_cpl_status[1]),
    .host1_cpl_last   (host_cpl_last[1]),
    .host2_req_valid  (host_req_valid[2]),
    .host2_req_ready  (host_req_ready[2]),
    .host2_req_data   (host_req_data[2]),
    .host2_req_tag    (host_req_tag[2]),
    .host2_req_last   (host_req_last[2]),
    .host2_cpl_valid  (host_cpl_valid[2]),
    .host2_cpl_ready  (host_cpl_ready[2]),
    .host2_cpl_data   (host_cpl_data[2]),
    .host2_cpl_tag    (host_cpl_tag[2]),
    .host2_cpl_status (host_cpl_status[2]),
    .host2_cpl_last   (host_cpl_last[2]),
    .host3_req_valid  (host_req_valid[3]),
    .host3_req_ready  (host_req_ready[3]),
    .host3_req_data   (host_req_data[3]),
    .host3_req_tag    (host_req_tag[3]),
    .host3_req_last   (host_req_last[3]),
    .host3_cpl_valid  (host_cpl_valid[3]),
    .host3_cpl_ready  (host_cpl_ready[3]),
    .host3_cpl_data   (host_cpl_data[3]),
    .host3_cpl_tag    (host_cpl_tag[3]),
    .host3_cpl_status (host_cpl_status[3]),
    .host3_cpl_last   (host_cpl_last[3]),
    .host4_req_valid  (host_req_valid[4]),
    .host4_req_ready  (host_req_ready[4]),
    .host4_req_data   (host_req_data[4]),
    .host4_req_tag    (host_req_tag[4]),
    .host4_req_last   (host_req_last[4]),
    .host4_cpl_valid  (host_cpl_valid[4]),
    .host4_cpl_ready  (host_cpl_ready[4]),
    .host4_cpl_data   (host_cpl_data[4]),
    .host4_cpl_tag    (host_cpl_tag[4]),
    .host4_cpl_status (host_cpl_status[4]),
    .host4_cpl_last   (host_cpl_last[4]),
    .host5_req_valid  (host_req_valid[5]),
    .host5_req_ready  (host_req_ready[5]),
    .host5_req_data   (host_req_data[5]),
    .host5_req_tag    (host_req_tag[5]),
    .host5_req_last   (host_req_last[5]),
    .host5_cpl_valid  (host_cpl_valid[5]),
    .host5_cpl_ready  (host_cpl_ready[5]),
    .host5_cpl_data   (host_cpl_data[5]),
    .host5_cpl_tag    (host_cpl_tag[5]),
    .host5_cpl_status (host_cpl_status[5]),
    .host5_cpl_last   (host_cpl_last[5]),
    .host6_req_valid  (host_req_valid[6]),
    .host6_req_ready  (host_req_ready[6]),
    .host6_req_data   (host_req_data[6]),
    .host6_req_tag    (host_req_tag[6]),
    .host6_req_last   (host_req_last[6]),
    .host6_cpl_valid  (host_cpl_valid[6]),
    .host6_cpl_ready  (host_cpl_ready[6]),
    .host6_cpl_data   (host_cpl_data[6]),
    .host6_cpl_tag    (host_cpl_tag[6]),
    .host6_cpl_status (host_cpl_status[6]),
    .host6_cpl_last   (host_cpl_last[6]),
    .host7_req_valid  (host_req_valid[7]),
    .host7_req_ready  (host_req_ready[7]),
    .host7_req_data   (host_req_data[7]),
    .host7_req_tag    (host_req_tag[7]),
    .host7_req_last   (host_req_last[7]),
    .host7_cpl_valid  (host_cpl_valid[7]),
    .host7_cpl_ready  (host_cpl_ready[7]),
    .host7_cpl_data   (host_cpl_data[7]),
    .host7_cpl_tag    (host_cpl_tag[7]),
    .host7_cpl_status (host_cpl_status[7]),
    .host7_cpl_last   (host_cpl_last[7]),
    .ch0_req_valid  (ch_req_valid[0]),
    .ch0_req_data   (ch_req_data[0]),
    .ch0_req_op     (ch_req_op[0]),
    .ch0_req_addr   (ch_req_addr[0]),
    .ch0_req_host   (ch_req_host[0]),
    .ch0_req_entry  (ch_req_entry[0]),
    .ch0_req_last   (ch_req_last[0]),
    .ch0_req_credit (ch_req_credit[0]),
    .ch0_cpl_valid  (ch_cpl_valid[0]),
    .ch0_cpl_data   (ch_cpl_data[0]),
    .ch0_cpl_host   (ch_cpl_host[0]),
    .ch0_cpl_entry  (ch_cpl_entry[0]),
    .ch0_cpl_beat   (ch_cpl_beat[0]),
    .ch0_cpl_status (ch_cpl_status[0]),
    .ch0_cpl_last   (ch_cpl_last[0]),
    .ch0_cpl_credit (ch_cpl_credit[0]),
    .ch1_req_valid  (ch_req_valid[1]),
    .ch1_req_data   (ch_req_data[1]),
    .ch1_req_op     (ch_req_op[1]),
    .ch1_req_addr   (ch_req_addr[1]),
    .ch1_req_host   (ch_req_host[1]),
    .ch1_req_entry  (ch_req_entry[1]),
    .ch1_req_last   (ch_req_last[1]),
    .ch1_req_credit (ch_req_credit[1]),
    .ch1_cpl_valid  (ch_cpl_valid[1]),
    .ch1_cpl_data   (ch_cpl_data[1]),
    .ch1_cpl_host   (ch_cpl_host[1]),
    .ch1_cpl_entry  (ch_cpl_entry[1]),
    .ch1_cpl_beat   (ch_cpl_beat[1]),
    .ch1_cpl_status (ch_cpl_status[1]),
    .ch1_cpl_last   (ch_cpl_last[1]),
    .ch1_cpl_credit (ch_cpl_credit[1]),
    .ch2_req_valid  (ch_req_valid[2]),
    .ch2_req_data   (ch_req_data[2]),
    .ch2_req_op     (ch_req_op[2]),
    .ch2_req_addr   (ch_req_addr[2]),
    .ch2_req_host   (ch_req_host[2]),
    .ch2_req_entry  (ch_req_entry[2]),
    .ch2_req_last   (ch_req_last[2]),
    .ch2_req_credit (ch_req_credit[2]),
    .ch2_cpl_valid  (ch_cpl_valid[2]),
    .ch2_cpl_data   (ch_cpl_data[2]),
    .ch2_cpl_host   (ch_cpl_host[2]),
    .ch2_cpl_entry  (ch_cpl_entry[2]),
    .ch2_cpl_beat   (ch_cpl_beat[2]),
    .ch2_cpl_status (ch_cpl_status[2]),
    .ch2_cpl_last   (ch_cpl_last[2]),
    .ch2_cpl_credit (ch_cpl_credit[2]),
    .ch3_req_valid  (ch_req_valid[3]),
    .ch3_req_data   (ch_req_data[3]),
    .ch3_req_op     (ch_req_op[3]),
    .ch3_req_addr   (ch_req_addr[3]),
    .ch3_req_host   (ch_req_host[3]),
    .ch3_req_entry  (ch_req_entry[3]),
    .ch3_req_last   (ch_req_last[3]),
    .ch3_req_credit (ch_req_credit[3]),
    .ch3_cpl_valid  (ch_cpl_valid[3]),
    .ch3_cpl_data   (ch_cpl_data[3]),
    .ch3_cpl_host   (ch_cpl_host[3]),
    .ch3_cpl_entry  (ch_cpl_entry[3]),
    .ch3_cpl_beat   (ch_cpl_beat[3]),
    .ch3_cpl_status (ch_cpl_status[3]),
    .ch3_cpl_last   (ch_cpl_last[3]),
    .ch3_cpl_credit (ch_cpl_credit[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  for (genvar h = 0; h < HOSTS; h++) begin : g_host
    rre_host_agent #(
      .HOST (h)
    ) u_agent (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (host_req_valid[h]),
      .req_ready  (host_req_ready[h]),
      .req_data   (host_req_data[h]),
      .req_tag    (host_req_tag[h]),
      .req_last   (host_req_last[h]),
      .cpl_valid  (host_cpl_valid[h]),
      .cpl_ready  (host_cpl_ready[h]),
      .cpl_data   (host_cpl_data[h]),
      .cpl_tag    (host_cpl_tag[h]),
      .cpl_status (host_cpl_status[h]),
      .cpl_last   (host_cpl_last[h])
    );
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    rre_mem_model #(
      .CHANNEL (c)
    ) u_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (ch_req_valid[c]),
      .req_data   (ch_req_data[c]),
      .req_op     (ch_req_op[c]),
      .req_addr   (ch_req_addr[c]),
      .req_host   (ch_req_host[c]),
      .req_entry  (ch_req_entry[c]),
      .req_last   (ch_req_last[c]),
      .req_credit (ch_req_credit[c]),
      .cpl_valid  (ch_cpl_valid[c]),
      .cpl_data   (ch_cpl_data[c]),
      .cpl_host   (ch_cpl_host[c]),
      .cpl_entry  (ch_cpl_entry[c]),
      .cpl_beat   (ch_cpl_beat[c]),
      .cpl_status (ch_cpl_status[c]),
      .cpl_last   (ch_cpl_last[c]),
      .cpl_credit (ch_cpl_credit[c])
    );
  end

  rre_apb_agent u_apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  // run and watchdog
  initial begin
    rre_ref_pkg::model = new();
    rre_runs::run();
  end

  always @(posedge clk) begin
    if (!finishing && (cycle > watchdog_cycles || stop_request)) begin
      finishing = 1;
      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      model.report_outstanding();
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
      $finish;
    end
  end

endmodule
