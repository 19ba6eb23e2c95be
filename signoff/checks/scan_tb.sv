`timescale 1ns / 1ps

module scan_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam real HalfPeriod = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // functional inputs stay open, so any of them that reaches a chain shows as an unknown
  `SCAN_TOP dut (
    .clk       (clk),
`ifdef SCAN_APB_CLOCK
    .apb_pclk  (clk),
`endif
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HalfPeriod) clk = ~clk;

  int lengths [Chains];
  bit inverts [Chains];
  int longest = 0;
  int passed = 0;
  int failed = 0;

  initial begin
    int cycles;
    int seed;
    logic [Chains-1:0] pattern [$];
    int mismatches [Chains];
    int unknowns [Chains];
    int first_error [Chains];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < Chains; chain++) begin
      int invert;
      invert = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("FAIL: chain %0d has no length given", chain);
        $fatal(1);
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert));
      inverts[chain] = invert[0];
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + 256;

    // shift
    // Outputs are read and new bits applied 1 ns after each falling edge, clear of the lockup latches, which open
    // on that edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #1;
      for (int chain = 0; chain < Chains; chain++) begin
        int length;
        length = lengths[chain];
        if (cycle >= length && length > 0) begin
          logic expected;
          expected = pattern[cycle - length][chain] ^ inverts[chain];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
      pattern.push_back($urandom);
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < Chains; chain++) begin
      int bits;
      bits = cycles - lengths[chain];
      if (lengths[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("pass: chain %0d shifted %0d bits through %0d flops%s", chain, bits, lengths[chain],
                 inverts[chain] ? ", inverted" : "");
        passed++;
      end else begin
        $display("FAIL: chain %0d, %0d flops: %0d of %0d bits wrong and %0d unknown, the first in cycle %0d",
                 chain, lengths[chain], mismatches[chain], bits, unknowns[chain], first_error[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
