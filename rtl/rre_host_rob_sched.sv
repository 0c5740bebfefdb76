module rre_host_rob_sched
  import rre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 fatal,
  input  logic [LANES-1:0]                     lane_valid,
  input  logic [LANES-1:0][BEATS_PER_LINE-1:0] lane_bank,
  input  logic [LANES-1:0]                     lane_head,
  input  logic [LANES-1:0]                     express_valid,
  input  logic [LANES-1:0][BEATS_PER_LINE-1:0] express_bank,
  output logic [LANES-1:0]                     lane_pop,
  output logic [BEATS_PER_LINE-1:0][LANES-1:0] bank_grant,
  output logic [BEATS_PER_LINE-1:0]            express_grant
);

  localparam int BANKS = BEATS_PER_LINE;

  // lowest set bit
  function automatic logic [LANES-1:0] first(input logic [LANES-1:0] request);
    for (int l = 0; l < LANES; l++) begin
      first[l] = request[l] && (request & ((LANES'(1) << l) - 1'b1)) == '0;
    end
  endfunction

  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] turn;
  logic [BANKS-1:0][LANES-1:0] turn_grant;
  logic [LANES-1:0]            granted;

  // every beat goes to the bank of its index, a write completion's to bank 0
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      express_grant[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        express_grant[b] = express_grant[b] || (express_valid[l] && express_bank[l][b]);
        request[b][l] = lane_valid[l] && lane_bank[l][b];
      end
    end
  end

  // a lane wins the round robin when no lane from the turn up to it asks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        turn_grant[b][l] = 1'b0;
        for (int distance = 0; distance < LANES; distance++) begin
          logic skipped;
          skipped = 1'b0;
          for (int k = 1; k <= distance; k++) begin
            skipped = skipped || request[b][(l + LANES - k) % LANES];
          end
          turn_grant[b][l] = turn_grant[b][l] || (turn[b][(l + LANES - distance) % LANES] && !skipped);
        end
        turn_grant[b][l] = turn_grant[b][l] && request[b][l];
      end
    end
  end

  // bank priority goes to an express beat, then to the reorder head's beat, then round robin
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] head_request;
      head_request = request[b] & lane_head;
      if (express_grant[b]) begin
        bank_grant[b] = '0;
      end else if (|head_request) begin
        bank_grant[b] = first(head_request);
      end else begin
        bank_grant[b] = turn_grant[b];
      end
    end
  end

  // while fatal every queued beat is dropped, and the banks are not written
  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | bank_grant[b];
    end
    lane_pop = lane_valid & (granted | {LANES{fatal}});
  end

  // the turn moves past the lane served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= {BANKS{LANES'(1)}};
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (|bank_grant[b]) begin
          turn[b] <= {bank_grant[b][LANES-2:0], bank_grant[b][LANES-1]};
        end
      end
    end
  end

endmodule
