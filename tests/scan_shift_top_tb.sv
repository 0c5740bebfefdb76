`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 56;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // The APB flops close one of the top's chains, so apb_clk shifts on the same edges as clk.
  // Functional inputs stay open, because the shift selects every scan input over its data input.
  rre_top dut (
    .clk(clk),
    .apb_clk(clk),
    .rst_n(1'b1),
    .apb_rst_n(1'b1),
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
