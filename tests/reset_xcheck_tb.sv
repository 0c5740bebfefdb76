`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int HOSTS = 8;
  localparam int CHANNELS = 4;

  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [55:0] scan_in = 'x;
  logic [55:0] scan_out;

  // Every valid, ready and credit input is held idle, and every data input is left unknown, so
  // an unknown control output shows a register that the reset does not reach.
  `define HOST_PORTS(h) \
    logic         host``h``_req_valid = 1'b0; \
    logic         host``h``_req_ready; \
    logic [127:0] host``h``_req_data = 'x; \
    logic [7:0]   host``h``_req_tag = 'x; \
    logic         host``h``_req_last = 'x; \
    logic         host``h``_cpl_valid; \
    logic         host``h``_cpl_ready = 1'b1; \
    logic [127:0] host``h``_cpl_data; \
    logic [7:0]   host``h``_cpl_tag; \
    logic [1:0]   host``h``_cpl_status; \
    logic         host``h``_cpl_last;

  `define CHANNEL_PORTS(c) \
    logic         ch``c``_req_valid; \
    logic [127:0] ch``c``_req_data; \
    logic         ch``c``_req_op; \
    logic [33:0]  ch``c``_req_addr; \
    logic [2:0]   ch``c``_req_host; \
    logic [6:0]   ch``c``_req_entry; \
    logic         ch``c``_req_last; \
    logic         ch``c``_req_credit = 1'b0; \
    logic         ch``c``_cpl_valid = 1'b0; \
    logic [127:0] ch``c``_cpl_data = 'x; \
    logic [2:0]   ch``c``_cpl_host = 'x; \
    logic [6:0]   ch``c``_cpl_entry = 'x; \
    logic [1:0]   ch``c``_cpl_beat = 'x; \
    logic [1:0]   ch``c``_cpl_status = 'x; \
    logic         ch``c``_cpl_last = 'x; \
    logic         ch``c``_cpl_credit;

  `HOST_PORTS(0)
  `HOST_PORTS(1)
  `HOST_PORTS(2)
  `HOST_PORTS(3)
  `HOST_PORTS(4)
  `HOST_PORTS(5)
  `HOST_PORTS(6)
  `HOST_PORTS(7)
  `CHANNEL_PORTS(0)
  `CHANNEL_PORTS(1)
  `CHANNEL_PORTS(2)
  `CHANNEL_PORTS(3)

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 'x;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  rre_top dut (.*);

  // control outputs, with their names for the message
  logic [HOSTS-1:0][2:0]    host_control;
  logic [CHANNELS-1:0][2:0] channel_control;

  `define HOST_CONTROL(h) assign host_control[h] = {host``h``_req_ready, host``h``_cpl_valid, host``h``_cpl_last};
  `define CHANNEL_CONTROL(c) assign channel_control[c] = {ch``c``_req_valid, ch``c``_req_last, ch``c``_cpl_credit};

  `HOST_CONTROL(0)
  `HOST_CONTROL(1)
  `HOST_CONTROL(2)
  `HOST_CONTROL(3)
  `HOST_CONTROL(4)
  `HOST_CONTROL(5)
  `HOST_CONTROL(6)
  `HOST_CONTROL(7)
  `CHANNEL_CONTROL(0)
  `CHANNEL_CONTROL(1)
  `CHANNEL_CONTROL(2)
  `CHANNEL_CONTROL(3)

  longint cycle = 0;
  int unknown_cycles = 0;
  bit checking = 0;

  always #0.5 clk = ~clk;

  initial begin
    #2.25;
    forever #5.0 apb_clk = ~apb_clk;
  end

  function automatic void report(string name, logic value);
    if ($isunknown(value) && unknown_cycles < 20)
      $display("ERROR cycle %0d: %s is %b after reset", cycle, name, value);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && $isunknown({host_control, channel_control, apb_pready, apb_pslverr, scan_out})) begin
      for (int h = 0; h < HOSTS; h++) begin
        report($sformatf("host%0d_req_ready", h), host_control[h][2]);
        report($sformatf("host%0d_cpl_valid", h), host_control[h][1]);
        report($sformatf("host%0d_cpl_last", h), host_control[h][0]);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        report($sformatf("ch%0d_req_valid", c), channel_control[c][2]);
        report($sformatf("ch%0d_req_last", c), channel_control[c][1]);
        report($sformatf("ch%0d_cpl_credit", c), channel_control[c][0]);
      end
      report("apb_pready", apb_pready);
      report("apb_pslverr", apb_pslverr);
      for (int i = 0; i < 56; i++)
        report($sformatf("scan_out[%0d]", i), scan_out[i]);
      unknown_cycles++;
    end
  end

  // a simulator that starts registers at a known value would make the check void
  initial begin
    #0.25;
    if (!$isunknown(host0_req_ready)) begin
      $display("RESET XCHECK FAIL");
      $error("host0_req_ready is %b before the first clock edge, so the simulation is not in four states",
             host0_req_ready);
      $finish;
    end
  end

  // Both resets from power-up, held for more than 8 cycles of their clocks and released apart.
  // The outputs are checked from the release of the later reset through the core reset's
  // stretch and beyond.
  initial begin
    repeat (12) @(posedge apb_clk);
    #3.0;
    apb_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    checking = 1;
    repeat (400) @(posedge clk);
    if (unknown_cycles == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
      $error("control outputs unknown in %0d cycles after reset", unknown_cycles);
    end
    $finish;
  end

endmodule
