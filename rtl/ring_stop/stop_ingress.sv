// =============================================================================
// stop_ingress.sv : two-packet agent buffer with parity check
// =============================================================================

module stop_ingress
  import ring_pkg::*;
(
  input  logic                         aclk,
  input  logic                         agent_reset,
  input  logic                         scan_mode,
  input  logic                         config_enable,

  input  logic                         agent_in_valid,
  output logic                         agent_in_ready,
  input  logic [STOP_ID_WIDTH-1:0]     agent_in_dest,
  input  logic [PACKET_DATA-1:0]       agent_in_data,
  input  logic [PACKET_PARITY-1:0]     agent_in_parity,

  output logic                         packet_valid,
  output logic [STOP_ID_WIDTH-1:0]     packet_dest,
  output logic [PACKET_DATA-1:0]       packet_data,
  output logic [PACKET_PARITY-1:0]     packet_parity,
  input  logic                         packet_taken,

  input  logic                         rclk,
  input  logic                         ring_reset,
  input  logic                         aclk_phase,
  input  logic                         agent_clock_running,
  output logic                         event_packet_in,
  output logic                         event_parity_error
);

  // ---------------------------------------------------------------------------
  // Handshake and occupancy
  // ---------------------------------------------------------------------------

  logic       ready_q;
  logic       accept;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;

  assign agent_in_ready = ready_q & ~agent_reset;
  assign accept         = agent_in_valid & agent_in_ready;
  assign count_next     = count + {1'b0, accept} - {1'b0, packet_taken};

  always_ff @(posedge aclk) begin
    if (agent_reset) begin
      ready_q       <= 1'b0;
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      ready_q       <= config_enable & (count_next != 2'd2);
      count         <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ packet_taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet entries
  // ---------------------------------------------------------------------------

  logic [PACKET_DATA-1:0]   stored_data   [2];
  logic [PACKET_PARITY-1:0] stored_parity [2];
  logic [STOP_ID_WIDTH-1:0] stored_dest   [2];

  // The entry at the write pointer is free whenever ready is high, so it loads
  // in every such cycle and agent_in_valid stays off the clock gate enable.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic                     entry_clock;
    logic [PACKET_DATA-1:0]   entry_data;
    logic [PACKET_PARITY-1:0] entry_parity;
    logic [STOP_ID_WIDTH-1:0] entry_dest;

    clock_gate u_gate (
      .clock       (aclk),
      .enable      (ready_q & (write_pointer == 1'(index))),
      .test_enable (scan_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data   <= agent_in_data;
      entry_parity <= agent_in_parity;
      entry_dest   <= agent_in_dest;
    end

    assign stored_data[index]   = entry_data;
    assign stored_parity[index] = entry_parity;
    assign stored_dest[index]   = entry_dest;
  end

  assign packet_valid  = (count != 2'd0);
  assign packet_data   = read_pointer ? stored_data[1] : stored_data[0];
  assign packet_parity = read_pointer ? stored_parity[1] : stored_parity[0];
  assign packet_dest   = read_pointer ? stored_dest[1] : stored_dest[0];

  // ---------------------------------------------------------------------------
  // Parity check
  // ---------------------------------------------------------------------------

  logic [PACKET_PARITY-1:0] byte_error;
  logic                     accepted;
  logic                     accepted_error;

  for (genvar index = 0; index < PACKET_PARITY; index++) begin : g_byte
    assign byte_error[index] = (^agent_in_data[8*index +: 8]) ^ agent_in_parity[index];
  end

  always_ff @(posedge aclk) begin
    if (agent_reset) begin
      accepted       <= 1'b0;
      accepted_error <= 1'b0;
    end else begin
      accepted       <= accept;
      accepted_error <= accept & (|byte_error);
    end
  end

  // ---------------------------------------------------------------------------
  // Events in ring cycles
  // ---------------------------------------------------------------------------

  // Each agent-cycle flag is sampled once, in the ring cycle that ends on the
  // agent edge.
  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      event_packet_in    <= 1'b0;
      event_parity_error <= 1'b0;
    end else begin
      event_packet_in    <= accepted & aclk_phase & agent_clock_running;
      event_parity_error <= accepted_error & aclk_phase & agent_clock_running;
    end
  end

  // Checks
  always @(posedge aclk) begin
    if (!agent_reset) begin
      assert (!(packet_taken && count == 2'd0));
      assert (!(accept && count == 2'd2));
    end
  end

endmodule
