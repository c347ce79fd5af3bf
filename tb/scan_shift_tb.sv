// =============================================================================
// scan_shift_tb.sv : flush test of every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SEGMENT
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif

  localparam real PERIOD = 10.0;

  logic              scan_clk  = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  // Functional inputs other than clocks and resets are left open. In a
  // four-state simulator they read X, so a chain that takes a functional path
  // shows X at its output.
`ifdef SEGMENT
  updraft_ring dut (
    .rclk        (1'b0),
    .rst_ring_n  (1'b1),
    .rst_agent_n (1'b1),
    .rst_power_n (1'b1),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  // In shift mode the top drives both partition clocks from scan_clk.
  ring_stop dut (
    .rclk        (scan_clk),
    .aclk        (scan_clk),
    .ring_reset  (1'b0),
    .agent_reset (1'b0),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // Each chain gets its own stream of twice the longest chain. The first half
  // is a walking one whose gap grows by one bit each time, starting at the
  // chain number, so that no two chains or alignments look alike. The second
  // half alternates. Side 0 generates the stream for scan_in, and side 1
  // generates it again for the check at scan_out.
  int    length   [CHAINS];
  string domain   [CHAINS];
  int    next_one [2][CHAINS];
  int    gap      [2][CHAINS];
  int    longest;

  function automatic logic stream_bit(int side, int chain, int position);
    if (position >= longest) begin
      return logic'((position + chain) % 2);
    end
    if (position != next_one[side][chain]) begin
      return 1'b0;
    end
    gap[side][chain] += 1;
    next_one[side][chain] += gap[side][chain];
    return 1'b1;
  endfunction

  // ===========================================================================
  // Shift and check
  // ===========================================================================

  int   errors         [CHAINS];
  int   unknown        [CHAINS];
  int   first_error    [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen     [CHAINS];
  int   failed;

  initial begin
    int    stream;
    int    position;
    int    chain_length;
    string chain_domain;
    logic  expected;

    // Chain lengths and domains from the stitching report
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length) || chain_length < 1) begin
        $display("FAIL chain %0d has no length", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      chain_domain = "";
      void'($value$plusargs($sformatf("domain%0d=%%s", chain), chain_domain));
      length[chain] = chain_length;
      domain[chain] = chain_domain;
      longest = (chain_length > longest) ? chain_length : longest;
      for (int side = 0; side < 2; side++) begin
        next_one[side][chain] = chain;
        gap[side][chain] = 1;
      end
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    stream = 2 * longest;

    // Each scan_out is sampled before every rising edge. The bit that entered
    // a chain of N stages at edge k is then seen before edge k + N, inverted
    // when N is odd because every stage drives QN.
    for (int cycle = 0; cycle < stream + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (position >= 0 && position < stream) begin
          expected = stream_bit(1, chain, position) ^ logic'(length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            errors[chain] += 1;
            if ($isunknown(scan_out[chain])) begin
              unknown[chain] += 1;
            end
            if (first_error[chain] < 0) begin
              first_error[chain] = position;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
          end
        end
        scan_in[chain] = (cycle < stream) ? stream_bit(0, chain, cycle) : 1'b0;
      end
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    // Results by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %2d length %5d %s", chain, length[chain], domain[chain]);
      end else begin
        failed += 1;
        $display("FAIL chain %2d length %5d %s: %0d of %0d bits wrong, %0d unknown, first at bit %0d (expected %b, seen %b)",
                 chain, length[chain], domain[chain], errors[chain], stream, unknown[chain],
                 first_error[chain], first_expected[chain], first_seen[chain]);
      end
    end

    // Outputs outside shift
    scan_mode = 1'b0;
    scan_en = 1'b0;
    #(PERIOD);
    if (scan_out !== '0) begin
      failed += 1;
      $display("FAIL scan_out is %b with scan_mode low", scan_out);
    end else begin
      $display("PASS scan_out is 0 with scan_mode low");
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
