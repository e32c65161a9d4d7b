// Scan shift stimulus and checker for every chain of one level.
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter string LEVEL = "mau_slice"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int REPORT_LIMIT = 8;

  // PATTERN
  // Zeros, then ones, each long enough to fill the longest chain, then a
  // random sequence twice its length. A chain holds alternate values under a
  // constant input, because every stage inverts.
  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > length)
        length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int LONGEST = longest();
  localparam int ZEROS_END = LONGEST;
  localparam int ONES_END = 2 * LONGEST;
  localparam int PATTERN_END = 4 * LONGEST + 100;
  localparam int CYCLES = PATTERN_END + LONGEST;

  logic pattern [CHAINS][PATTERN_END];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   early [CHAINS];
  int   errors;

  initial begin
    if (TRACED_CHAINS != CHAINS)
      $fatal(1, "%s: the traced netlist has %0d chains, the bench %0d", LEVEL, TRACED_CHAINS, CHAINS);
    void'($urandom(CHAINS));
    for (int cycle = 0; cycle < PATTERN_END; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[chain][cycle] = cycle < ZEROS_END ? 1'b0 : cycle < ONES_END ? 1'b1 : 1'($urandom);
  end

  function automatic logic expected(int chain, int cycle);
    int lag = cycle - CHAIN_LENGTH[chain];
    if (lag < 0 || lag >= PATTERN_END)
      return 1'bx;
    return pattern[chain][lag] ^ CHAIN_INVERTS[chain];
  endfunction

  // SHIFT
  // Outputs are read and inputs set at each falling edge. The flops start
  // unknown and the first rising edge takes an unknown input, so a chain of
  // length L shows its first known bit once exactly L bits are shifted in.
  initial begin
    scan_in = 'x;
    errors = 0;
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic want;
        want = expected(chain, cycle);
        if (cycle < CHAIN_LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain]) && early[chain]++ < REPORT_LIMIT)
            $error("%s chain %0d: known value %b at scan_out after %0d bits shifted in, fewer than the length %0d",
                   LEVEL, chain, scan_out[chain], cycle, CHAIN_LENGTH[chain]);
        end
        else if (!$isunknown(want)) begin
          compared[chain]++;
          if (scan_out[chain] !== want && mismatches[chain]++ < REPORT_LIMIT)
            $error("%s chain %0d: scan_out %b after %0d bits shifted in, expected %b from bit %0d",
                   LEVEL, chain, scan_out[chain], cycle, want, cycle - CHAIN_LENGTH[chain]);
        end
        scan_in[chain] = cycle < PATTERN_END ? pattern[chain][cycle] : 1'b0;
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s chain %0d: length %0d, %s, %0d bits compared, %0d mismatches, %0d known before the length",
               LEVEL, chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
               compared[chain], mismatches[chain], early[chain]);
      errors += mismatches[chain] + early[chain];
      if (compared[chain] != PATTERN_END)
        errors++;
    end
    if (errors != 0)
      $fatal(1, "SCAN SHIFT FAIL %s: %0d errors over %0d chains", LEVEL, errors, CHAINS);
    $display("SCAN SHIFT PASS %s: %0d chains, %0d shift cycles", LEVEL, CHAINS, CYCLES);
    $finish;
  end

endmodule
