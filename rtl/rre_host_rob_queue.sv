module rre_host_rob_queue
  import rre_pkg::*;
#(
  parameter int ROW_BITS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic                      in_express,
  input  logic [BEAT_BITS-1:0]      in_data,
  input  logic [ROW_BITS-1:0]       in_entry,
  input  logic [1:0]                in_beat,
  input  logic                      in_error,
  input  logic [ROW_BITS-1:0]       head_row,
  input  logic [ROW_BITS-1:0]       next_row,
  input  logic                      advanced,
  input  logic                      pop,
  output logic                      head_valid,
  output logic [BEAT_BITS-1:0]      head_data,
  output logic [ROW_BITS-1:0]       head_entry,
  output logic [BEATS_PER_LINE-1:0] head_bank,
  output logic                      head_error,
  output logic                      head_match,
  output logic                      express_valid,
  output logic [BEAT_BITS-1:0]      express_data,
  output logic [BEATS_PER_LINE-1:0] express_bank,
  output logic                      express_error
);

  localparam int SLOTS = CPL_QUEUE_DEPTH - 1;
  localparam int BEAT_LSB = 1;
  localparam int ENTRY_LSB = 3;
  localparam int DATA_LSB = ENTRY_LSB + ROW_BITS;
  localparam int WORD_BITS = DATA_LSB + BEAT_BITS;

  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] slot_word [SLOTS];
  logic [WORD_BITS-1:0] slot_out;
  logic [WORD_BITS-1:0] new_word;
  logic [SLOTS-1:0]     write_slot;
  logic [SLOTS-1:0]     read_slot;
  logic [SLOTS-1:0]     filled;
  logic                 slots_empty;
  logic                 head_free;
  logic                 settle;
  logic                 take;
  logic                 enqueue;
  logic                 dequeue;
  logic                 head_enable;
  logic                 head_clk;
  logic                 express_clk;

  assign in_word = {in_data, in_entry, in_beat, in_error};

  // An arrival settles in the head register when nothing waits behind it. The gate enables leave
  // out the express choice to keep the lane inputs short, so an express beat may also load a free
  // head register or slot, which stays marked empty.
  assign slots_empty = !filled[0];
  assign head_free = !head_valid || pop;
  assign settle = head_free && slots_empty;
  assign take = in_valid && !in_express;
  assign enqueue = take && !settle;
  assign dequeue = head_free && !slots_empty;
  assign head_enable = (in_valid && settle) || dequeue;

  // overflow slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 slot_clk;
    logic [WORD_BITS-1:0] stored_word;

    rre_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && !settle && write_slot[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_word <= in_word;
    end

    assign slot_word[s] = stored_word;
  end

  always_comb begin
    slot_out = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_out = slot_out | (slot_word[s] & {WORD_BITS{read_slot[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      filled <= '0;
    end else begin
      if (enqueue) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (dequeue) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      if (enqueue && !dequeue) begin
        filled <= {filled[SLOTS-2:0], 1'b1};
      end else if (dequeue && !enqueue) begin
        filled <= {1'b0, filled[SLOTS-1:1]};
      end
    end
  end

  // head register, the lane input register
  rre_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // the beat index is kept as a one-hot bank select
  assign new_word = slots_empty ? in_word : slot_out;

  always_ff @(posedge head_clk) begin
    head_data <= new_word[DATA_LSB +: BEAT_BITS];
    head_entry <= new_word[ENTRY_LSB +: ROW_BITS];
    head_bank <= BEATS_PER_LINE'(1) << new_word[BEAT_LSB +: 2];
    head_error <= new_word[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (take && settle) || dequeue || (head_valid && !pop);
    end
  end

  // The match with the reorder head is compared a cycle ahead, against the head entry and the one
  // after it, and picked by whether the head has moved.
  logic [ROW_BITS-1:0] new_entry;
  logic                match_head;
  logic                match_next;

  assign new_entry = new_word[ENTRY_LSB +: ROW_BITS];

  always_ff @(posedge clk) begin
    if (head_enable) begin
      match_head <= new_entry == head_row;
      match_next <= new_entry == next_row;
    end else begin
      match_head <= head_entry == head_row;
      match_next <= head_entry == next_row;
    end
  end

  assign head_match = advanced ? match_next : match_head;

  // express register, written into its bank in the next cycle
  rre_clock_gate u_express_gate (
    .clk       (clk),
    .enable    (in_valid && in_express),
    .scan_en   (scan_en),
    .gated_clk (express_clk)
  );

  always_ff @(posedge express_clk) begin
    express_data <= in_data;
    express_bank <= BEATS_PER_LINE'(1) << in_beat;
    express_error <= in_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      express_valid <= 1'b0;
    end else begin
      express_valid <= in_valid && in_express;
    end
  end

`ifndef SYNTHESIS
  // A random power-up state is judged only once reset has acted, so the check waits for it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // the top sends a beat only with a credit, so a full queue never sees one
  queue_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(in_valid && head_valid && filled[SLOTS-1]));
`endif

endmodule
