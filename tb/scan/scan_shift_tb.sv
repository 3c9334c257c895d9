// ============================================================================
// scan_shift_tb.sv : random patterns shifted through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, LENGTHS and the level's define come from the chain list
  `include "chains.svh"

  localparam int    EXTRA  = 256;
  localparam real   PERIOD = 10.0;

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b1;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Level under test
  // --------------------------------------------------------------------------
  // Functional inputs are left open, so they stay unknown through the shift.
  // Both clock pins take the shift clock.
`ifdef TOP_LEVEL
  lorgues_l1d dut (
    .clk       (clk),
    .hclk      (clk),
    .rst_n     (rst_n),
    .hresetn   (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  l1d_partition dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  int longest;
  int shifts;
  bit pattern [CHAINS][];
  int first_known [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTHS[chain] > longest ? LENGTHS[chain] : longest;
    end
    shifts = longest + EXTRA;

    // Random bits, seeded per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seed;
      seed = 1 + chain;
      pattern[chain] = new[shifts];
      void'($urandom(seed));
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        pattern[chain][bit_index] = $urandom() & 1;
      end
      first_known[chain] = -1;
      wrong[chain]       = 0;
      unknown[chain]     = 0;
      compared[chain]    = 0;
    end

    // Inputs change on the falling edge, outputs are read before the next
    // rising one. After edge e a chain of L flops shows the bit that entered
    // at edge e - L + 1, inverted once per flop.
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        out = scan_out[chain];
        if (out !== 1'b0 && out !== 1'b1) begin
          if (edge_count >= LENGTHS[chain]) begin
            unknown[chain]++;
          end
        end
        else begin
          if (first_known[chain] < 0) begin
            first_known[chain] = edge_count;
          end
          if (edge_count >= LENGTHS[chain]) begin
            compared[chain]++;
            if (out !== (pattern[chain][edge_count - LENGTHS[chain]] ^ (LENGTHS[chain] % 2))) begin
              wrong[chain]++;
            end
          end
        end
      end
    end

    // Results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok;
      ok = first_known[chain] == LENGTHS[chain] && wrong[chain] == 0 && unknown[chain] == 0;
      $display("CHAIN %0d %s length %0d %s, first known after %0d shifts, %0d of %0d bits wrong, %0d unknown",
               chain, ok ? "PASS" : "FAIL", LENGTHS[chain], LENGTHS[chain] % 2 ? "inverting" : "not inverting",
               first_known[chain], wrong[chain], compared[chain] + unknown[chain], unknown[chain]);
      if (!ok) begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("%0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN FAIL");
    end
    else begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, shifts);
    end
    $finish;
  end

endmodule
