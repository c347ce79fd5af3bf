// =============================================================================
// ring_stop.sv : one ring stop, the hardened partition
// =============================================================================

module ring_stop
  import ring_pkg::*;
#(
  parameter int INJECT_DEPTH = 6
) (
  input  logic                         rclk,
  input  logic                         aclk,
  input  logic                         ring_reset,
  input  logic                         agent_reset,
  input  logic                         aclk_phase,

  // Ring links
  input  logic                         ring_east_in_valid,
  input  logic [FLIT_WIDTH-1:0]        ring_east_in_flit,
  output logic                         ring_east_out_valid,
  output logic [FLIT_WIDTH-1:0]        ring_east_out_flit,
  input  logic                         ring_west_in_valid,
  input  logic [FLIT_WIDTH-1:0]        ring_west_in_flit,
  output logic                         ring_west_out_valid,
  output logic [FLIT_WIDTH-1:0]        ring_west_out_flit,

  // Agent ports
  input  logic                         agent_in_valid,
  output logic                         agent_in_ready,
  input  logic [STOP_ID_WIDTH-1:0]     agent_in_dest,
  input  logic [PACKET_DATA-1:0]       agent_in_data,
  input  logic [PACKET_PARITY-1:0]     agent_in_parity,
  output logic                         agent_out_valid,
  input  logic                         agent_out_ready,
  output logic [STOP_ID_WIDTH-1:0]     agent_out_source,
  output logic [PACKET_DATA-1:0]       agent_out_data,
  output logic [PACKET_PARITY-1:0]     agent_out_parity,

  // Ejection
  output logic                         eject_valid,
  output logic [FLIT_WIDTH-1:0]        eject_flit,
  output logic                         eject_in_order,
  output logic                         eject_reserved,
  output logic                         eject_take,
  output logic                         eject_take_reserved,
  output logic                         resv_claim_valid,
  output logic [STOP_ID_WIDTH-1:0]     resv_claim_source,
  output logic [SEQ_WIDTH-1:0]         resv_claim_seq,
  output logic                         resv_claim_half,

  // Credits and order from the top
  input  logic                         credit_inorder,
  input  logic                         credit_any,
  input  logic                         credit_resv_valid,
  input  logic [STOP_ID_WIDTH-1:0]     credit_resv_source,
  input  logic [SEQ_WIDTH-1:0]         credit_resv_seq,
  input  logic                         credit_resv_half,
  input  logic                         credit_resv_ready,
  input  logic [STOPS*SEQ_WIDTH-1:0]   reorder_expected,

  // Release toward the agent
  input  logic                         release_valid,
  input  logic [FLIT_WIDTH-1:0]        release_flit,
  output logic                         release_credit,

  // Configuration
  input  logic [STOP_ID_WIDTH-1:0]     config_stop_id,
  input  logic                         config_enable,
  input  logic [LAP_WIDTH-1:0]         config_lap_limit,
  input  logic [7:0]                   config_tag_wait,
  input  logic                         config_throttle,

  // Events and occupancy
  output logic                         event_packet_in,
  output logic                         event_packet_out,
  output logic                         event_parity_error,
  output logic [1:0]                   event_deflect,
  output logic                         event_tag,
  output logic [3:0]                   occupancy_queue,

  // Scan enable and chain inputs are read only by the chains that the layout
  // flow stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_en,
  input  logic [7:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         scan_mode,
  output logic [7:0]                   scan_out
);

  localparam int QUEUE_WIDTH = HALF_BIT + 1;

  // ---------------------------------------------------------------------------
  // Agent clock start
  // ---------------------------------------------------------------------------

  // After the ring reset the agent-side registers hold stale values until the
  // first agent edge clears them, so ring-side readers wait for that edge.
  logic agent_clock_running;

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      agent_clock_running <= 1'b0;
    end else if (aclk_phase) begin
      agent_clock_running <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration on rclk
  // ---------------------------------------------------------------------------

  // The configuration that the ring side reads is launched on aclk (and
  // pclk) at the top, a segment away, and the segment's aclk registers lie
  // well after its rclk registers. Read directly, the stop ID reached the
  // inject queues' clock gates 83 ps late in the ring cycle that begins at an
  // aclk edge (run R22). The stop ID, lap limit and tag wait are taken into
  // rclk registers first, so a write of them takes effect one ring cycle
  // later. config_enable is read on aclk only and stays direct, and so does
  // config_throttle, since the bench checks the ring cycle from which a
  // throttle stops injection.
  logic [STOP_ID_WIDTH-1:0] stop_id_q;
  logic [LAP_WIDTH-1:0]     lap_limit_q;
  logic [7:0]               tag_wait_q;

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      stop_id_q   <= '0;
      lap_limit_q <= '0;
      tag_wait_q  <= '0;
    end else begin
      stop_id_q   <= config_stop_id;
      lap_limit_q <= config_lap_limit;
      tag_wait_q  <= config_tag_wait;
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress and split
  // ---------------------------------------------------------------------------

  logic                     packet_valid;
  logic [STOP_ID_WIDTH-1:0] packet_dest;
  logic [PACKET_DATA-1:0]   packet_data;
  logic [PACKET_PARITY-1:0] packet_parity;
  logic                     packet_taken;

  stop_ingress u_ingress (
    .aclk                (aclk),
    .agent_reset         (agent_reset),
    .scan_mode           (scan_mode),
    .config_enable       (config_enable),
    .agent_in_valid      (agent_in_valid),
    .agent_in_ready      (agent_in_ready),
    .agent_in_dest       (agent_in_dest),
    .agent_in_data       (agent_in_data),
    .agent_in_parity     (agent_in_parity),
    .packet_valid        (packet_valid),
    .packet_dest         (packet_dest),
    .packet_data         (packet_data),
    .packet_parity       (packet_parity),
    .packet_taken        (packet_taken),
    .rclk                (rclk),
    .ring_reset          (ring_reset),
    .aclk_phase          (aclk_phase),
    .agent_clock_running (agent_clock_running),
    .event_packet_in     (event_packet_in),
    .event_parity_error  (event_parity_error)
  );

  logic [2:0]             queue_east_count;
  logic [2:0]             queue_west_count;
  logic [1:0]             slot_open_usable;
  logic [1:0]             push;
  logic [1:0]             load;
  logic [QUEUE_WIDTH-1:0] push_flit;

  stop_inject #(
    .INJECT_DEPTH (INJECT_DEPTH)
  ) u_inject (
    .rclk                (rclk),
    .ring_reset          (ring_reset),
    .aclk_phase          (aclk_phase),
    .agent_clock_running (agent_clock_running),
    .stop_id             (stop_id_q),
    .packet_valid        (packet_valid),
    .packet_dest         (packet_dest),
    .packet_data         (packet_data),
    .packet_parity       (packet_parity),
    .packet_taken        (packet_taken),
    .queue_east_count    (queue_east_count),
    .queue_west_count    (queue_west_count),
    .slot_open_usable    (slot_open_usable),
    .push                (push),
    .load                (load),
    .push_flit           (push_flit)
  );

  // ---------------------------------------------------------------------------
  // Injection queues
  // ---------------------------------------------------------------------------

  logic [1:0]             inject;
  logic [1:0]             head_valid;
  logic [QUEUE_WIDTH-1:0] head_east_flit;
  logic [QUEUE_WIDTH-1:0] head_west_flit;

  inject_queue #(
    .DEPTH (INJECT_DEPTH),
    .WIDTH (QUEUE_WIDTH)
  ) u_queue_east (
    .rclk       (rclk),
    .ring_reset (ring_reset),
    .scan_mode  (scan_mode),
    .push       (push[0]),
    .load       (load[0]),
    .push_flit  (push_flit),
    .pop        (inject[0]),
    .head_valid (head_valid[0]),
    .head_flit  (head_east_flit),
    .count      (queue_east_count)
  );

  inject_queue #(
    .DEPTH (INJECT_DEPTH),
    .WIDTH (QUEUE_WIDTH)
  ) u_queue_west (
    .rclk       (rclk),
    .ring_reset (ring_reset),
    .scan_mode  (scan_mode),
    .push       (push[1]),
    .load       (load[1]),
    .push_flit  (push_flit),
    .pop        (inject[1]),
    .head_valid (head_valid[1]),
    .head_flit  (head_west_flit),
    .count      (queue_west_count)
  );

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      occupancy_queue <= 4'd0;
    end else begin
      occupancy_queue <= {1'b0, queue_east_count} + {1'b0, queue_west_count};
    end
  end

  // ---------------------------------------------------------------------------
  // Ring lanes
  // ---------------------------------------------------------------------------

  logic [1:0]          slot_valid;
  logic [ZERO_LSB-1:0] slot_east_flit;
  logic [ZERO_LSB-1:0] slot_west_flit;
  logic [1:0]          slot_for_stop;
  logic [1:0]          slot_general;
  logic [1:0]          slot_in_order;
  logic [1:0]          slot_general_in_order;
  logic [1:0]          slot_reserved;
  logic [1:0]          slot_follows;
  logic [1:0]          slot_lap_reach;
  logic [1:0]          slot_tagged_mine;
  logic [1:0]          slot_tagged_other;
  logic [1:0]          eject;
  logic [1:0]          tag;

  ring_lane u_lane_east (
    .rclk                  (rclk),
    .ring_reset            (ring_reset),
    .stop_id               (stop_id_q),
    .lap_limit             (lap_limit_q),
    .reorder_expected      (reorder_expected),
    .resv_valid            (credit_resv_valid),
    .resv_source           (credit_resv_source),
    .resv_seq              (credit_resv_seq),
    .resv_half             (credit_resv_half),
    .in_valid              (ring_east_in_valid),
    .in_flit               (ring_east_in_flit),
    .slot_valid            (slot_valid[0]),
    .slot_flit             (slot_east_flit),
    .slot_for_stop         (slot_for_stop[0]),
    .slot_general          (slot_general[0]),
    .slot_in_order         (slot_in_order[0]),
    .slot_general_in_order (slot_general_in_order[0]),
    .slot_reserved         (slot_reserved[0]),
    .slot_follows          (slot_follows[0]),
    .slot_lap_reach        (slot_lap_reach[0]),
    .slot_tagged_mine      (slot_tagged_mine[0]),
    .slot_tagged_other     (slot_tagged_other[0]),
    .eject                 (eject[0]),
    .inject                (inject[0]),
    .tag                   (tag[0]),
    .head_flit             (head_east_flit),
    .out_valid             (ring_east_out_valid),
    .out_flit              (ring_east_out_flit)
  );

  ring_lane u_lane_west (
    .rclk                  (rclk),
    .ring_reset            (ring_reset),
    .stop_id               (stop_id_q),
    .lap_limit             (lap_limit_q),
    .reorder_expected      (reorder_expected),
    .resv_valid            (credit_resv_valid),
    .resv_source           (credit_resv_source),
    .resv_seq              (credit_resv_seq),
    .resv_half             (credit_resv_half),
    .in_valid              (ring_west_in_valid),
    .in_flit               (ring_west_in_flit),
    .slot_valid            (slot_valid[1]),
    .slot_flit             (slot_west_flit),
    .slot_for_stop         (slot_for_stop[1]),
    .slot_general          (slot_general[1]),
    .slot_in_order         (slot_in_order[1]),
    .slot_general_in_order (slot_general_in_order[1]),
    .slot_reserved         (slot_reserved[1]),
    .slot_follows          (slot_follows[1]),
    .slot_lap_reach        (slot_lap_reach[1]),
    .slot_tagged_mine      (slot_tagged_mine[1]),
    .slot_tagged_other     (slot_tagged_other[1]),
    .eject                 (eject[1]),
    .inject                (inject[1]),
    .tag                   (tag[1]),
    .head_flit             (head_west_flit),
    .out_valid             (ring_west_out_valid),
    .out_flit              (ring_west_out_flit)
  );

  // ---------------------------------------------------------------------------
  // Eject decision
  // ---------------------------------------------------------------------------

  eject_arbiter u_arbiter (
    .rclk                  (rclk),
    .ring_reset            (ring_reset),
    .east_in_lap           (ring_east_in_flit[LAP_LSB +: LAP_WIDTH]),
    .west_in_lap           (ring_west_in_flit[LAP_LSB +: LAP_WIDTH]),
    .slot_valid            (slot_valid),
    .slot_east_flit        (slot_east_flit),
    .slot_west_flit        (slot_west_flit),
    .slot_for_stop         (slot_for_stop),
    .slot_general          (slot_general),
    .slot_in_order         (slot_in_order),
    .slot_general_in_order (slot_general_in_order),
    .slot_reserved         (slot_reserved),
    .slot_follows          (slot_follows),
    .slot_lap_reach        (slot_lap_reach),
    .slot_tagged_mine      (slot_tagged_mine),
    .slot_tagged_other     (slot_tagged_other),
    .credit_inorder        (credit_inorder),
    .credit_any            (credit_any),
    .credit_resv_valid     (credit_resv_valid),
    .credit_resv_ready     (credit_resv_ready),
    .head_valid            (head_valid),
    .throttle              (config_throttle),
    .tag_wait              (tag_wait_q),
    .eject                 (eject),
    .inject                (inject),
    .tag                   (tag),
    .slot_open_usable      (slot_open_usable),
    .eject_valid           (eject_valid),
    .eject_flit            (eject_flit),
    .eject_in_order        (eject_in_order),
    .eject_reserved        (eject_reserved),
    .eject_take            (eject_take),
    .eject_take_reserved   (eject_take_reserved),
    .resv_claim_valid      (resv_claim_valid),
    .resv_claim_source     (resv_claim_source),
    .resv_claim_seq        (resv_claim_seq),
    .resv_claim_half       (resv_claim_half),
    .event_deflect         (event_deflect),
    .event_tag             (event_tag)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  stop_egress u_egress (
    .rclk                (rclk),
    .aclk                (aclk),
    .ring_reset          (ring_reset),
    .agent_reset         (agent_reset),
    .scan_mode           (scan_mode),
    .aclk_phase          (aclk_phase),
    .agent_clock_running (agent_clock_running),
    .release_valid       (release_valid),
    .release_flit        (release_flit),
    .release_credit      (release_credit),
    .agent_out_valid     (agent_out_valid),
    .agent_out_ready     (agent_out_ready),
    .agent_out_source    (agent_out_source),
    .agent_out_data      (agent_out_data),
    .agent_out_parity    (agent_out_parity),
    .event_packet_out    (event_packet_out)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout flow, which also gates scan_out with
  // scan_mode.
  assign scan_out = 8'd0;

endmodule
