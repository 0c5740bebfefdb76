module rre_host_decoder
  import rre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fatal,

  // host request port
  input  logic                        host_req_valid,
  output logic                        host_req_ready,
  input  logic [BEAT_BITS-1:0]        host_req_data,
  input  logic [TAG_BITS-1:0]         host_req_tag,
  input  logic                        host_req_last,

  // resources for the next header
  input  logic                        rob_ready,
  input  logic [ENTRY_BITS-1:0]       rob_entry,
  input  logic                        hdr_ready,
  input  logic [HDR_BITS-1:0]         hdr_entry,
  input  logic [LANES-1:0]            lane_credit_ready,
  input  logic                        table_busy,

  // accept
  output logic                        accept,
  output logic [LANE_BITS-1:0]        accept_lane,
  output logic                        accept_write,
  output logic [TAG_BITS-1:0]         accept_tag,

  // translation slot: a header taken or a write's last data beat
  output logic [TABLE_INDEX_BITS-1:0] lookup_index,
  output logic                        slot_header,
  output logic                        slot_done,
  output logic [HDR_BITS-1:0]         slot_entry,
  output logic [ENTRY_BITS-1:0]       slot_rob,
  output logic [LANE_BITS-1:0]        slot_lane,
  output logic                        slot_write,
  output logic [19:0]                 slot_address,
  output logic                        slot_malformed,

  // write data into the line of the header entry
  output logic                        data_valid,
  output logic [HDR_BITS-1:0]         data_line,
  output logic [1:0]                  data_beat,
  output logic [BEAT_BITS-1:0]        data_beat_data,

  // line being filled, and lines that end malformed
  output logic                        line_busy,
  output logic [HDR_BITS-1:0]         line_entry,
  output logic                        line_half,
  output logic                        line_done,
  output logic                        line_done_drop,
  output logic [HDR_ENTRIES-1:0]      line_drop
);

  // input skid buffer
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [TAG_BITS-1:0]  head_tag;
  logic                 head_last;
  logic                 spill_valid;
  logic [BEAT_BITS-1:0] spill_data;
  logic [TAG_BITS-1:0]  spill_tag;
  logic                 spill_last;
  logic                 ready;

  logic take;
  logic pop;
  logic head_free;
  logic spill_valid_next;

  assign take = host_req_valid && ready;
  assign head_free = !head_valid || pop;
  assign spill_valid_next = spill_valid ? !pop : take && !head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spill_valid || take;
      end
      spill_valid <= spill_valid_next;
      ready <= !spill_valid_next && !fatal;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= spill_valid ? spill_data : host_req_data;
      head_tag <= spill_valid ? spill_tag : host_req_tag;
      head_last <= spill_valid ? spill_last : host_req_last;
    end
    if (!spill_valid) begin
      spill_data <= host_req_data;
      spill_tag <= host_req_tag;
      spill_last <= host_req_last;
    end
  end

  assign host_req_ready = ready;

  // header parse
  logic                 head_write;
  logic [LANE_BITS-1:0] head_lane;
  logic                 head_malformed;

  assign head_write = head_data[HDR_OP_BIT];
  assign head_lane = head_data[7:6];
  assign head_malformed = head_write == head_last;

  assign accept = head_valid && !line_busy && !fatal && !table_busy && rob_ready && hdr_ready
                  && lane_credit_ready[head_lane];
  assign accept_lane = head_lane;
  assign accept_write = head_write;
  assign accept_tag = head_tag;

  // write data beats
  logic [1:0]            line_beats;
  logic [ENTRY_BITS-1:0] line_rob;
  logic [LANE_BITS-1:0]  line_lane;
  logic                  line_malformed;
  logic                  data_done;
  logic                  done_malformed;

  assign data_valid = head_valid && line_busy;
  assign data_line = line_entry;
  assign data_beat = line_beats;
  assign data_beat_data = head_data;
  assign data_done = data_valid && line_beats == 2'd3;
  assign done_malformed = line_malformed || !head_last;
  assign pop = accept || data_valid;
  assign line_half = line_beats[1];
  assign line_done = data_done;
  assign line_done_drop = done_malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy <= 1'b0;
    end else if (accept && head_write) begin
      line_busy <= 1'b1;
    end else if (data_done) begin
      line_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      line_entry <= hdr_entry;
      line_rob <= rob_entry;
      line_lane <= head_lane;
      line_beats <= 2'd0;
      line_malformed <= head_malformed;
    end else if (data_valid) begin
      line_beats <= line_beats + 2'd1;
      line_malformed <= line_malformed || (head_last != (line_beats == 2'd3));
    end
  end

  // a line is marked when its write ends malformed, and cleared when its entry is taken again
  always_ff @(posedge clk) begin
    for (int i = 0; i < HDR_ENTRIES; i++) begin
      if (accept && hdr_entry == HDR_BITS'(i)) begin
        line_drop[i] <= 1'b0;
      end else if (data_done && line_entry == HDR_BITS'(i)) begin
        line_drop[i] <= done_malformed;
      end
    end
  end

  // translation slot
  assign lookup_index = head_data[33:26];
  assign slot_header = accept;
  assign slot_done = data_done;
  assign slot_entry = accept ? hdr_entry : line_entry;
  assign slot_rob = accept ? rob_entry : line_rob;
  assign slot_lane = accept ? head_lane : line_lane;
  assign slot_write = head_write;
  assign slot_address = head_data[25:6];
  assign slot_malformed = accept ? head_malformed : done_malformed;

endmodule
