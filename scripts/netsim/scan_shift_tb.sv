module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 128;

  int longest;
  int cycles;
  int failures;

  bit   pattern [CHAINS][];
  logic observed [CHAINS][];

  // Length at which the observed stream repeats the pattern, or -1 when it never does.
  function automatic int measured_length(input int chain);
    for (int delay = 0; delay + PATTERN_BITS <= cycles; delay++) begin
      bit same = 1;
      for (int index = 0; index < PATTERN_BITS && same; index++)
        same = observed[chain][index + delay] === logic'(pattern[chain][index]);
      if (same)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [CHAINS-1:0] scan_in_bits;
    logic [CHAINS-1:0] scan_out_bits;

    longest = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    cycles = longest + PATTERN_BITS + 1;

    void'($urandom(SEED));
    foreach (pattern[chain]) begin
      pattern[chain] = new[PATTERN_BITS];
      observed[chain] = new[cycles];
      for (int index = 0; index < PATTERN_BITS; index++)
        pattern[chain][index] = $urandom_range(1, 0);
    end

    // test mode, shift enabled, resets inactive
    #1 hold_inputs();
    #(HALF_PERIOD_NS);

    // SHIFT
    // Each cycle samples the scan outputs and drives the next scan inputs in the middle of the low
    // phase, away from both edges, because a lockup latch at a chain's end opens on the falling
    // edge. Bit n of a chain of length L then appears at cycle n + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD_NS / 2);
      scan_out_bits = sample_scan_out();
      foreach (observed[chain])
        observed[chain][cycle] = scan_out_bits[chain];
      foreach (scan_in_bits[chain])
        scan_in_bits[chain] = (cycle < PATTERN_BITS) ? logic'(pattern[chain][cycle]) : 1'b0;
      drive_scan_in(scan_in_bits);
      #(HALF_PERIOD_NS / 2) shift_clock = 1'b1;
      #(HALF_PERIOD_NS) shift_clock = 1'b0;
    end

    // COMPARISON
    foreach (LENGTH[chain]) begin
      int mismatches;
      int unknown;
      int first_mismatch;
      mismatches = 0;
      unknown = 0;
      first_mismatch = -1;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        logic seen;
        seen = observed[chain][index + LENGTH[chain]];
        if ($isunknown(seen))
          unknown++;
        if (seen !== logic'(pattern[chain][index])) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = index;
        end
      end
      if (mismatches == 0) begin
        $display("CHAIN %s %s -> %s length %0d: %0d bits shifted through", NAME[chain], SCAN_IN[chain],
                 SCAN_OUT[chain], LENGTH[chain], PATTERN_BITS);
      end else begin
        $display("CHAIN %s %s -> %s length %0d: FAIL, %0d of %0d bits differ (%0d unknown, first at bit %0d), pattern seen after %0d cycles",
                 NAME[chain], SCAN_IN[chain], SCAN_OUT[chain], LENGTH[chain], mismatches, PATTERN_BITS, unknown,
                 first_mismatch, measured_length(chain));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("CHECK PASS scan_shift: %0d chains, longest %0d", CHAINS, longest);
    end else begin
      $display("CHECK FAIL scan_shift: %0d of %0d chains", failures, CHAINS);
      $error("scan chains fail");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0 * HALF_PERIOD_NS * (LONGEST + PATTERN_BITS + 100) + 1000.0);
    $display("CHECK FAIL scan_shift: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
