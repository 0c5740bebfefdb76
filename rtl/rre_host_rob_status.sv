module rre_host_rob_status
  import rre_pkg::*;
#(
  parameter int ROW_BITS = 6
) (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    alloc_valid,
  input  logic [ROW_BITS-1:0]                     alloc_entry,
  input  logic [TAG_BITS-1:0]                     alloc_tag,
  input  logic                                    alloc_write,
  input  logic                                    fault_valid,
  input  logic [ENTRY_BITS-1:0]                   fault_entry,
  input  logic [1:0]                              fault_status,
  input  logic                                    parity_valid,
  input  logic [ENTRY_BITS-1:0]                   parity_entry,
  input  logic [1:0]                              parity_status,
  input  logic [BEATS_PER_LINE-1:0]               done_valid,
  input  logic [BEATS_PER_LINE-1:0][ROW_BITS-1:0] done_entry,
  input  logic [BEATS_PER_LINE-1:0]               done_error,
  input  logic [ROW_BITS-1:0]                     head_entry,
  input  logic [ROW_BITS-1:0]                     next_entry,
  output logic [BEATS_PER_LINE-1:0]               head_written,
  output logic                                    head_single,
  output logic [BEATS_PER_LINE-1:0]               next_written,
  output logic                                    next_single,
  input  logic [ROW_BITS-1:0]                     read_entry,
  input  logic [1:0]                              read_beat,
  output logic [1:0]                              read_status,
  output logic [TAG_BITS-1:0]                     read_tag
);

  localparam int BANKS = BEATS_PER_LINE;
  localparam int LOW_BITS = ROW_BITS / 2;

  // row decoder, by high and low halves of the row
  function automatic logic [ROB_ENTRIES-1:0] decode(input logic valid, input logic [ROW_BITS-1:0] row);
    for (int i = 0; i < ROB_ENTRIES; i++) begin
      decode[i] = valid && row[ROW_BITS-1:LOW_BITS] == (ROW_BITS - LOW_BITS)'(i >> LOW_BITS)
                        && row[LOW_BITS-1:0] == LOW_BITS'(i);
    end
  endfunction

  logic [ROB_ENTRIES-1:0]            alloc_rows;
  logic [ROB_ENTRIES-1:0]            fault_rows;
  logic [ROB_ENTRIES-1:0]            parity_rows;
  logic [BANKS-1:0][ROB_ENTRIES-1:0] done_rows;

  always_comb begin
    alloc_rows = decode(alloc_valid, alloc_entry);
    fault_rows = decode(fault_valid && fault_entry[ENTRY_BITS-1:ROW_BITS] == '0, fault_entry[ROW_BITS-1:0]);
    parity_rows = decode(parity_valid && parity_entry[ENTRY_BITS-1:ROW_BITS] == '0, parity_entry[ROW_BITS-1:0]);
    for (int b = 0; b < BANKS; b++) begin
      done_rows[b] = decode(done_valid[b], done_entry[b]);
    end
  end

  // status word: tag, single beat (a write or an error), written per beat, beat 0 status, errors of beats 1 to 3
  logic [TAG_BITS-1:0] tag [ROB_ENTRIES];
  logic                single [ROB_ENTRIES];
  logic [BANKS-1:0]    written [ROB_ENTRIES];
  logic [1:0]          first_status [ROB_ENTRIES];
  logic [BANKS-1:1]    memory_error [ROB_ENTRIES];
  logic                single_next [ROB_ENTRIES];
  logic [BANKS-1:0]    written_next [ROB_ENTRIES];

  for (genvar e = 0; e < ROB_ENTRIES; e++) begin : g_entry
    logic                error_hit;
    logic [BANKS-1:0]    done_hit;
    logic                tag_clk;
    logic [TAG_BITS-1:0] entry_tag;

    assign error_hit = fault_rows[e] || parity_rows[e];

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        done_hit[b] = done_rows[b][e];
      end
    end

    rre_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (alloc_rows[e]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      entry_tag <= alloc_tag;
    end

    assign tag[e] = entry_tag;

    // an entry is cleared when allocated, and its beats or error come two cycles later at the earliest
    always_comb begin
      if (alloc_rows[e]) begin
        single_next[e] = alloc_write;
        written_next[e] = '0;
      end else begin
        single_next[e] = single[e] || error_hit;
        written_next[e] = written[e] | done_hit | BANKS'(error_hit);
      end
    end

    always_ff @(posedge clk) begin
      single[e] <= single_next[e];
      written[e] <= written_next[e];

      if (fault_rows[e]) begin
        first_status[e] <= fault_status;
      end else if (parity_rows[e]) begin
        first_status[e] <= parity_status;
      end else if (done_hit[0]) begin
        first_status[e] <= done_error[0] ? STATUS_MEMORY : STATUS_OK;
      end

      for (int b = 1; b < BANKS; b++) begin
        if (done_hit[b]) begin
          memory_error[e][b] <= done_error[b];
        end
      end
    end
  end

  // The reorder head's flags are registered a cycle ahead, for the head entry and the one after
  // it, so the issue decision starts from registers whether or not the head moves.
  always_ff @(posedge clk) begin
    head_written <= written_next[head_entry];
    head_single <= single_next[head_entry];
    next_written <= written_next[next_entry];
    next_single <= single_next[next_entry];
  end

  // tag and status of the beat in the read stage, a cycle after its issue
  always_comb begin
    logic [BANKS-1:0] errors;
    errors = {memory_error[read_entry], 1'b0};
    read_tag = tag[read_entry];
    if (read_beat == 2'd0) begin
      read_status = first_status[read_entry];
    end else begin
      read_status = errors[read_beat] ? STATUS_MEMORY : STATUS_OK;
    end
  end

endmodule
