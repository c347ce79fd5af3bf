// =============================================================================
// updraft_ring.sv : four-stop ring segment with its buffers and registers
// =============================================================================

module updraft_ring
  import ring_pkg::*;
(
  // Clocks and resets
  input  logic                  rclk,
  input  logic                  rst_ring_n,
  input  logic                  rst_agent_n,
  input  logic                  rst_power_n,
  output logic [1:0]            clock_phase,

  // Ring links
  input  logic                  ring_east_in_valid,
  input  logic [FLIT_WIDTH-1:0] ring_east_in_flit,
  output logic                  ring_west_out_valid,
  output logic [FLIT_WIDTH-1:0] ring_west_out_flit,
  output logic                  ring_east_out_valid,
  output logic [FLIT_WIDTH-1:0] ring_east_out_flit,
  input  logic                  ring_west_in_valid,
  input  logic [FLIT_WIDTH-1:0] ring_west_in_flit,

  // Agent port of stop 0
  input  logic                  agent0_in_valid,
  output logic                  agent0_in_ready,
  input  logic [3:0]            agent0_in_dest,
  input  logic [511:0]          agent0_in_data,
  input  logic [63:0]           agent0_in_parity,
  output logic                  agent0_out_valid,
  input  logic                  agent0_out_ready,
  output logic [3:0]            agent0_out_source,
  output logic [511:0]          agent0_out_data,
  output logic [63:0]           agent0_out_parity,

  // Agent port of stop 1
  input  logic                  agent1_in_valid,
  output logic                  agent1_in_ready,
  input  logic [3:0]            agent1_in_dest,
  input  logic [511:0]          agent1_in_data,
  input  logic [63:0]           agent1_in_parity,
  output logic                  agent1_out_valid,
  input  logic                  agent1_out_ready,
  output logic [3:0]            agent1_out_source,
  output logic [511:0]          agent1_out_data,
  output logic [63:0]           agent1_out_parity,

  // Agent port of stop 2
  input  logic                  agent2_in_valid,
  output logic                  agent2_in_ready,
  input  logic [3:0]            agent2_in_dest,
  input  logic [511:0]          agent2_in_data,
  input  logic [63:0]           agent2_in_parity,
  output logic                  agent2_out_valid,
  input  logic                  agent2_out_ready,
  output logic [3:0]            agent2_out_source,
  output logic [511:0]          agent2_out_data,
  output logic [63:0]           agent2_out_parity,

  // Agent port of stop 3
  input  logic                  agent3_in_valid,
  output logic                  agent3_in_ready,
  input  logic [3:0]            agent3_in_dest,
  input  logic [511:0]          agent3_in_data,
  input  logic [63:0]           agent3_in_parity,
  output logic                  agent3_out_valid,
  input  logic                  agent3_out_ready,
  output logic [3:0]            agent3_out_source,
  output logic [511:0]          agent3_out_data,
  output logic [63:0]           agent3_out_parity,

  // AXI4-Lite
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  // Power sideband
  output logic [8:0]            power_occupancy,
  input  logic [3:0]            power_throttle,

  // Scan
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  // The top's own chain inputs are used once the chains are stitched.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]           scan_out
);

  localparam int SEGMENT_STOPS = 4;

  // Release credits must equal the depth of the partition's egress FIFO.
  localparam int EGRESS_DEPTH  = 4;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic ring_clock;
  logic agent_clock;
  logic power_clock;
  logic divider_reset;
  logic ring_reset;
  logic [SEGMENT_STOPS-1:0] aclk_phase;

  clock_mux u_clock_mux (
    .clock_functional (rclk),
    .clock_scan       (scan_clk),
    .select           (scan_mode),
    .clock            (ring_clock)
  );

  clock_divider #(
    .SEGMENT_STOPS (SEGMENT_STOPS)
  ) u_clock_divider (
    .ring_clock  (ring_clock),
    .ring_reset  (divider_reset),
    .scan_mode   (scan_mode),
    .agent_clock (agent_clock),
    .power_clock (power_clock),
    .phase       (clock_phase),
    .aclk_phase  (aclk_phase)
  );

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic configuration_reset;
  logic agent_reset;
  logic power_reset;

  // rst_ring_n clears every stage at once. Its release is a timed input, taken
  // by the divider's synchronizer on one known rclk edge.
  reset_sync u_divider_reset_sync (
    .clock      (ring_clock),
    .reset_in_n (rst_ring_n),
    .request_n  (1'b1),
    .scan_mode  (scan_mode),
    .reset_out  (divider_reset)
  );

  // The rest of the rclk logic leaves reset six edges after the divider, once
  // aclk and pclk have cleared registers that held a value while they were
  // stopped, such as a release credit.
  reset_sync #(
    .STAGES (6)
  ) u_ring_reset_delay (
    .clock      (ring_clock),
    .reset_in_n (rst_ring_n),
    .request_n  (~divider_reset),
    .scan_mode  (scan_mode),
    .reset_out  (ring_reset)
  );

  // The agent reset never reaches the AXI4-Lite slave and the registers, so
  // that a write in flight still gets its response.
  reset_sync u_configuration_reset_sync (
    .clock      (agent_clock),
    .reset_in_n (rst_ring_n),
    .request_n  (1'b1),
    .scan_mode  (scan_mode),
    .reset_out  (configuration_reset)
  );

  // rst_agent_n and rst_power_n are taken as data, so that their resets change
  // only on their own clock's edges. Each holds for at least three edges, which
  // covers a release already on its way to the egress FIFO.
  reset_sync #(
    .STAGES  (4),
    .STRETCH (3)
  ) u_agent_reset_sync (
    .clock      (agent_clock),
    .reset_in_n (rst_ring_n),
    .request_n  (rst_agent_n),
    .scan_mode  (scan_mode),
    .reset_out  (agent_reset)
  );

  reset_sync #(
    .STAGES  (4),
    .STRETCH (3)
  ) u_power_reset_sync (
    .clock      (power_clock),
    .reset_in_n (rst_ring_n),
    .request_n  (rst_power_n),
    .scan_mode  (scan_mode),
    .reset_out  (power_reset)
  );

  // ===========================================================================
  // Stop boundary signals
  // ===========================================================================

  // Scan outputs of the stops' chains, eight a stop
  logic [8*SEGMENT_STOPS-1:0] stop_scan_out;

  // Ring links (east_link[N] enters stop N, west_link[N] leaves stop N)
  logic                  east_link_valid [SEGMENT_STOPS+1];
  logic [FLIT_WIDTH-1:0] east_link_flit [SEGMENT_STOPS+1];
  logic                  west_link_valid [SEGMENT_STOPS+1];
  logic [FLIT_WIDTH-1:0] west_link_flit [SEGMENT_STOPS+1];

  assign east_link_valid[0] = ring_east_in_valid;
  assign east_link_flit[0] = ring_east_in_flit;
  assign ring_east_out_valid = east_link_valid[SEGMENT_STOPS];
  // The zero field is tied here, since the stops' copies of it are constants
  // with no timing arcs in their views.
  assign ring_east_out_flit = {{(FLIT_WIDTH-ZERO_LSB){1'b0}}, east_link_flit[SEGMENT_STOPS][ZERO_LSB-1:0]};
  assign west_link_valid[SEGMENT_STOPS] = ring_west_in_valid;
  assign west_link_flit[SEGMENT_STOPS] = ring_west_in_flit;
  assign ring_west_out_valid = west_link_valid[0];
  assign ring_west_out_flit = {{(FLIT_WIDTH-ZERO_LSB){1'b0}}, west_link_flit[0][ZERO_LSB-1:0]};

  // Partition outputs
  logic                     eject_valid [SEGMENT_STOPS];
  logic [FLIT_WIDTH-1:0]    eject_flit [SEGMENT_STOPS];
  // The top classifies every written flit again from its own expected
  // numbers, so the partition's in-order flag is left unread.
  // verilator lint_off UNUSEDSIGNAL
  logic                     eject_in_order [SEGMENT_STOPS];
  // verilator lint_on UNUSEDSIGNAL
  logic                     eject_reserved [SEGMENT_STOPS];
  logic                     eject_take [SEGMENT_STOPS];
  logic                     eject_take_reserved [SEGMENT_STOPS];
  logic                     resv_claim_valid [SEGMENT_STOPS];
  logic [STOP_ID_WIDTH-1:0] resv_claim_source [SEGMENT_STOPS];
  logic [SEQ_WIDTH-1:0]     resv_claim_seq [SEGMENT_STOPS];
  logic                     resv_claim_half [SEGMENT_STOPS];
  logic                     release_credit [SEGMENT_STOPS];
  logic [SEGMENT_STOPS-1:0] event_packet_in;
  logic [SEGMENT_STOPS-1:0] event_packet_out;
  logic [SEGMENT_STOPS-1:0] event_parity_error;
  logic [1:0]               event_deflect [SEGMENT_STOPS];
  logic [SEGMENT_STOPS-1:0] event_tag;
  logic [3:0]               occupancy_queue [SEGMENT_STOPS];

  // Partition inputs, each from a register of its own stop
  logic                         credit_inorder [SEGMENT_STOPS];
  logic                         credit_any [SEGMENT_STOPS];
  logic                         credit_resv_valid [SEGMENT_STOPS];
  logic [STOP_ID_WIDTH-1:0]     credit_resv_source [SEGMENT_STOPS];
  logic [SEQ_WIDTH-1:0]         credit_resv_seq [SEGMENT_STOPS];
  logic                         credit_resv_half [SEGMENT_STOPS];
  logic                         credit_resv_ready [SEGMENT_STOPS];
  logic [STOPS*SEQ_WIDTH-1:0]   reorder_expected [SEGMENT_STOPS];
  logic                         release_valid [SEGMENT_STOPS];
  logic [FLIT_WIDTH-1:0]        release_flit [SEGMENT_STOPS];
  logic [SEGMENT_STOPS-1:0]     config_enable;
  logic [STOP_ID_WIDTH-1:0]     config_stop_id [SEGMENT_STOPS];
  logic [LAP_WIDTH-1:0]         config_lap_limit [SEGMENT_STOPS];
  logic [7:0]                   config_tag_wait [SEGMENT_STOPS];
  logic [SEGMENT_STOPS-1:0]     config_throttle;

  // Top status
  logic [6:0]               admit_floor;
  logic [6:0]               credit_limit;
  logic [6:0]               buffer_used [SEGMENT_STOPS];
  logic [SEGMENT_STOPS-1:0] event_reservation;

  // ===========================================================================
  // Stop 0
  // ===========================================================================

  ring_stop u_stop0 (
    .rclk                (ring_clock),
    .aclk                (agent_clock),
    .ring_reset          (ring_reset),
    .agent_reset         (agent_reset),
    .aclk_phase          (aclk_phase[0]),

    .ring_east_in_valid  (east_link_valid[0]),
    .ring_east_in_flit   (east_link_flit[0]),
    .ring_east_out_valid (east_link_valid[1]),
    .ring_east_out_flit  (east_link_flit[1]),
    .ring_west_in_valid  (west_link_valid[1]),
    .ring_west_in_flit   (west_link_flit[1]),
    .ring_west_out_valid (west_link_valid[0]),
    .ring_west_out_flit  (west_link_flit[0]),

    .agent_in_valid      (agent0_in_valid),
    .agent_in_ready      (agent0_in_ready),
    .agent_in_dest       (agent0_in_dest),
    .agent_in_data       (agent0_in_data),
    .agent_in_parity     (agent0_in_parity),
    .agent_out_valid     (agent0_out_valid),
    .agent_out_ready     (agent0_out_ready),
    .agent_out_source    (agent0_out_source),
    .agent_out_data      (agent0_out_data),
    .agent_out_parity    (agent0_out_parity),

    .eject_valid         (eject_valid[0]),
    .eject_flit          (eject_flit[0]),
    .eject_in_order      (eject_in_order[0]),
    .eject_reserved      (eject_reserved[0]),
    .eject_take          (eject_take[0]),
    .eject_take_reserved (eject_take_reserved[0]),
    .resv_claim_valid    (resv_claim_valid[0]),
    .resv_claim_source   (resv_claim_source[0]),
    .resv_claim_seq      (resv_claim_seq[0]),
    .resv_claim_half     (resv_claim_half[0]),
    .credit_inorder      (credit_inorder[0]),
    .credit_any          (credit_any[0]),
    .credit_resv_valid   (credit_resv_valid[0]),
    .credit_resv_source  (credit_resv_source[0]),
    .credit_resv_seq     (credit_resv_seq[0]),
    .credit_resv_half    (credit_resv_half[0]),
    .credit_resv_ready   (credit_resv_ready[0]),
    .reorder_expected    (reorder_expected[0]),
    .release_valid       (release_valid[0]),
    .release_flit        (release_flit[0]),
    .release_credit      (release_credit[0]),

    .config_stop_id      (config_stop_id[0]),
    .config_enable       (config_enable[0]),
    .config_lap_limit    (config_lap_limit[0]),
    .config_tag_wait     (config_tag_wait[0]),
    .config_throttle     (config_throttle[0]),

    .event_packet_in     (event_packet_in[0]),
    .event_packet_out    (event_packet_out[0]),
    .event_parity_error  (event_parity_error[0]),
    .event_deflect       (event_deflect[0]),
    .event_tag           (event_tag[0]),
    .occupancy_queue     (occupancy_queue[0]),

    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[0+:8]),
    .scan_out            (stop_scan_out[0+:8])
  );

  // ===========================================================================
  // Stop 1
  // ===========================================================================

  ring_stop u_stop1 (
    .rclk                (ring_clock),
    .aclk                (agent_clock),
    .ring_reset          (ring_reset),
    .agent_reset         (agent_reset),
    .aclk_phase          (aclk_phase[1]),

    .ring_east_in_valid  (east_link_valid[1]),
    .ring_east_in_flit   (east_link_flit[1]),
    .ring_east_out_valid (east_link_valid[2]),
    .ring_east_out_flit  (east_link_flit[2]),
    .ring_west_in_valid  (west_link_valid[2]),
    .ring_west_in_flit   (west_link_flit[2]),
    .ring_west_out_valid (west_link_valid[1]),
    .ring_west_out_flit  (west_link_flit[1]),

    .agent_in_valid      (agent1_in_valid),
    .agent_in_ready      (agent1_in_ready),
    .agent_in_dest       (agent1_in_dest),
    .agent_in_data       (agent1_in_data),
    .agent_in_parity     (agent1_in_parity),
    .agent_out_valid     (agent1_out_valid),
    .agent_out_ready     (agent1_out_ready),
    .agent_out_source    (agent1_out_source),
    .agent_out_data      (agent1_out_data),
    .agent_out_parity    (agent1_out_parity),

    .eject_valid         (eject_valid[1]),
    .eject_flit          (eject_flit[1]),
    .eject_in_order      (eject_in_order[1]),
    .eject_reserved      (eject_reserved[1]),
    .eject_take          (eject_take[1]),
    .eject_take_reserved (eject_take_reserved[1]),
    .resv_claim_valid    (resv_claim_valid[1]),
    .resv_claim_source   (resv_claim_source[1]),
    .resv_claim_seq      (resv_claim_seq[1]),
    .resv_claim_half     (resv_claim_half[1]),
    .credit_inorder      (credit_inorder[1]),
    .credit_any          (credit_any[1]),
    .credit_resv_valid   (credit_resv_valid[1]),
    .credit_resv_source  (credit_resv_source[1]),
    .credit_resv_seq     (credit_resv_seq[1]),
    .credit_resv_half    (credit_resv_half[1]),
    .credit_resv_ready   (credit_resv_ready[1]),
    .reorder_expected    (reorder_expected[1]),
    .release_valid       (release_valid[1]),
    .release_flit        (release_flit[1]),
    .release_credit      (release_credit[1]),

    .config_stop_id      (config_stop_id[1]),
    .config_enable       (config_enable[1]),
    .config_lap_limit    (config_lap_limit[1]),
    .config_tag_wait     (config_tag_wait[1]),
    .config_throttle     (config_throttle[1]),

    .event_packet_in     (event_packet_in[1]),
    .event_packet_out    (event_packet_out[1]),
    .event_parity_error  (event_parity_error[1]),
    .event_deflect       (event_deflect[1]),
    .event_tag           (event_tag[1]),
    .occupancy_queue     (occupancy_queue[1]),

    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[8+:8]),
    .scan_out            (stop_scan_out[8+:8])
  );

  // ===========================================================================
  // Stop 2
  // ===========================================================================

  ring_stop u_stop2 (
    .rclk                (ring_clock),
    .aclk                (agent_clock),
    .ring_reset          (ring_reset),
    .agent_reset         (agent_reset),
    .aclk_phase          (aclk_phase[2]),

    .ring_east_in_valid  (east_link_valid[2]),
    .ring_east_in_flit   (east_link_flit[2]),
    .ring_east_out_valid (east_link_valid[3]),
    .ring_east_out_flit  (east_link_flit[3]),
    .ring_west_in_valid  (west_link_valid[3]),
    .ring_west_in_flit   (west_link_flit[3]),
    .ring_west_out_valid (west_link_valid[2]),
    .ring_west_out_flit  (west_link_flit[2]),

    .agent_in_valid      (agent2_in_valid),
    .agent_in_ready      (agent2_in_ready),
    .agent_in_dest       (agent2_in_dest),
    .agent_in_data       (agent2_in_data),
    .agent_in_parity     (agent2_in_parity),
    .agent_out_valid     (agent2_out_valid),
    .agent_out_ready     (agent2_out_ready),
    .agent_out_source    (agent2_out_source),
    .agent_out_data      (agent2_out_data),
    .agent_out_parity    (agent2_out_parity),

    .eject_valid         (eject_valid[2]),
    .eject_flit          (eject_flit[2]),
    .eject_in_order      (eject_in_order[2]),
    .eject_reserved      (eject_reserved[2]),
    .eject_take          (eject_take[2]),
    .eject_take_reserved (eject_take_reserved[2]),
    .resv_claim_valid    (resv_claim_valid[2]),
    .resv_claim_source   (resv_claim_source[2]),
    .resv_claim_seq      (resv_claim_seq[2]),
    .resv_claim_half     (resv_claim_half[2]),
    .credit_inorder      (credit_inorder[2]),
    .credit_any          (credit_any[2]),
    .credit_resv_valid   (credit_resv_valid[2]),
    .credit_resv_source  (credit_resv_source[2]),
    .credit_resv_seq     (credit_resv_seq[2]),
    .credit_resv_half    (credit_resv_half[2]),
    .credit_resv_ready   (credit_resv_ready[2]),
    .reorder_expected    (reorder_expected[2]),
    .release_valid       (release_valid[2]),
    .release_flit        (release_flit[2]),
    .release_credit      (release_credit[2]),

    .config_stop_id      (config_stop_id[2]),
    .config_enable       (config_enable[2]),
    .config_lap_limit    (config_lap_limit[2]),
    .config_tag_wait     (config_tag_wait[2]),
    .config_throttle     (config_throttle[2]),

    .event_packet_in     (event_packet_in[2]),
    .event_packet_out    (event_packet_out[2]),
    .event_parity_error  (event_parity_error[2]),
    .event_deflect       (event_deflect[2]),
    .event_tag           (event_tag[2]),
    .occupancy_queue     (occupancy_queue[2]),

    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[16+:8]),
    .scan_out            (stop_scan_out[16+:8])
  );

  // ===========================================================================
  // Stop 3
  // ===========================================================================

  ring_stop u_stop3 (
    .rclk                (ring_clock),
    .aclk                (agent_clock),
    .ring_reset          (ring_reset),
    .agent_reset         (agent_reset),
    .aclk_phase          (aclk_phase[3]),

    .ring_east_in_valid  (east_link_valid[3]),
    .ring_east_in_flit   (east_link_flit[3]),
    .ring_east_out_valid (east_link_valid[4]),
    .ring_east_out_flit  (east_link_flit[4]),
    .ring_west_in_valid  (west_link_valid[4]),
    .ring_west_in_flit   (west_link_flit[4]),
    .ring_west_out_valid (west_link_valid[3]),
    .ring_west_out_flit  (west_link_flit[3]),

    .agent_in_valid      (agent3_in_valid),
    .agent_in_ready      (agent3_in_ready),
    .agent_in_dest       (agent3_in_dest),
    .agent_in_data       (agent3_in_data),
    .agent_in_parity     (agent3_in_parity),
    .agent_out_valid     (agent3_out_valid),
    .agent_out_ready     (agent3_out_ready),
    .agent_out_source    (agent3_out_source),
    .agent_out_data      (agent3_out_data),
    .agent_out_parity    (agent3_out_parity),

    .eject_valid         (eject_valid[3]),
    .eject_flit          (eject_flit[3]),
    .eject_in_order      (eject_in_order[3]),
    .eject_reserved      (eject_reserved[3]),
    .eject_take          (eject_take[3]),
    .eject_take_reserved (eject_take_reserved[3]),
    .resv_claim_valid    (resv_claim_valid[3]),
    .resv_claim_source   (resv_claim_source[3]),
    .resv_claim_seq      (resv_claim_seq[3]),
    .resv_claim_half     (resv_claim_half[3]),
    .credit_inorder      (credit_inorder[3]),
    .credit_any          (credit_any[3]),
    .credit_resv_valid   (credit_resv_valid[3]),
    .credit_resv_source  (credit_resv_source[3]),
    .credit_resv_seq     (credit_resv_seq[3]),
    .credit_resv_half    (credit_resv_half[3]),
    .credit_resv_ready   (credit_resv_ready[3]),
    .reorder_expected    (reorder_expected[3]),
    .release_valid       (release_valid[3]),
    .release_flit        (release_flit[3]),
    .release_credit      (release_credit[3]),

    .config_stop_id      (config_stop_id[3]),
    .config_enable       (config_enable[3]),
    .config_lap_limit    (config_lap_limit[3]),
    .config_tag_wait     (config_tag_wait[3]),
    .config_throttle     (config_throttle[3]),

    .event_packet_in     (event_packet_in[3]),
    .event_packet_out    (event_packet_out[3]),
    .event_parity_error  (event_parity_error[3]),
    .event_deflect       (event_deflect[3]),
    .event_tag           (event_tag[3]),
    .occupancy_queue     (occupancy_queue[3]),

    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[24+:8]),
    .scan_out            (stop_scan_out[24+:8])
  );

  // ===========================================================================
  // Ejection buffer, slots and reorder table of each stop
  // ===========================================================================

  for (genvar stop = 0; stop < SEGMENT_STOPS; stop++) begin : g_stop
    logic [SLOT_WIDTH-1:0] write_slot;
    logic                  read_enable;
    logic [SLOT_WIDTH-1:0] read_slot;

    slot_manager u_slot_manager (
      .clock               (ring_clock),
      .reset               (ring_reset),
      .credit_limit        (credit_limit),
      .admit_floor         (admit_floor),
      .eject_take          (eject_take[stop]),
      .eject_take_reserved (eject_take_reserved[stop]),
      .eject_valid         (eject_valid[stop]),
      .eject_reserved      (eject_reserved[stop]),
      .eject_source        (eject_flit[stop][SOURCE_LSB +: STOP_ID_WIDTH]),
      .eject_seq           (eject_flit[stop][SEQ_LSB +: SEQ_WIDTH]),
      .eject_half          (eject_flit[stop][HALF_BIT]),
      .write_slot          (write_slot),
      .resv_claim_valid    (resv_claim_valid[stop]),
      .resv_claim_source   (resv_claim_source[stop]),
      .resv_claim_seq      (resv_claim_seq[stop]),
      .resv_claim_half     (resv_claim_half[stop]),
      .reservation_taken   (event_reservation[stop]),
      .free_valid          (read_enable),
      .free_slot           (read_slot),
      .credit_inorder      (credit_inorder[stop]),
      .credit_any          (credit_any[stop]),
      .credit_resv_valid   (credit_resv_valid[stop]),
      .credit_resv_source  (credit_resv_source[stop]),
      .credit_resv_seq     (credit_resv_seq[stop]),
      .credit_resv_half    (credit_resv_half[stop]),
      .credit_resv_ready   (credit_resv_ready[stop]),
      .used                (buffer_used[stop])
    );

    eject_buffer u_eject_buffer (
      .clock        (ring_clock),
      .write_enable (eject_valid[stop]),
      .write_slot   (write_slot),
      .write_flit   ({{(FLIT_WIDTH-ZERO_LSB){1'b0}}, eject_flit[stop][ZERO_LSB-1:0]}),
      .read_enable  (read_enable),
      .read_slot    (read_slot),
      .release_flit (release_flit[stop])
    );

    reorder_table #(
      .EGRESS_DEPTH (EGRESS_DEPTH)
    ) u_reorder_table (
      .clock          (ring_clock),
      .reset          (ring_reset),
      .agent_reset    (agent_reset),
      .aclk_phase     (aclk_phase[stop]),
      .scan_mode      (scan_mode),
      .write_valid    (eject_valid[stop]),
      .write_slot     (write_slot),
      .write_source   (eject_flit[stop][SOURCE_LSB +: STOP_ID_WIDTH]),
      .write_seq      (eject_flit[stop][SEQ_LSB +: SEQ_WIDTH]),
      .write_half     (eject_flit[stop][HALF_BIT]),
      .release_credit (release_credit[stop]),
      .read_enable    (read_enable),
      .read_slot      (read_slot),
      .release_valid  (release_valid[stop]),
      .expected       (reorder_expected[stop])
    );
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic        write_valid;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        read_error;

  axi_lite_slave u_axi_lite_slave (
    .clock         (agent_clock),
    .reset         (configuration_reset),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  register_file #(
    .SEGMENT_STOPS (SEGMENT_STOPS)
  ) u_register_file (
    .clock              (agent_clock),
    .reset              (configuration_reset),
    .ring_clock         (ring_clock),
    .ring_reset         (ring_reset),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_error        (write_error),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_error         (read_error),
    .event_packet_in    (event_packet_in),
    .event_packet_out   (event_packet_out),
    .event_deflect      (event_deflect),
    .event_parity_error (event_parity_error),
    .event_reservation  (event_reservation),
    .event_tag          (event_tag),
    .buffer_used        (buffer_used),
    .throttle           (config_throttle),
    .stop_enable        (config_enable),
    .stop_id            (config_stop_id),
    .lap_limit          (config_lap_limit),
    .tag_wait           (config_tag_wait),
    .admit_floor        (admit_floor),
    .credit_limit       (credit_limit)
  );

  // ===========================================================================
  // Power sideband
  // ===========================================================================

  power_sideband #(
    .SEGMENT_STOPS (SEGMENT_STOPS)
  ) u_power_sideband (
    .ring_clock      (ring_clock),
    .power_clock     (power_clock),
    .power_reset     (power_reset),
    .buffer_used     (buffer_used),
    .queue_used      (occupancy_queue),
    .power_occupancy (power_occupancy),
    .power_throttle  (power_throttle),
    .throttle        (config_throttle)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The stops' chains leave through a gate on scan_mode here as well, so
  // that outside shift the segment's scan outputs are constant whatever the
  // stops' timing views hold. Chains 32 to 35 of the top are stitched after
  // synthesis.
  assign scan_out[31:0] = stop_scan_out & {32{scan_mode}};
  assign scan_out[35:32] = 4'd0;

endmodule
