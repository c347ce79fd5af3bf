// =============================================================================
// reset_sync.sv : asynchronous-assert, synchronous-release reset
// =============================================================================

module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out
);

  logic clear_n;
  logic [1:0] stage;

  // Scan mode holds the clear off and the output released, so that shift
  // never resets the logic behind the synchronizer.
  assign clear_n = reset_in_n | scan_mode;

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset_out = ~stage[1] & ~scan_mode;

endmodule
