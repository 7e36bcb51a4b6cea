// Drives every chain from its scan_in and checks each scan_out against the traced length and inversion.
module shift_checker
  import chain_table::*;
#(
  parameter int BITS = 96  // bits that pass through every flop of a chain
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = MAX_LENGTH + BITS;

  // STIMULUS
  // Each chain starts with 00110011 for every transition, then takes its own pseudo-random bits.
  bit stimulus [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unsigned state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 8) begin
          stimulus[chain][cycle] = cycle[1];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stimulus[chain][cycle] = state[0];
        end
      end
      scan_in[chain] = stimulus[chain][0];
    end
  end

  // SHIFT AND COMPARE
  // Bit k is captured at the (k+1)-th rising edge and reaches scan_out after the (k+LENGTH)-th, so each
  // output is sampled at the falling edge, before the next bit is driven.
  int checked [CHAINS];
  int wrong [CHAINS];
  int edges = 0;

  always @(posedge clk) edges++;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int depth = edges - LENGTH[chain];
      if (LENGTH[chain] > 0 && depth >= 0 && depth < BITS) begin
        automatic logic expected = stimulus[SOURCE[chain]][depth] ^ INVERT[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 3) begin
            $display("chain %0d: bit %0d after %0d edges is %b, expected %b", chain, depth, edges,
                     scan_out[chain], expected);
          end
        end
      end
      if (edges < CYCLES) scan_in[chain] = stimulus[chain][edges];
    end
  end

  // VERDICT
  initial begin
    automatic int failed = 0;
    automatic int untraced = 0;
    wait (edges == CYCLES);
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0) begin
        untraced++;
        $display("chain %0d: not traced, not shifted", chain);
        continue;
      end
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits right", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", checked[chain] - wrong[chain], BITS);
      if (wrong[chain] != 0 || checked[chain] != BITS) failed++;
    end
    if (failed == 0 && untraced == 0) begin
      $display("PASS shift: %0d chains, %0d bits each through every flop, %0d edges", CHAINS, BITS, CYCLES);
    end else begin
      $display("FAIL shift: %0d chains wrong, %0d not traced, of %0d", failed, untraced, CHAINS);
    end
    $finish;
  end

endmodule
