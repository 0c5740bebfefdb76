module rre_host_wbuf
  import rre_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // beats from the decoder
  input  logic                           write_valid,
  input  logic [HDR_BITS-1:0]            write_line,
  input  logic [1:0]                     write_beat,
  input  logic [BEAT_BITS-1:0]           write_data,

  // line fetches of the lanes, two beats a read
  input  logic [LANES-1:0]               read_request,
  input  logic [LANES-1:0][HDR_BITS-1:0] read_line,
  input  logic [LANES-1:0]               read_pair,
  input  logic [LANES-1:0]               read_urgent,
  output logic [LANES-1:0]               read_grant,
  output logic [2*BEAT_BITS-1:0]         read_data
);

  localparam int BANKS = 2;
  localparam int HALF_BITS = BEAT_BITS / 2;

  // A line that the host is still writing is on the request path, so its reads go first, and a
  // second pair goes before any first pair, which lets a lane offer a write once its first pair
  // is read. Within a class the lane granted least recently goes first, with one bit per pair of
  // lanes i < j, set while lane i goes first.
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic [LANES-1:0] urgent_second;
  logic [LANES-1:0] any_second;
  logic [LANES-1:0] urgent_first;
  logic [LANES-1:0] contender;

  assign urgent_second = read_request & read_pair & read_urgent;
  assign any_second = read_request & read_pair;
  assign urgent_first = read_request & read_urgent;
  assign contender = urgent_second != '0 ? urgent_second
                   : any_second != '0 ? any_second
                   : urgent_first != '0 ? urgent_first
                   : read_request;

  function automatic int pair(input int i, input int j);
    pair = i * LANES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] ahead;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_grant[l] = contender[l];
      for (int j = 0; j < LANES; j++) begin
        if (j < l && ahead[pair(j, l)] && contender[j]) begin
          read_grant[l] = 1'b0;
        end
        if (j > l && !ahead[pair(l, j)] && contender[j]) begin
          read_grant[l] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        if (!rst_n) begin
          ahead[pair(i, j)] <= 1'b1;
        end else if (read_grant[i]) begin
          ahead[pair(i, j)] <= 1'b0;
        end else if (read_grant[j]) begin
          ahead[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // bank is beat bit 0 and row is {line, beat bit 1}, so one read gives beats 0 and 1 or 2 and 3
  logic [5:0] read_row;

  always_comb begin
    read_row = '0;
    for (int l = 0; l < LANES; l++) begin
      read_row = read_row | ({6{read_grant[l]}} & {read_line[l], read_pair[l]});
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      rre_rf_64x64 u_rf (
        .clk          (clk),
        .write_enable (write_valid && write_beat[0] == 1'(b)),
        .write_addr   ({write_line, write_beat[1]}),
        .write_data   (write_data[h*HALF_BITS +: HALF_BITS]),
        .read_enable  (read_request != '0),
        .read_addr    (read_row),
        .read_data    (read_data[b*BEAT_BITS + h*HALF_BITS +: HALF_BITS])
      );
    end
  end

endmodule
