// =============================================================================
// reset_sync.sv : reset synchronizer with a stretched release
// =============================================================================

module reset_sync #(
  parameter int STAGES  = 2,
  parameter int STRETCH = 1
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic request_n,
  input  logic scan_mode,
  output logic reset_out
);

  logic clear_n;
  logic [STAGES-1:0] stage;

  // Scan mode holds the clear off and the output released, so that shift
  // never resets the logic behind the synchronizer.
  assign clear_n = reset_in_n | scan_mode;

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], request_n};
    end
  end

  // A request that reaches the last stage at all holds the reset for STRETCH
  // edges, however short it was.
  assign reset_out = ~(&stage[STAGES-1 -: STRETCH]) & ~scan_mode;

endmodule
