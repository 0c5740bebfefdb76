module rre_top_reset
  import rre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  output logic             core_rst_n,
  output logic [HOSTS-1:0] host_rst_n,
  output logic             apb_reset_n,
  output logic             apb_core_in_reset
);

  localparam int STRETCH_BITS = $clog2(CORE_RESET_STRETCH);

  logic                    core_rst_sync_n;
  logic                    core_in_reset;
  logic [STRETCH_BITS-1:0] stretch_count;
  logic                    core_rst_n_q;
  logic [HOSTS-1:0]        host_rst_n_q;

  // synchronizers
  rre_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_sync_n)
  );

  rre_sync u_apb_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_reset_n)
  );

  // core reset stretch
  // the reset is held 64 cycles past the synchronizer so that the apb side, on a clock ten
  // times slower, always sees it and drops a request that the core may have lost
  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      stretch_count <= '0;
      core_in_reset <= 1'b1;
    end else if (core_in_reset) begin
      stretch_count <= stretch_count + 1'b1;
      if (stretch_count == STRETCH_BITS'(CORE_RESET_STRETCH - 1)) begin
        core_in_reset <= 1'b0;
      end
    end
  end

  // pipe registers to the top logic and each partition
  always_ff @(posedge clk) begin
    core_rst_n_q <= !core_in_reset;
    host_rst_n_q <= {HOSTS{!core_in_reset}};
  end

  assign core_rst_n = core_rst_n_q;
  assign host_rst_n = host_rst_n_q;

  // core-in-reset as seen by the apb side
  rre_sync u_core_in_reset_sync (
    .clk (apb_clk),
    .d   (core_in_reset),
    .q   (apb_core_in_reset)
  );

endmodule
