// Scan shift driver and checker
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int MARGIN_BITS = 200
) (
  input logic clk,
  output logic [CHAINS-1:0] scan_in,
  input logic [CHAINS-1:0] scan_out
);

  `include "scan_chains.svh"

  int longest = 0;
  int errors [CHAINS];
  int first_known [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][];
  logic [31:0] random_state = 32'h2545_f491;

  function automatic bit next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  function automatic void fail(input int chain, input string text);
    errors[chain]++;
    if (errors[chain] <= 10) begin
      $display("scan: ERROR chain %0d %s", chain, text);
    end
  endfunction

  initial begin
    int total_errors;
    int failing;

    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      errors[chain] = 0;
      checked[chain] = 0;
      first_known[chain] = -1;
    end
    $display("scan: %0d shift edges, %0d bits past the longest chain", longest + MARGIN_BITS, MARGIN_BITS);

    // Draw each chain's pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + MARGIN_BITS];
      for (int i = 0; i < longest + MARGIN_BITS; i++) pattern[chain][i] = next_bit();
      scan_in[chain] = pattern[chain][0];
    end

    // Shift from an unknown start and watch each output
    // After n edges a chain of length L shows the bit driven before edge
    // n - L + 1, and nothing known before L edges, since every flop starts
    // unknown.
    for (int edges = 1; edges <= longest + MARGIN_BITS; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = CHAIN_LENGTH[chain];
        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
          first_known[chain] = edges;
        end
        if (edges < length) begin
          if (!$isunknown(scan_out[chain])) begin
            fail(chain, $sformatf("known after %0d edges, before its length %0d", edges, length));
          end
        end else begin
          expected = pattern[chain][edges - length] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            fail(chain, $sformatf("after %0d edges: scan_out %b, expected %b", edges, scan_out[chain], expected));
          end
        end
        if (edges < longest + MARGIN_BITS) scan_in[chain] = pattern[chain][edges];
      end
      if (edges % 1000 == 0) $display("scan: %0d shift edges", edges);
    end

    // Report each chain
    total_errors = 0;
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, first known after %0d edges, length %0d, %0d bits checked, %0d errors, %s",
               chain, first_known[chain], CHAIN_LENGTH[chain], checked[chain], errors[chain],
               errors[chain] == 0 && checked[chain] >= MARGIN_BITS ? "ok" : "FAIL");
      if (errors[chain] != 0 || checked[chain] < MARGIN_BITS) failing++;
      total_errors += errors[chain];
    end
    if (failing == 0) begin
      $display("scan: PASS, %0d chains, at least %0d bits through each", CHAINS, MARGIN_BITS);
    end else begin
      $error("scan shift mismatch");
      $display("scan: FAIL, %0d of %0d chains, %0d errors", failing, CHAINS, total_errors);
    end
    $finish;
  end

endmodule
