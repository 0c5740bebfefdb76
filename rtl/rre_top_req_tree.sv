module rre_top_req_tree
  import rre_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [HOSTS-1:0]                      lane_valid,
  input  logic [HOSTS-1:0]                      lane_op,
  input  logic [HOSTS-1:0]                      lane_last,
  input  logic [HOSTS-1:0][BEAT_BITS-1:0]       lane_data,
  input  logic [HOSTS-1:0][ADDR_BITS-1:0]       lane_addr,
  input  logic [HOSTS-1:0][ENTRY_BITS-1:0]      lane_entry,
  output logic                                  ch_valid,
  output logic                                  ch_op,
  output logic                                  ch_last,
  output logic [BEAT_BITS-1:0]                  ch_data,
  output logic [ADDR_BITS-1:0]                  ch_addr,
  output logic [HOST_BITS-1:0]                  ch_host,
  output logic [ENTRY_BITS-1:0]                 ch_entry
);

  // floorplan columns: {0,1} {2,3} {4,5} {6} {7}, with channel c's port above column c
  localparam int COLUMNS = 5;
  localparam int PAIRED_COLUMNS = 3;

  function automatic int column_of(input int host);
    return (host < 6) ? host / 2 : host - 3;
  endfunction

  function automatic int first_host(input int column);
    return (column < PAIRED_COLUMNS) ? 2 * column : column + 3;
  endfunction

  typedef struct packed {
    logic                  op;
    logic                  last;
    logic [ENTRY_BITS-1:0] entry;
    logic [ADDR_BITS-1:0]  addr;
    logic [BEAT_BITS-1:0]  data;
  } beat_t;

  localparam int BEAT_WIDTH = $bits(beat_t);

  // at most one beat of the channel is in each stage, so every stage selects by valid,
  // and the host field is rebuilt at the output from the valid bits of the earlier stages
  beat_t [HOSTS-1:0]          lane_beat;
  logic [COLUMNS-1:0]         column_valid_next;
  beat_t [COLUMNS-1:0]        column_beat_next;
  logic [COLUMNS-1:0]         column_valid;
  logic [PAIRED_COLUMNS-1:0]  column_odd;
  beat_t [COLUMNS-1:0]        column_beat;
  beat_t                      west_beat_next;
  beat_t                      east_beat_next;
  logic                       west_valid;
  logic                       east_valid;
  logic [COLUMNS-1:0]         side_column;
  logic                       side_odd;
  beat_t                      west_beat;
  beat_t                      east_beat;
  logic [HOST_BITS-1:0]       host_next;
  logic                       out_valid;
  logic [HOST_BITS-1:0]       out_host;
  beat_t                      out_beat;

  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      lane_beat[h].op = lane_op[h];
      lane_beat[h].last = lane_last[h];
      lane_beat[h].entry = lane_entry[h];
      lane_beat[h].addr = lane_addr[h];
      lane_beat[h].data = lane_data[h];
    end
  end

  // column stage
  always_comb begin
    column_valid_next = '0;
    column_beat_next = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      for (int h = 0; h < HOSTS; h++) begin
        if (column_of(h) == k) begin
          column_valid_next[k] |= lane_valid[h];
          column_beat_next[k] |= lane_beat[h] & {BEAT_WIDTH{lane_valid[h]}};
        end
      end
    end
  end

  // side stage, the port's own column going west
  always_comb begin
    west_beat_next = '0;
    east_beat_next = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      if (k <= CHANNEL) begin
        west_beat_next |= column_beat[k] & {BEAT_WIDTH{column_valid[k]}};
      end else begin
        east_beat_next |= column_beat[k] & {BEAT_WIDTH{column_valid[k]}};
      end
    end
  end

  assign west_valid = |side_column[CHANNEL:0];
  assign east_valid = |side_column[COLUMNS-1:CHANNEL+1];

  // host of the beat in the side stage
  always_comb begin
    host_next = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      host_next |= HOST_BITS'(first_host(k)) & {HOST_BITS{side_column[k]}};
    end
    host_next[0] = host_next[0] | side_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
      side_column <= '0;
      out_valid <= 1'b0;
    end else begin
      column_valid <= column_valid_next;
      side_column <= column_valid;
      out_valid <= west_valid || east_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRED_COLUMNS; k++) begin
      column_odd[k] <= lane_valid[2 * k + 1];
    end
    side_odd <= |(column_valid[PAIRED_COLUMNS-1:0] & column_odd);
    column_beat <= column_beat_next;
    west_beat <= west_beat_next;
    east_beat <= east_beat_next;
    out_host <= host_next;
    out_beat <= (west_beat & {BEAT_WIDTH{west_valid}}) | (east_beat & {BEAT_WIDTH{east_valid}});
  end

  assign ch_valid = out_valid;
  assign ch_op = out_beat.op;
  assign ch_last = out_beat.last;
  assign ch_data = out_beat.data;
  assign ch_addr = out_beat.addr;
  assign ch_host = out_host;
  assign ch_entry = out_beat.entry;

endmodule
