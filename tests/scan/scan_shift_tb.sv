// Scan shift of a gate-level netlist, checked chain by chain against the traced length and inversion.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam int CHECKED = 256;
  localparam int CYCLES = MAX_LENGTH + CHECKED;

  // SHIFT CLOCK
  // Every clock of the design runs from this one at 10 ns. Inputs change 2 ns after the
  // falling edge and outputs are sampled 3 ns after the rising edge, so that no stimulus
  // or sample shares a time step with a clock edge in a zero-delay netlist.
  logic shift_clock = 1'b0;
  always #5 shift_clock = ~shift_clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT

  // STIMULUS AND CHECK
  // Each chain has its own LFSR seed, so that two chains crossed over are told apart.
  logic        sent [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          checked [CHAINS];
  int          first_known [CHAINS];
  int          failed_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hace1_0001 + 32'h9e37_79b9 * chain;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
      first_known[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end

      #6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle + 1;
        if (cycle >= LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SCAN chain %0d: cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      #2;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      string known;
      known = first_known[chain] < 0 ? "never" : $sformatf("after %0d shifts", first_known[chain]);
      $display("SCAN chain %0d: length %0d, inversion %0d, %0d bits checked, %0d mismatches, %0d unknown, output known %s",
               chain, LENGTH[chain], INVERT[chain], checked[chain], mismatches[chain], unknown[chain], known);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] < CHECKED)
        failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
