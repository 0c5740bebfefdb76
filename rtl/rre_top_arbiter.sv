module rre_top_arbiter
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [HOSTS-1:0]      pending,
  input  logic [HOSTS-1:0]      write,
  input  logic [HOSTS-1:0][3:0] weight,
  input  logic                  credit_return,
  output logic [HOSTS-1:0]      grant
);

  localparam int CREDIT_BITS = $clog2(CH_REQ_CREDITS + 1);

  logic                   credit_return_q;
  logic [CREDIT_BITS-1:0] credits;
  logic [HOSTS-1:0]       grant_q;
  logic [HOSTS-1:0]       grant_write_q;
  logic [HOSTS-1:0]       grant_old_q;
  logic [HOSTS-1:0]       grant_older_q;
  logic [1:0]             write_tail;
  logic                   hold_valid;
  logic [HOSTS-1:0]       hold_q;
  logic [HOSTS-1:0]       current;
  logic [HOSTS-1:0][3:0]  used;

  // the counter takes a grant off one cycle late, so a read granted in the previous cycle
  // is taken off here first
  logic read_in_flight;
  logic write_in_flight;
  logic read_fits;
  logic write_fits;
  logic [HOSTS-1:0] fits;

  assign read_in_flight = |(grant_q & ~grant_write_q);
  assign write_in_flight = |grant_write_q;
  assign read_fits = read_in_flight ? (credits >= CREDIT_BITS'(2)) : (credits >= CREDIT_BITS'(1));
  assign write_fits = read_in_flight ? (credits >= CREDIT_BITS'(5)) : (credits >= CREDIT_BITS'(4));
  assign fits = (write & {HOSTS{write_fits}}) | (~write & {HOSTS{read_fits}});

  // a write keeps the channel for three more cycles
  logic busy;

  assign busy = write_in_flight || (write_tail != 2'd0);

  // interleaved weighted round robin
  // a round gives each host up to its weight of grants, and the hosts take turns within it;
  // the masks depend on registers alone and settle while the pending levels cross the spine
  logic [HOSTS-1:0][HOSTS-1:0] ahead;
  logic [HOSTS-1:0]            eligible;
  logic [HOSTS-1:0]            quota_left;
  logic [HOSTS-1:0]            in_round;
  logic [HOSTS-1:0]            restaging;
  logic [HOSTS-1:0]            pick_in_round;
  logic [HOSTS-1:0]            pick_new_round;
  logic                        round_open;
  logic [HOSTS-1:0]            pick;
  logic                        decide;

  // ahead[i][j]: host j comes after the current host and before host i in the rotation,
  // which ends with the current host
  function automatic int distance(input int from, input int to);
    return (to - from + HOSTS - 1) % HOSTS + 1;
  endfunction

  always_comb begin
    for (int i = 0; i < HOSTS; i++) begin
      for (int j = 0; j < HOSTS; j++) begin
        ahead[i][j] = 1'b0;
        for (int p = 0; p < HOSTS; p++) begin
          if (distance(p, j) < distance(p, i)) begin
            ahead[i][j] |= current[p];
          end
        end
      end
    end
  end

  // a weight of 0 acts as 1
  for (genvar h = 0; h < HOSTS; h++) begin : gen_quota
    assign quota_left[h] = (used[h] == 4'd0) || (used[h] < weight[h]);
  end

  // the masked lanes were granted in the last two cycles and their pending level is stale
  assign eligible = pending & ~grant_q & ~grant_old_q;
  assign in_round = eligible & quota_left;

  // a lane shows its next packet three cycles after its grant, and keeps its host in the round until then
  assign restaging = (grant_q | grant_old_q | grant_older_q) & ~eligible & quota_left;

  for (genvar i = 0; i < HOSTS; i++) begin : gen_rotate
    assign pick_in_round[i] = in_round[i] && !(|(in_round & ahead[i]));
    assign pick_new_round[i] = eligible[i] && !(|(eligible & ahead[i]));
  end

  // when no eligible host has weight left, the cycle goes to another eligible host, and a new
  // round starts unless a host with weight left is restaging
  assign round_open = |in_round;
  assign pick = round_open ? pick_in_round : pick_new_round;
  assign decide = !hold_valid && !busy && |eligible;

  // grant now, or hold the winner until its beats fit
  logic [HOSTS-1:0] grant_next;
  logic             hold_next;

  always_comb begin
    if (hold_valid) begin
      grant_next = hold_q & pending & fits;
      hold_next = |(hold_q & pending & ~fits);
    end else if (busy) begin
      grant_next = '0;
      hold_next = 1'b0;
    end else begin
      grant_next = pick & fits;
      hold_next = |(pick & ~fits);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credits <= CREDIT_BITS'(CH_REQ_CREDITS);
      grant_q <= '0;
      grant_write_q <= '0;
      grant_old_q <= '0;
      grant_older_q <= '0;
      write_tail <= 2'd0;
      hold_valid <= 1'b0;
      // host 0 is first after reset
      current <= HOSTS'(1) << (HOSTS - 1);
      used <= '0;
    end else begin
      credit_return_q <= credit_return;
      grant_q <= grant_next;
      grant_write_q <= grant_next & write;
      grant_old_q <= grant_q;
      grant_older_q <= grant_old_q;
      hold_valid <= hold_next;

      // credits
      if (write_in_flight) begin
        credits <= credits - CREDIT_BITS'(BEATS_PER_LINE) + CREDIT_BITS'(credit_return_q);
      end else if (read_in_flight) begin
        credits <= credits - CREDIT_BITS'(1) + CREDIT_BITS'(credit_return_q);
      end else begin
        credits <= credits + CREDIT_BITS'(credit_return_q);
      end

      if (write_in_flight) begin
        write_tail <= 2'd2;
      end else if (write_tail != 2'd0) begin
        write_tail <= write_tail - 2'd1;
      end

      // weight count
      // the count follows the pick, and a held winner is granted later without a new pick
      if (decide) begin
        current <= pick;
        for (int h = 0; h < HOSTS; h++) begin
          if (round_open) begin
            if (pick[h]) begin
              used[h] <= used[h] + 4'd1;
            end
          end else if (!(|restaging)) begin
            used[h] <= pick[h] ? 4'd1 : 4'd0;
          end
        end
      end
    end
  end

  assign grant = grant_q;

endmodule
