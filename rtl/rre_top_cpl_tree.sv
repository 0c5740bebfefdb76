module rre_top_cpl_tree
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ch_valid,
  input  logic                  ch_last,
  input  logic [BEAT_BITS-1:0]  ch_data,
  input  logic [HOST_BITS-1:0]  ch_host,
  input  logic [ENTRY_BITS-1:0] ch_entry,
  input  logic [1:0]            ch_beat,
  input  logic [1:0]            ch_status,
  output logic                  ch_credit,
  output logic [HOSTS-1:0]      lane_valid,
  output logic                  lane_last,
  output logic [BEAT_BITS-1:0]  lane_data,
  output logic [ENTRY_BITS-1:0] lane_entry,
  output logic [1:0]            lane_beat,
  output logic [1:0]            lane_status,
  input  logic [HOSTS-1:0]      lane_credit
);

  localparam int DEPTH = CH_CPL_CREDITS;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int LANE_CREDIT_BITS = $clog2(CPL_QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [HOST_BITS-1:0]  host;
    logic                  last;
    logic [1:0]            status;
    logic [1:0]            beat;
    logic [ENTRY_BITS-1:0] entry;
    logic [BEAT_BITS-1:0]  data;
  } cpl_t;

  // channel input register
  logic in_valid;
  cpl_t in_cpl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ch_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_cpl.host <= ch_host;
    in_cpl.last <= ch_last;
    in_cpl.status <= ch_status;
    in_cpl.beat <= ch_beat;
    in_cpl.entry <= ch_entry;
    in_cpl.data <= ch_data;
  end

  // completion queue
  // the incoming beat is written at the write pointer in every case and kept only when
  // it cannot leave at once, which keeps the send decision out of the clock enables
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS:0]     count;
  logic                  empty;
  logic [DEPTH-1:0]      entry_clk;
  cpl_t [DEPTH-1:0]      entry_cpl;

  assign empty = (count == '0);

  // the partner sends no more beats than it holds credits for
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (count != (PTR_BITS + 1)'(DEPTH));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    rre_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_ptr == PTR_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    cpl_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= in_cpl;
    end

    assign entry_cpl[i] = stored;
  end

  // queue head, or the input register when the queue is empty
  logic             head_valid;
  cpl_t             head_cpl;
  logic [HOSTS-1:0] head_host;

  assign head_valid = !empty || in_valid;
  assign head_cpl = empty ? in_cpl : entry_cpl[read_ptr];

  always_comb begin
    head_host = '0;
    head_host[head_cpl.host] = 1'b1;
  end

  // a beat leaves only with a credit of its partition lane
  logic [HOSTS-1:0][LANE_CREDIT_BITS-1:0] lane_credits;
  logic [HOSTS-1:0]                       lane_has_credit;
  logic [HOSTS-1:0]                       send_host;
  logic                                   send;
  logic                                   push;
  logic                                   pop;

  for (genvar h = 0; h < HOSTS; h++) begin : gen_credit
    assign lane_has_credit[h] = (lane_credits[h] != '0);
  end

  assign send_host = head_host & lane_has_credit & {HOSTS{head_valid}};
  assign send = |send_host;
  assign push = in_valid && (!empty || !send);
  assign pop = !empty && send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      lane_credits <= {HOSTS{LANE_CREDIT_BITS'(CPL_QUEUE_DEPTH)}};
      lane_valid <= '0;
      ch_credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      for (int h = 0; h < HOSTS; h++) begin
        if (send_host[h] && !lane_credit[h]) begin
          lane_credits[h] <= lane_credits[h] - 1'b1;
        end else if (lane_credit[h] && !send_host[h]) begin
          lane_credits[h] <= lane_credits[h] + 1'b1;
        end
      end
      lane_valid <= send_host;
      ch_credit <= send;
    end
  end

  // broadcast stage
  always_ff @(posedge clk) begin
    lane_last <= head_cpl.last;
    lane_data <= head_cpl.data;
    lane_entry <= head_cpl.entry;
    lane_beat <= head_cpl.beat;
    lane_status <= head_cpl.status;
  end

endmodule
