module rre_host_rob
  import rre_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  output logic                             alloc_ready,
  output logic [ENTRY_BITS-1:0]            alloc_entry,
  input  logic                             alloc_valid,
  input  logic [TAG_BITS-1:0]              alloc_tag,
  input  logic                             alloc_write,
  input  logic                             fault_valid,
  input  logic [ENTRY_BITS-1:0]            fault_entry,
  input  logic [1:0]                       fault_status,
  input  logic                             parity_valid,
  input  logic [ENTRY_BITS-1:0]            parity_entry,
  input  logic [1:0]                       parity_status,
  input  logic [LANES-1:0]                 lane_cpl_valid,
  input  logic [LANES-1:0][BEAT_BITS-1:0]  lane_cpl_data,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] lane_cpl_entry,
  input  logic [LANES-1:0][1:0]            lane_cpl_beat,
  input  logic [LANES-1:0][1:0]            lane_cpl_status,
  // the beat count comes from the entry's own op, so the lane's last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]                 lane_cpl_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]                 lane_cpl_credit,
  input  logic                             fatal,
  output logic                             host_cpl_valid,
  input  logic                             host_cpl_ready,
  output logic [BEAT_BITS-1:0]             host_cpl_data,
  output logic [TAG_BITS-1:0]              host_cpl_tag,
  output logic [1:0]                       host_cpl_status,
  output logic                             host_cpl_last
);

  localparam int ROW_BITS = 6;
  localparam int BANKS = BEATS_PER_LINE;
  localparam int HALF_BITS = BEAT_BITS / 2;
  localparam int HELD_BITS = $clog2(ROB_ENTRIES + 1);
  localparam int OWED_BITS = $clog2(CPL_QUEUE_DEPTH + 1);

  // the eight 64 x 64 banks hold 64 entries at most, so a size outside 48 to 64 stops elaboration
  if (ROB_ENTRIES < ROB_ENTRIES_MIN || ROB_ENTRIES > ROB_ENTRIES_MAX) begin : g_size_check
    rob_entries_outside_48_to_64 u_stop ();
  end

  function automatic logic [ROW_BITS-1:0] step(input logic [ROW_BITS-1:0] row);
    step = row == ROW_BITS'(ROB_ENTRIES - 1) ? '0 : row + 1'b1;
  endfunction

  logic [ROW_BITS-1:0] head_row;
  logic [ROW_BITS-1:0] next_row;
  logic                head_moved;

  // Lane queues. A beat for the reorder head goes to its lane's express register instead, which
  // is always written in the next cycle, so a younger beat held at the queue head by a bank
  // conflict never delays the head.
  logic [LANES-1:0]                head_arrival;
  logic [LANES-1:0]                queue_valid;
  logic [LANES-1:0][BEAT_BITS-1:0] queue_data;
  logic [LANES-1:0][ROW_BITS-1:0]  queue_entry;
  logic [LANES-1:0][BANKS-1:0]     queue_bank;
  logic [LANES-1:0]                queue_error;
  logic [LANES-1:0]                queue_head;
  logic [LANES-1:0]                queue_pop;
  logic [LANES-1:0]                express_valid;
  logic [LANES-1:0][BEAT_BITS-1:0] express_data;
  logic [LANES-1:0][BANKS-1:0]     express_bank;
  logic [LANES-1:0]                express_error;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign head_arrival[l] = lane_cpl_entry[l] == ENTRY_BITS'(head_row);

    rre_host_rob_queue #(
      .ROW_BITS (ROW_BITS)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (lane_cpl_valid[l]),
      .in_express    (head_arrival[l]),
      .in_data       (lane_cpl_data[l]),
      .in_entry      (lane_cpl_entry[l][ROW_BITS-1:0]),
      .in_beat       (lane_cpl_beat[l]),
      .in_error      (lane_cpl_status[l] != 2'd0),
      .head_row      (head_row),
      .next_row      (next_row),
      .advanced      (head_moved),
      .pop           (queue_pop[l]),
      .head_valid    (queue_valid[l]),
      .head_data     (queue_data[l]),
      .head_entry    (queue_entry[l]),
      .head_bank     (queue_bank[l]),
      .head_error    (queue_error[l]),
      .head_match    (queue_head[l]),
      .express_valid (express_valid[l]),
      .express_data  (express_data[l]),
      .express_bank  (express_bank[l]),
      .express_error (express_error[l])
    );
  end

  // bank scheduler
  logic [BANKS-1:0][LANES-1:0]     bank_grant;
  logic [BANKS-1:0]                express_grant;
  logic [BEAT_BITS-1:0]            express_merged_data;
  logic                            express_merged_error;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]  bank_row;
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_data;
  logic [BANKS-1:0]                bank_error;

  rre_host_rob_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .fatal         (fatal),
    .lane_valid    (queue_valid),
    .lane_bank     (queue_bank),
    .lane_head     (queue_head),
    .express_valid (express_valid),
    .express_bank  (express_bank),
    .lane_pop      (queue_pop),
    .bank_grant    (bank_grant),
    .express_grant (express_grant)
  );

  // One lane at most carries the reorder head's beats, so the express registers merge by their
  // valids. Their row is the reorder head, which cannot move before the beat is written.
  always_comb begin
    express_merged_data = '0;
    express_merged_error = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      express_merged_data = express_merged_data | (express_data[l] & {BEAT_BITS{express_valid[l]}});
      express_merged_error = express_merged_error || (express_error[l] && express_valid[l]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = (|bank_grant[b] || express_grant[b]) && !fatal;
      bank_row[b] = head_row & {ROW_BITS{express_grant[b]}};
      bank_data[b] = express_merged_data & {BEAT_BITS{express_grant[b]}};
      bank_error[b] = express_merged_error && express_grant[b];
      for (int l = 0; l < LANES; l++) begin
        bank_row[b] = bank_row[b] | (queue_entry[l] & {ROW_BITS{bank_grant[b][l]}});
        bank_data[b] = bank_data[b] | (queue_data[l] & {BEAT_BITS{bank_grant[b][l]}});
        bank_error[b] = bank_error[b] || (queue_error[l] && bank_grant[b][l]);
      end
    end
  end

  // bank writes of the last cycle, for the status words
  logic [BANKS-1:0]               done_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] done_entry;
  logic [BANKS-1:0]               done_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= bank_write;
    end
    done_entry <= bank_row;
    done_error <= bank_error;
  end

  // Lane credits. A lane can lose two beats in one cycle, from its queue and its express
  // register, and the second credit then follows in a later cycle.
  logic [LANES-1:0][OWED_BITS-1:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      lane_cpl_credit <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_cpl_credit[l] <= queue_pop[l] || express_valid[l] || owed[l] != '0;
        if (queue_pop[l] && express_valid[l]) begin
          owed[l] <= owed[l] + 1'b1;
        end else if (!queue_pop[l] && !express_valid[l] && owed[l] != '0) begin
          owed[l] <= owed[l] - 1'b1;
        end
      end
    end
  end

  // entry status
  logic [ROW_BITS-1:0] alloc_row;
  logic [1:0]          head_beat;
  logic [BANKS-1:0]    head_view_written;
  logic                head_view_single;
  logic [BANKS-1:0]    next_view_written;
  logic                next_view_single;
  logic                read_valid;
  logic                read_new;
  logic [ROW_BITS-1:0] read_row;
  logic [1:0]          read_beat;
  logic [1:0]          stored_status;
  logic [TAG_BITS-1:0] stored_tag;

  rre_host_rob_status #(
    .ROW_BITS (ROW_BITS)
  ) u_status (
    .clk           (clk),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_row),
    .alloc_tag     (alloc_tag),
    .alloc_write   (alloc_write),
    .fault_valid   (fault_valid),
    .fault_entry   (fault_entry),
    .fault_status  (fault_status),
    .parity_valid  (parity_valid),
    .parity_entry  (parity_entry),
    .parity_status (parity_status),
    .done_valid    (done_valid),
    .done_entry    (done_entry),
    .done_error    (done_error),
    .head_entry    (head_row),
    .next_entry    (next_row),
    .head_written  (head_view_written),
    .head_single   (head_view_single),
    .next_written  (next_view_written),
    .next_single   (next_view_single),
    .read_entry    (read_row),
    .read_beat     (read_beat),
    .read_status   (stored_status),
    .read_tag      (stored_tag)
  );

  // Head issue. A beat written in the last cycle is not in the status words yet, so the issue
  // also compares the head with that cycle's write to the head's bank.
  logic                head_valid;
  logic [BANKS-1:0]    head_written;
  logic                head_single;
  logic                fresh_written;
  logic                issue;
  logic                issue_last;
  logic                release_entry;
  logic [BANKS-1:0]    bank_read;
  logic                read_move;
  logic [BANKS-1:0]    read_bank;
  logic                read_last;
  logic                read_zero;

  assign head_written = head_moved ? next_view_written : head_view_written;
  assign head_single = head_moved ? next_view_single : head_view_single;
  assign fresh_written = done_valid[head_beat] && done_entry[head_beat] == head_row;
  assign issue = head_valid && (head_written[head_beat] || fresh_written) && (!read_valid || read_move) && !fatal;
  assign issue_last = head_single || head_beat == 2'd3;
  assign release_entry = issue && issue_last;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = issue && !head_single && head_beat == 2'(b);
    end
  end

  // allocation and release
  logic [HELD_BITS-1:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_row <= '0;
      head_row <= '0;
      next_row <= ROW_BITS'(1);
      head_moved <= 1'b0;
      head_beat <= '0;
      held <= '0;
      head_valid <= 1'b0;
      alloc_ready <= 1'b0;
    end else begin
      if (alloc_valid) begin
        alloc_row <= step(alloc_row);
      end
      head_moved <= release_entry;
      if (release_entry) begin
        head_row <= next_row;
        next_row <= step(next_row);
        head_beat <= '0;
      end else if (issue) begin
        head_beat <= head_beat + 1'b1;
      end
      if (alloc_valid && !release_entry) begin
        held <= held + 1'b1;
      end else if (release_entry && !alloc_valid) begin
        held <= held - 1'b1;
      end
      head_valid <= alloc_valid || !(held == '0 || (held == HELD_BITS'(1) && release_entry));
      alloc_ready <= release_entry
                  || !(held == HELD_BITS'(ROB_ENTRIES) || (held == HELD_BITS'(ROB_ENTRIES - 1) && alloc_valid));
    end
  end

  assign alloc_entry = ENTRY_BITS'(alloc_row);

  // reorder banks, one per beat index, one row per entry
  logic [BANKS-1:0][BEAT_BITS-1:0] rf_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      rre_rf_64x64 u_rf (
        .clk          (clk),
        .write_enable (bank_write[b]),
        .write_addr   (bank_row[b]),
        .write_data   (bank_data[b][h*HALF_BITS +: HALF_BITS]),
        .read_enable  (bank_read[b]),
        .read_addr    (head_row),
        .read_data    (rf_data[b][h*HALF_BITS +: HALF_BITS])
      );
    end
  end

  // Macro read stage. The macros hold their output until the next read, so this stage can wait.
  // The beat's tag and status are read from the status words a cycle after the issue and kept,
  // because the entry may be allocated again while the beat waits.
  logic [TAG_BITS-1:0] read_tag;
  logic [1:0]          read_status;
  logic [TAG_BITS-1:0] kept_tag;
  logic [1:0]          kept_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_new <= 1'b0;
    end else begin
      read_valid <= issue || (read_valid && !read_move);
      read_new <= issue;
    end
    if (issue) begin
      read_row <= head_row;
      read_beat <= head_beat;
      read_bank <= BANKS'(1) << head_beat;
      read_last <= issue_last;
      read_zero <= head_single;
    end
    if (read_new) begin
      kept_tag <= stored_tag;
      kept_status <= stored_status;
    end
  end

  assign read_tag = read_new ? stored_tag : kept_tag;
  assign read_status = read_new ? stored_status : kept_status;

  // read data register, fed by the bank mux alone
  logic                 beat_valid;
  logic                 beat_move;
  logic [BEAT_BITS-1:0] bank_mux;
  logic [BEAT_BITS-1:0] beat_data;
  logic [TAG_BITS-1:0]  beat_tag;
  logic [1:0]           beat_status;
  logic                 beat_last;
  logic                 beat_zero;
  logic                 beat_clk;
  logic                 out_ready;

  always_comb begin
    bank_mux = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_mux = bank_mux | (rf_data[b] & {BEAT_BITS{read_bank[b]}});
    end
  end

  assign beat_move = beat_valid && out_ready;
  assign read_move = read_valid && (!beat_valid || beat_move);

  rre_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (read_move),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= bank_mux;
    beat_tag <= read_tag;
    beat_status <= read_status;
    beat_last <= read_last;
    beat_zero <= read_zero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_move || (beat_valid && !beat_move);
    end
  end

  // completion output, with data 0 for writes and errors
  rre_host_cpl_out u_cpl_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fatal           (fatal),
    .in_valid        (beat_valid),
    .in_ready        (out_ready),
    .in_data         (beat_data & {BEAT_BITS{!beat_zero}}),
    .in_tag          (beat_tag),
    .in_status       (beat_status),
    .in_last         (beat_last),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .host_cpl_tag    (host_cpl_tag),
    .host_cpl_status (host_cpl_status),
    .host_cpl_last   (host_cpl_last)
  );

endmodule
