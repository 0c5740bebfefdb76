`timescale 1ns / 1ps

module scan_shift_driver #(
  parameter int CHAINS = 6
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD = 5.0;

  // Each chain gets the same pattern a few cycles after its neighbour, so two chains of equal
  // length that were crossed show up as a shifted pattern.
  localparam int STAGGER = 3;

  // Walking one, 0011 repeated, walking zero and zeros, first bit at the top. A full chain of
  // 0011 follows, which toggles the flops that enable clock gates, so a gate that opens only by
  // its functional enable loses shift clocks.
  localparam int PATTERN_BITS = 96;
  localparam logic [PATTERN_BITS-1:0] PATTERN = {16'h8000, {8{4'b0011}}, 16'hffff, 16'h7fff, 16'h0000};

  int length [CHAINS];
  logic inverted [CHAINS];
  int longest;
  int shortest;
  int lead;
  int cycles;
  int errors [CHAINS];
  int arrival [CHAINS];
  logic flushed [CHAINS];
  int failed;

  // bit that chain k takes in at the rising edge of cycle i
  function automatic logic stream(int k, int i);
    int position;
    position = i - lead - STAGGER * k;
    if (position < 0) begin
      return 1'b0;
    end
    if (position >= PATTERN_BITS) begin
      return (position - PATTERN_BITS) % 4 >= 2;
    end
    return PATTERN[PATTERN_BITS - 1 - position];
  endfunction

  // chain lengths
  initial begin
    longest = 0;
    shortest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $error("no length given for chain %0d", k);
        $finish;
      end
      // every scan flop drives the next scan input from QN, so a chain of odd length inverts
      inverted[k] = length[k][0];
      if (length[k] > longest) begin
        longest = length[k];
      end
      if (shortest == 0 || length[k] < shortest) begin
        shortest = length[k];
      end
      errors[k] = 0;
      arrival[k] = -1;
    end
  end

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #1;

    // The chains are first filled with zeros, so every later output is known.
    lead = longest;
    cycles = lead + STAGGER * (CHAINS - 1) + PATTERN_BITS + 2 * longest;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = stream(k, cycle);
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;

      // after the rising edge of this cycle, chain k shows the bit it took in length - 1 cycles earlier
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        if (cycle < length[k] - 1) begin
          continue;
        end
        expected = stream(k, cycle - length[k] + 1) ^ inverted[k];
        // the first change after the zeros, whatever the polarity, shows the length
        if (cycle == lead + STAGGER * k - 1) begin
          flushed[k] = scan_out[k];
        end
        if (arrival[k] < 0 && cycle >= lead + STAGGER * k && scan_out[k] !== flushed[k]) begin
          arrival[k] = cycle - lead - STAGGER * k + 1;
        end
        if (scan_out[k] !== expected) begin
          if (errors[k] < 4) begin
            $display("chain %0d: cycle %0d, scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
          errors[k]++;
        end
      end
    end

    // results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %s, first change out %s, %0d mismatches", k, length[k],
               inverted[k] ? "inverted" : "true",
               arrival[k] < 0 ? "never" : $sformatf("after %0d clocks", arrival[k]), errors[k]);
      if (errors[k] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d cycles", CHAINS, shortest, longest, cycles);
    end
    $finish;
  end

endmodule
