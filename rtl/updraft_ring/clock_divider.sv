// =============================================================================
// clock_divider.sv : ring clock phase and agent and power clock gates
// =============================================================================

module clock_divider #(
  parameter int SEGMENT_STOPS = 4
) (
  input  logic                     ring_clock,
  input  logic                     ring_reset,
  input  logic                     scan_mode,
  output logic                     agent_clock,
  output logic                     power_clock,
  output logic [1:0]               phase,
  output logic [SEGMENT_STOPS-1:0] aclk_phase
);

  // ---------------------------------------------------------------------------
  // Phase register
  // ---------------------------------------------------------------------------

  logic [1:0] phase_next;

  assign phase_next = ring_reset ? 2'd0 : phase + 2'd1;

  always_ff @(posedge ring_clock) begin
    phase <= phase_next;
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic agent_enable;
  logic power_enable;

  // The gate latches its enable while the clock is low, so a pulse passes at
  // the edge that ends a ring cycle with the enable high. The reset masks the
  // enables at once, because the phase register clears only at the next edge.
  assign agent_enable = phase[0] & ~ring_reset;
  assign power_enable = (phase == 2'd1) & ~ring_reset;

  clock_gate u_agent_gate (
    .clock       (ring_clock),
    .enable      (agent_enable),
    .test_enable (scan_mode),
    .gated_clock (agent_clock)
  );

  clock_gate u_power_gate (
    .clock       (ring_clock),
    .enable      (power_enable),
    .test_enable (scan_mode),
    .gated_clock (power_clock)
  );

  // ---------------------------------------------------------------------------
  // Agent edge flag, one register per stop
  // ---------------------------------------------------------------------------

  // Each copy toggles like phase[0], so it is high in the ring cycles that end
  // with an agent clock edge. A copy holds its own feedback so that synthesis
  // keeps one register per stop instead of merging them.
  for (genvar stop = 0; stop < SEGMENT_STOPS; stop++) begin : g_stop
    logic flag;

    always_ff @(posedge ring_clock) begin
      if (ring_reset) begin
        flag <= 1'b0;
      end else begin
        flag <= ~flag;
      end
    end

    assign aclk_phase[stop] = flag;
  end

endmodule
