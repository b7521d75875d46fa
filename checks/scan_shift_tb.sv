`timescale 1ns/1ps
module scan_shift_tb;
  `include "chains.svh"

  localparam int PATTERN_BITS = 64;
  localparam int WINDOW = 2 * PATTERN_BITS;
  localparam int CYCLES = LONGEST + WINDOW + 2;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  logic seen [CHAINS][CYCLES+1];

  scan_dut dut (.clock(clock), .scan_in(scan_in), .scan_out(scan_out));

  always #5 clock = ~clock;

  // the pattern, its complement, then zeros
  function automatic logic driven(int chain, int k);
    if (k >= 1 && k <= PATTERN_BITS)
      return pattern[chain][k-1];
    if (k > PATTERN_BITS && k <= WINDOW)
      return ~pattern[chain][k-PATTERN_BITS-1];
    return 1'b0;
  endfunction

  // mismatches when scan_out after edge k+delay-1 is compared with the bit driven before edge k
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int k = 1; k <= WINDOW; k++) begin
      int edge_index = k + delay - 1;
      if (edge_index < 1 || edge_index > CYCLES || seen[chain][edge_index] !== (driven(chain, k) ^ INVERT[chain]))
        count++;
    end
    return count;
  endfunction

  initial begin
    automatic int seed;
    automatic int failed = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      pattern[c] = {$urandom, $urandom};
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = driven(c, 1);

    for (int k = 1; k <= CYCLES; k++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        scan_in[c] = driven(c, k + 1);
      end
    end

    // the pattern must appear after exactly the chain's length, and one edge early or late must not match
    for (int c = 0; c < CHAINS; c++) begin
      automatic int exact = mismatches(c, LENGTH[c]);
      automatic int early = mismatches(c, LENGTH[c] - 1);
      automatic int late = mismatches(c, LENGTH[c] + 1);
      automatic int unknown = 0;
      for (int k = LENGTH[c]; k < LENGTH[c] + WINDOW; k++)
        if ($isunknown(seen[c][k]))
          unknown++;
      $display("chain %s length %0d inverting %0d pattern %016h bits %0d mismatches %0d unknown %0d early %0d late %0d",
               NAME[c], LENGTH[c], INVERT[c], pattern[c], WINDOW, exact, unknown, early, late);
      if (exact != 0 || early == 0 || late == 0)
        failed++;
    end
    if (failed)
      $display("SCAN FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
    else
      $display("SCAN PASS %s: %0d chains", LEVEL, CHAINS);
    $finish;
  end
endmodule
