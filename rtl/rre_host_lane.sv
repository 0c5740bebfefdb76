module rre_host_lane
  import rre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    fatal,

  // head of the lane's list
  input  logic                    head_valid,
  input  logic [HDR_BITS-1:0]     head_entry,
  input  logic [27:0]             head_address,
  input  logic                    head_op,
  input  logic [ENTRY_BITS-1:0]   head_rob,
  input  logic                    head_payload_error,
  input  logic                    head_control_error,
  output logic                    pop,

  // line being filled by the decoder
  input  logic                    line_busy,
  input  logic [HDR_BITS-1:0]     line_entry,
  input  logic                    line_half,
  input  logic                    line_done,
  input  logic                    line_done_drop,
  input  logic [HDR_ENTRIES-1:0]  line_drop,

  // write-data buffer
  output logic                    read_request,
  output logic [HDR_BITS-1:0]     read_line,
  output logic                    read_pair,
  output logic                    read_urgent,
  input  logic                    read_grant,
  input  logic [2*BEAT_BITS-1:0]  read_data,

  // parity error completion
  output logic                    error_request,
  output logic [ENTRY_BITS-1:0]   error_entry,
  input  logic                    error_grant,

  // entry release and control parity error
  output logic                    release_valid,
  output logic [HDR_BITS-1:0]     release_entry,
  output logic                    control_error,

  // lane request port
  output logic                    req_pending,
  output logic                    req_write,
  input  logic                    req_grant,
  output logic                    req_valid,
  output logic [BEAT_BITS-1:0]    req_data,
  output logic                    req_op,
  output logic [ADDR_BITS-1:0]    req_addr,
  output logic [ENTRY_BITS-1:0]   req_entry,
  output logic                    req_last
);

  typedef enum logic [2:0] {
    EMPTY,
    FETCH,
    READY,
    DROP,
    HALT
  } state_t;

  state_t state;

  // staged header
  logic [HDR_BITS-1:0]   stage_entry;
  logic [ENTRY_BITS-1:0] stage_rob;
  logic [27:0]           stage_address;
  logic                  stage_op;
  logic                  read_granted;

  // The stage is free from the cycle after a grant, and a write is staged then, while the beats
  // of the packet before it still leave. A read waits one more cycle, so that its level rises
  // when a write's would.
  assign pop = state == EMPTY && head_valid && !fatal && !(read_granted && !head_op);

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_entry <= head_entry;
      stage_rob <= head_rob;
      stage_address <= head_address;
      stage_op <= head_op;
    end
  end

  // progress of the staged line, kept here so that the fetch request comes from registers
  logic head_filling;
  logic line_filling;
  logic line_dropped;
  logic full_ready;
  logic abandon;

  assign head_filling = line_busy && line_entry == head_entry;

  always_ff @(posedge clk) begin
    if (pop) begin
      line_filling <= head_filling && !line_done;
      line_dropped <= head_filling ? line_done && line_done_drop : line_drop[head_entry];
    end else if (line_filling && line_done) begin
      line_filling <= 1'b0;
      line_dropped <= line_done_drop;
    end
  end

  assign full_ready = !line_filling;
  assign abandon = full_ready && line_dropped;

  // a line staged while it was still being written goes ahead at the write-data buffer
  always_ff @(posedge clk) begin
    if (pop) begin
      read_urgent <= head_filling && !line_done;
    end
  end

  // line fetch, beats 0 and 1 once both are written, beats 2 and 3 once the line is complete
  logic       want_first;
  logic       want_second;
  logic [1:0] pair_arriving;

  assign read_request = (want_first && (line_filling ? line_half : !line_dropped))
                        || (want_second && !line_filling && !line_dropped);
  assign read_line = stage_entry;
  assign read_pair = want_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_first <= 1'b0;
      want_second <= 1'b0;
      pair_arriving <= '0;
    end else begin
      want_first <= (pop && head_op && !head_payload_error && !head_control_error)
                    || (want_first && !read_grant && !abandon);
      want_second <= (want_first && read_grant && !abandon) || (want_second && !read_grant && !abandon);
      pair_arriving[0] <= read_grant && want_first;
      pair_arriving[1] <= read_grant && want_second;
    end
  end

  // staged data, two beats per gated bank
  logic [1:0][2*BEAT_BITS-1:0] stage_data;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic                   pair_clk;
    logic [2*BEAT_BITS-1:0] pair_data;

    rre_clock_gate u_gate (
      .clk       (clk),
      .enable    (pair_arriving[p]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_data <= read_data;
    end

    assign stage_data[p] = pair_data;
  end

  // parity error completion
  assign error_request = state == DROP && full_ready && !line_dropped;
  assign error_entry = stage_rob;

  // state; the packet leaves the stage at its grant
  // A write whose line is complete is offered as soon as its first pair is read, since the
  // buffer reads its second pair in one of the next two cycles, before the grant can come.
  logic load_first;
  logic enter_ready;
  logic finish;

  assign enter_ready = (pop && !head_control_error && !head_payload_error && !head_op)
                       || (state == FETCH && want_first && read_grant && !line_filling)
                       || (state == FETCH && pair_arriving[1]);
  assign finish = (state == READY && load_first)
                  || (state == FETCH && abandon)
                  || (state == DROP && full_ready && (line_dropped || error_grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
    end else begin
      case (state)
        EMPTY: begin
          if (pop) begin
            if (head_control_error) begin
              state <= HALT;
            end else if (head_payload_error) begin
              state <= DROP;
            end else if (head_op) begin
              state <= FETCH;
            end else begin
              state <= READY;
            end
          end
        end
        FETCH: begin
          if (abandon) begin
            state <= EMPTY;
          end else if (enter_ready) begin
            state <= READY;
          end
        end
        READY, DROP: begin
          if (finish) begin
            state <= EMPTY;
          end
        end
        default: begin
          state <= HALT;
        end
      endcase
    end
  end

  // the grant arrives late from the top, so it only drives the last gate of the registers below
  logic       packet_ready;
  logic [3:0] beat_select;
  logic [3:0] beat_shifted;
  logic       first_arriving;
  logic       sending;

  assign load_first = packet_ready && req_grant;
  assign sending = beat_select[3:1] != '0;
  assign beat_shifted = (load_first || sending) ? {beat_select[2:0], 1'b0} : beat_select;
  assign first_arriving = pair_arriving[0] && !(state == FETCH && abandon);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_granted <= 1'b0;
    end else begin
      read_granted <= load_first && !stage_op;
    end
  end

  // a packet staged after a fatal error is never offered; one offered before stays offered until granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_ready <= 1'b0;
    end else begin
      packet_ready <= (enter_ready && !fatal) || (packet_ready && !req_grant);
    end
  end

  // One-hot select of the beat that the output register loads next. It stays 0 for a read, whose
  // data is 0. A staged write's first pair arrives after the last beat of the packet before it
  // has been selected, so its beat 0 is selected behind that packet's beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_select <= '0;
    end else begin
      beat_select <= {beat_shifted[3:1], first_arriving || (beat_shifted[0] && !(state == FETCH && abandon))};
    end
  end

  // pending level and write bit; the pending register is a twin of packet_ready, so that it drives the pin alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pending <= 1'b0;
      req_write <= 1'b0;
    end else begin
      req_pending <= (enter_ready && !fatal) || (packet_ready && !req_grant);
      req_write <= (enter_ready && !fatal && state == FETCH) || (packet_ready && stage_op && !req_grant);
    end
  end

  // lane output register; beat 0 and the header are loaded while the packet waits for its grant
  logic [BEAT_BITS-1:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int b = 0; b < BEATS_PER_LINE; b++) begin
      beat_data = beat_data | ({BEAT_BITS{beat_select[b]}} & stage_data[b / 2][(b % 2) * BEAT_BITS +: BEAT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_last <= 1'b0;
      req_op <= 1'b0;
    end else begin
      req_valid <= load_first || sending;
      req_last <= (load_first && !stage_op) || beat_select[3];
      if (packet_ready && !sending) begin
        req_op <= stage_op;
      end
    end
  end

  // the header fields hold over the beats of the packet before
  logic [27:0] out_address;

  always_ff @(posedge clk) begin
    if (packet_ready || sending) begin
      req_data <= beat_data;
    end
    if (packet_ready && !sending) begin
      out_address <= stage_address;
      req_entry <= stage_rob;
    end
  end

  assign req_addr = {out_address, 6'b000000};

  // release at the grant; the staged entry holds until the next pop, a cycle later at the earliest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      control_error <= 1'b0;
    end else begin
      release_valid <= finish;
      control_error <= pop && head_control_error;
    end
  end

  assign release_entry = stage_entry;

`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // a write offered on its first pair must have its second pair read by its grant
  second_pair_late : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(load_first && want_second && !read_grant));
`endif

endmodule
