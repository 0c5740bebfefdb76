`timescale 1ns / 1ps

module scan_shift_host_tb;

  localparam int CHAINS = 6;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs stay open, because the shift selects every scan input over its data input
  rre_host dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
