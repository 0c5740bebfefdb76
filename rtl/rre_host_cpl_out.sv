module rre_host_cpl_out
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 fatal,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [1:0]           in_status,
  input  logic                 in_last,
  output logic                 host_cpl_valid,
  input  logic                 host_cpl_ready,
  output logic [BEAT_BITS-1:0] host_cpl_data,
  output logic [TAG_BITS-1:0]  host_cpl_tag,
  output logic [1:0]           host_cpl_status,
  output logic                 host_cpl_last
);

  localparam int SIDE_BITS = TAG_BITS + 3;

  logic                 front_valid;
  logic                 back_valid;
  logic [BEAT_BITS-1:0] back_data;
  logic [SIDE_BITS-1:0] back_side;
  logic [SIDE_BITS-1:0] front_side;
  logic [SIDE_BITS-1:0] in_side;
  logic                 take;
  logic                 accept;
  logic                 front_load;
  logic                 back_load;
  logic                 front_clk;
  logic                 back_clk;

  // the input side sees only the back register's state, never host_cpl_ready
  assign in_ready = !back_valid;
  assign accept = in_valid && !back_valid;
  assign take = front_valid && host_cpl_ready;
  assign front_load = (!front_valid || take) && (back_valid || accept);
  assign back_load = accept && front_valid && !take;
  assign in_side = {in_tag, in_status, in_last};

  rre_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_load),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  rre_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (back_load),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  // back register
  always_ff @(posedge back_clk) begin
    back_data <= in_data;
    back_side <= in_side;
  end

  // front register, the host output register
  always_ff @(posedge front_clk) begin
    host_cpl_data <= back_valid ? back_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_side <= '0;
    end else if (front_load) begin
      front_side <= back_valid ? back_side : in_side;
    end
  end

  // a fatal error empties the buffer and holds it empty
  always_ff @(posedge clk) begin
    if (!rst_n || fatal) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      front_valid <= front_load || (front_valid && !take);
      back_valid <= back_load || (back_valid && !take);
    end
  end

  assign host_cpl_valid = front_valid;
  assign {host_cpl_tag, host_cpl_status, host_cpl_last} = front_side;

endmodule
