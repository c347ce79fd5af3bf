// =============================================================================
// power_sideband.sv : occupancy report and throttle on the power clock
// =============================================================================

module power_sideband #(
  parameter int SEGMENT_STOPS = 4
) (
  input  logic                     ring_clock,
  input  logic                     power_clock,
  input  logic                     power_reset,

  // Occupancy of the stops, on the ring clock
  input  logic [6:0]               buffer_used [SEGMENT_STOPS],
  input  logic [3:0]               queue_used [SEGMENT_STOPS],

  // Sideband ports
  output logic [8:0]               power_occupancy,
  input  logic [SEGMENT_STOPS-1:0] power_throttle,

  // Sampled throttle, one register per stop
  output logic [SEGMENT_STOPS-1:0] throttle
);

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic [8:0] occupancy_sum;
  logic [8:0] occupancy_ring;
  logic [8:0] occupancy;

  // The sum is registered on the ring clock first, so that the eight-input
  // adder is not on the one-ring-cycle path into the power clock.
  always_comb begin
    occupancy_sum = '0;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      occupancy_sum = occupancy_sum + 9'(buffer_used[stop]) + 9'(queue_used[stop]);
    end
  end

  always_ff @(posedge ring_clock) begin
    occupancy_ring <= occupancy_sum;
  end

  always_ff @(posedge power_clock) begin
    if (power_reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_ring;
    end
  end

  // The power clock stops during the ring reset, so the port is also gated.
  assign power_occupancy = power_reset ? 9'd0 : occupancy;

  // ---------------------------------------------------------------------------
  // Throttle
  // ---------------------------------------------------------------------------

  always_ff @(posedge power_clock) begin
    if (power_reset) begin
      throttle <= '0;
    end else begin
      throttle <= power_throttle;
    end
  end

endmodule
