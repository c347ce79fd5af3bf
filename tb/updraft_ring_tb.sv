// =============================================================================
// updraft_ring_tb.sv : self-checking segment testbench
// =============================================================================

`timescale 1ns/1ps

module updraft_ring_tb;

  import ring_bench_pkg::*;

  // ===========================================================================
  // Run options
  // ===========================================================================

  real         period_ns  = 0.8888;
  string       test_name  = "workload";
  int unsigned seed       = 1;
  int          base_id    = -1;
  longint      max_cycles = 40000;

  // ===========================================================================
  // Design ports
  // ===========================================================================

  logic         rclk        = 1'b0;
  logic         rst_ring_n  = 1'b1;
  logic         rst_agent_n = 1'b1;
  logic         rst_power_n = 1'b1;

  // The resets fall just after time zero rather than start low, because a
  // simulator clears an edge-triggered asynchronous reset only on an edge,
  // and the aclk and pclk synchronizers see no clock during the ring reset.
  initial begin
    #0.01;
    rst_ring_n  = 1'b0;
    rst_agent_n = 1'b0;
    rst_power_n = 1'b0;
  end
  logic [1:0]   clock_phase;

  logic         ring_east_in_valid  = 1'b0;
  logic [319:0] ring_east_in_flit   = '0;
  logic         ring_west_in_valid  = 1'b0;
  logic [319:0] ring_west_in_flit   = '0;
  logic         ring_east_out_valid;
  logic [319:0] ring_east_out_flit;
  logic         ring_west_out_valid;
  logic [319:0] ring_west_out_flit;

  logic         agent_in_valid    [SEGMENT_STOPS];
  logic         agent_in_ready    [SEGMENT_STOPS];
  logic [3:0]   agent_in_dest     [SEGMENT_STOPS];
  logic [511:0] agent_in_data     [SEGMENT_STOPS];
  logic [63:0]  agent_in_parity   [SEGMENT_STOPS];
  logic         agent_out_valid   [SEGMENT_STOPS];
  logic         agent_out_ready   [SEGMENT_STOPS];
  logic [3:0]   agent_out_source  [SEGMENT_STOPS];
  logic [511:0] agent_out_data    [SEGMENT_STOPS];
  logic [63:0]  agent_out_parity  [SEGMENT_STOPS];

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr  = '0;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic [8:0]   power_occupancy;
  logic [3:0]   power_throttle = '0;

  logic         scan_clk  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [35:0]  scan_in   = '0;
  logic [35:0]  scan_out;

  initial begin
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      agent_in_valid[stop]  = 1'b0;
      agent_in_dest[stop]   = '0;
      agent_in_data[stop]   = '0;
      agent_in_parity[stop] = '0;
      agent_out_ready[stop] = 1'b0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  updraft_ring dut (
    .rclk                (rclk),
    .rst_ring_n          (rst_ring_n),
    .rst_agent_n         (rst_agent_n),
    .rst_power_n         (rst_power_n),
    .clock_phase         (clock_phase),
    .ring_east_in_valid  (ring_east_in_valid),
    .ring_east_in_flit   (ring_east_in_flit),
    .ring_west_out_valid (ring_west_out_valid),
    .ring_west_out_flit  (ring_west_out_flit),
    .ring_east_out_valid (ring_east_out_valid),
    .ring_east_out_flit  (ring_east_out_flit),
    .ring_west_in_valid  (ring_west_in_valid),
    .ring_west_in_flit   (ring_west_in_flit),
    .agent0_in_valid     (agent_in_valid[0]),
    .agent0_in_ready     (agent_in_ready[0]),
    .agent0_in_dest      (agent_in_dest[0]),
    .agent0_in_data      (agent_in_data[0]),
    .agent0_in_parity    (agent_in_parity[0]),
    .agent0_out_valid    (agent_out_valid[0]),
    .agent0_out_ready    (agent_out_ready[0]),
    .agent0_out_source   (agent_out_source[0]),
    .agent0_out_data     (agent_out_data[0]),
    .agent0_out_parity   (agent_out_parity[0]),
    .agent1_in_valid     (agent_in_valid[1]),
    .agent1_in_ready     (agent_in_ready[1]),
    .agent1_in_dest      (agent_in_dest[1]),
    .agent1_in_data      (agent_in_data[1]),
    .agent1_in_parity    (agent_in_parity[1]),
    .agent1_out_valid    (agent_out_valid[1]),
    .agent1_out_ready    (agent_out_ready[1]),
    .agent1_out_source   (agent_out_source[1]),
    .agent1_out_data     (agent_out_data[1]),
    .agent1_out_parity   (agent_out_parity[1]),
    .agent2_in_valid     (agent_in_valid[2]),
    .agent2_in_ready     (agent_in_ready[2]),
    .agent2_in_dest      (agent_in_dest[2]),
    .agent2_in_data      (agent_in_data[2]),
    .agent2_in_parity    (agent_in_parity[2]),
    .agent2_out_valid    (agent_out_valid[2]),
    .agent2_out_ready    (agent_out_ready[2]),
    .agent2_out_source   (agent_out_source[2]),
    .agent2_out_data     (agent_out_data[2]),
    .agent2_out_parity   (agent_out_parity[2]),
    .agent3_in_valid     (agent_in_valid[3]),
    .agent3_in_ready     (agent_in_ready[3]),
    .agent3_in_dest      (agent_in_dest[3]),
    .agent3_in_data      (agent_in_data[3]),
    .agent3_in_parity    (agent_in_parity[3]),
    .agent3_out_valid    (agent_out_valid[3]),
    .agent3_out_ready    (agent_out_ready[3]),
    .agent3_out_source   (agent_out_source[3]),
    .agent3_out_data     (agent_out_data[3]),
    .agent3_out_parity   (agent_out_parity[3]),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .power_occupancy     (power_occupancy),
    .power_throttle      (power_throttle),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ===========================================================================
  // Stops at every legal injection depth
  // ===========================================================================

  // The segment builds its stops at the default depth, so one stop of each
  // legal depth stands beside it on clocks of its own. Only the segment's
  // bench defines INJECT_DEPTH_STOPS, because the stop level's gate-level
  // runs put the stop's netlist, which has one depth, in place of every
  // ring_stop.
  localparam int DEPTH_LOW  = 2;
  localparam int DEPTH_HIGH = 6;
  localparam int DEPTHS     = DEPTH_HIGH - DEPTH_LOW + 1;

  logic              depth_start = 1'b0;

`ifdef INJECT_DEPTH_STOPS
  logic [DEPTHS-1:0] depth_done;
  int                depth_rate [DEPTHS];

  for (genvar index = 0; index < DEPTHS; index++) begin : g_depth
    inject_depth_bench #(
      .DEPTH (DEPTH_LOW + index)
    ) u_depth (
      .rclk       (rclk),
      .start      (depth_start),
      .done       (depth_done[index]),
      .least_rate (depth_rate[index])
    );
  end
`endif

  // ===========================================================================
  // Reference model and the rest of the ring
  // ===========================================================================

  ring_reference::reference_model reference  = new();
  ring_model_stops::model_stops    ring_model = new();

  // ===========================================================================
  // Traffic settings, by ring ID
  // ===========================================================================

  localparam int DEST_FIXED   = 0;
  localparam int DEST_NEXT    = 1;
  localparam int DEST_RANDOM  = 2;
  localparam int DEST_SEGMENT = 3;
  localparam int DEST_OUTSIDE = 4;

  int     source_rate        [RING_STOPS];
  int     source_mode        [RING_STOPS];
  int     source_dest        [RING_STOPS];
  longint source_remaining   [RING_STOPS];
  int     source_parity_rate [RING_STOPS];

  // Agent behaviour at the segment ports
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS  = 2;
  localparam int READY_NEVER  = 3;
  localparam int READY_COUNT  = 4;

  int          offer_rate [SEGMENT_STOPS];
  int          ready_mode [SEGMENT_STOPS];
  int          ready_rate [SEGMENT_STOPS];
  int          ready_budget [SEGMENT_STOPS];
  int unsigned offer_queue [SEGMENT_STOPS][$];
  int unsigned offer_uid  [SEGMENT_STOPS];

  longint      accepted_count  [SEGMENT_STOPS];
  longint      delivered_count [SEGMENT_STOPS];
  longint      accept_log      [SEGMENT_STOPS][$];
  longint      delivery_log    [SEGMENT_STOPS][$];
  longint      last_delivery   [SEGMENT_STOPS];
  int unsigned last_accepted   [SEGMENT_STOPS];
  longint      last_accept_at  [SEGMENT_STOPS];
  longint      model_delivered = 0;

  // Enable as software may have set it. A bit is allowed from the write
  // that sets it and forbidden once the write that clears it is answered.
  bit          enable_allowed [SEGMENT_STOPS];

  // Counters are exact only while no agent reset has dropped packets
  bit          counters_exact = 1;

  initial begin
    for (int id = 0; id < RING_STOPS; id++) begin
      source_rate[id]        = 0;
      source_mode[id]        = DEST_RANDOM;
      source_dest[id]        = 0;
      source_remaining[id]   = 0;
      source_parity_rate[id] = 0;
    end
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      offer_rate[stop]      = 100;
      ready_mode[stop]      = READY_ALWAYS;
      ready_rate[stop]      = 100;
      ready_budget[stop]    = 0;
      offer_uid[stop]       = 0;
      accepted_count[stop]  = 0;
      delivered_count[stop] = 0;
      last_delivery[stop]   = 0;
      last_accepted[stop]   = 0;
      last_accept_at[stop]  = -1;
      enable_allowed[stop]  = 0;
    end
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          response_delay;
  } axi_request_t;

  localparam logic [1:0] ABORTED = 2'b11;

  axi_request_t write_queue [$];
  axi_request_t read_queue  [$];
  int unsigned  write_issued    = 0;
  int unsigned  read_issued     = 0;
  int unsigned  write_started   = 0;
  int unsigned  read_started    = 0;
  logic [1:0]   write_result    [int unsigned];
  logic [1:0]   read_result     [int unsigned];
  logic [31:0]  read_data       [int unsigned];
  longint       write_accepted_at [int unsigned];
  longint       write_answered_at [int unsigned];
  longint       read_accepted_at  [int unsigned];

  // Address phase of the current write and read
  bit           write_busy   = 0;
  axi_request_t write_now;
  int unsigned  write_index  = 0;
  bit           aw_done      = 0;
  bit           w_done       = 0;
  int           aw_wait      = 0;
  int           w_wait       = 0;
  int unsigned  write_answers [$];
  int           b_wait       = 0;
  bit           b_held       = 0;
  logic [1:0]   b_held_resp  = '0;

  bit           read_busy    = 0;
  axi_request_t read_now;
  int unsigned  read_index   = 0;
  bit           ar_done      = 0;
  int           ar_wait      = 0;
  int unsigned  read_answers [$];
  int           r_wait       = 0;
  bit           r_held       = 0;
  logic [33:0]  r_held_value = '0;

  // Master behaviour
  bit           eager_writes   = 0;
  bit           eager_reads    = 0;
  int           address_delay  = 0;
  int           data_delay     = 0;
  int           response_delay = 0;

  // ===========================================================================
  // Power sideband
  // ===========================================================================

  logic [3:0]   throttle_request   = '0;
  logic [3:0]   throttle_sampled   = '0;
  longint       throttle_on_cycle  [SEGMENT_STOPS];
  logic [8:0]   occupancy_seen     = '0;
  longint       occupancy_changed  = 0;
  longint       throttle_off_cycle [SEGMENT_STOPS];

  localparam int THROTTLE_LATENCY = 8;

  initial begin
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      throttle_on_cycle[stop]  = -1;
      throttle_off_cycle[stop] = -1;
    end
  end

  // ===========================================================================
  // Sampled state
  // ===========================================================================

  bit          started          = 0;
  bit          ring_was_reset   = 1;
  bit          agent_was_reset  = 1;
  bit          power_was_reset  = 1;
  bit          aclk_edge        = 0;
  bit          pclk_edge        = 0;
  bit          last_aclk_edge   = 0;
  bit          last_pclk_edge   = 0;
  longint      aclk_edges       = 0;
  longint      first_edge_delay = -1;

  // Reset timing at the ports. R0 is the rclk edge that takes the release of
  // rst_ring_n. The agent and power resets follow their inputs two edges of
  // their own clock later, and rst_ring_n clears them at once.
  localparam int FIRST_EDGE_AFTER_RELEASE = 3;
  localparam int RING_LOGIC_EDGE          = 8;

  longint      rclk_edges         = 0;
  longint      release_edge       = -1;
  bit          ring_held_low      = 1;
  logic [1:0]  agent_sync         = '0;
  logic [1:0]  power_sync         = '0;
  bit          last_agent_input   = 1;
  bit          last_power_input   = 1;
  bit          agent_input_moved  = 0;
  bit          power_input_moved  = 0;

  // Full slots are driven between R0 and R7 only where a test asks, so that
  // a ring that leaves reset early shows them at its far end
  bit          probe_release      = 0;

  // Driven ring slots, newest first, whether each went in during the ring
  // reset, and the edge after R0 that takes it into the segment
  slot_t       entry_line      [2][SEGMENT_DELAY];
  bit          entry_line_reset [2][SEGMENT_DELAY];
  longint      entry_line_edge  [2][SEGMENT_DELAY];

  // Values that go to the design after the next edge
  slot_t       next_east_in;
  slot_t       next_west_in;

  // Outputs at the last sample, for the edge check
  logic [SEGMENT_STOPS-1:0] last_in_ready  = '0;
  logic [SEGMENT_STOPS-1:0] last_out_valid = '0;
  logic [579:0] last_out_word [SEGMENT_STOPS];
  logic [37:0]  last_axi_word = '0;
  logic [8:0]   last_occupancy = '0;

  // Held agent outputs, for the valid rule
  bit           out_held       [SEGMENT_STOPS];
  logic [579:0] out_held_word  [SEGMENT_STOPS];

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int stage = 0; stage < SEGMENT_DELAY; stage++) begin
        entry_line[lane][stage]       = '0;
        entry_line_reset[lane][stage] = 1;
        entry_line_edge[lane][stage]  = -1;
      end
    end
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      last_out_word[stop] = '0;
      out_held[stop]      = 0;
      out_held_word[stop] = '0;
    end
    next_east_in = '0;
    next_west_in = '0;
  end

  // ===========================================================================
  // Utility functions
  // ===========================================================================

  function automatic logic [3:0] stop_id(int stop);
    return reference.segment_id(stop);
  endfunction

  function automatic logic [3:0] model_id(int stop);
    return ring_model.id_of(stop);
  endfunction

  function automatic logic [579:0] out_word(int stop);
    return {agent_out_source[stop], agent_out_parity[stop], agent_out_data[stop]};
  endfunction

  function automatic logic [3:0] choose_dest(logic [3:0] source);
    case (source_mode[source])
      DEST_FIXED:   return 4'(source_dest[source]);
      DEST_NEXT:    return ring_add(source, 1);
      DEST_SEGMENT: return stop_id(int'(random_below(SEGMENT_STOPS)));
      DEST_OUTSIDE: return model_id(int'(random_below(MODEL_STOPS)));
      default:      return 4'(random_below(RING_STOPS));
    endcase
  endfunction

  function automatic slot_t random_slot(bit valid_allowed);
    slot_t slot;
    slot.flit.data   = random256();
    slot.flit.parity = random32();
    {slot.flit.zero, slot.flit.tagger, slot.flit.tag_valid, slot.flit.lap, slot.flit.half,
     slot.flit.seq, slot.flit.source, slot.flit.dest} = 32'(random32());
    slot.valid = valid_allowed && chance(50);
    return slot;
  endfunction

  // Fields that an empty slot does not use are filled with noise, and the
  // zero field of every flit, since the design must ignore them
  function automatic slot_t with_noise(slot_t slot);
    slot_t noisy = random_slot(0);
    noisy.flit.zero = 7'(random32());
    if (slot.valid) begin
      slot.flit.zero = noisy.flit.zero;
      return slot;
    end
    noisy.valid       = 1'b0;
    noisy.flit.tag_valid = slot.flit.tag_valid;
    noisy.flit.tagger = slot.flit.tagger;
    return noisy;
  endfunction

  function automatic slot_t exit_slot(logic valid, logic [319:0] flit);
    slot_t slot;
    slot.valid = valid;
    slot.flit  = flit;
    return slot;
  endfunction

  // Slot driven between the release and R7. Where a test probes, it is a
  // full untagged flit for a model stop, which passes the whole segment if
  // the ring logic takes it.
  function automatic slot_t release_slot();
    slot_t slot = random_slot(0);
    slot.flit.tag_valid = 1'b0;
    if (probe_release) begin
      slot.valid     = 1'b1;
      slot.flit.dest = model_id(int'(random_below(MODEL_STOPS)));
    end
    return slot;
  endfunction

  // ===========================================================================
  // Clock and the order of work in each ring cycle
  // ===========================================================================

  bit   test_tick = 0;
  real  edge_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edge_time = edge_time + period_ns;
      #(edge_time - $realtime);
      rclk = 1'b1;
      edge_step();
      #0.05;
      apply_inputs();
      #0.05;
      test_tick = !test_tick;
      #(edge_time + period_ns / 2.0 - $realtime);
      rclk = 1'b0;
      #(edge_time + period_ns - 0.05 - $realtime);
      sample_step();
    end
  end

  // Inputs for the coming ring cycle, a little after the edge
  logic         drive_awvalid  = 1'b0;
  logic [11:0]  drive_awaddr   = '0;
  logic         drive_wvalid   = 1'b0;
  logic [31:0]  drive_wdata    = '0;
  logic [3:0]   drive_wstrb    = '0;
  logic         drive_bready   = 1'b0;
  logic         drive_arvalid  = 1'b0;
  logic [11:0]  drive_araddr   = '0;
  logic         drive_rready   = 1'b0;
  logic         drive_in_valid  [SEGMENT_STOPS];
  logic [3:0]   drive_in_dest   [SEGMENT_STOPS];
  logic [511:0] drive_in_data   [SEGMENT_STOPS];
  logic [63:0]  drive_in_parity [SEGMENT_STOPS];
  logic         drive_out_ready [SEGMENT_STOPS];
  logic [3:0]   drive_throttle = '0;

  initial begin
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      drive_in_valid[stop]  = 1'b0;
      drive_in_dest[stop]   = '0;
      drive_in_data[stop]   = '0;
      drive_in_parity[stop] = '0;
      drive_out_ready[stop] = 1'b0;
    end
  end

  function automatic void apply_inputs();
    ring_east_in_valid = next_east_in.valid;
    ring_east_in_flit  = next_east_in.flit;
    ring_west_in_valid = next_west_in.valid;
    ring_west_in_flit  = next_west_in.flit;
    axi_awvalid = drive_awvalid;
    axi_awaddr  = drive_awaddr;
    axi_wvalid  = drive_wvalid;
    axi_wdata   = drive_wdata;
    axi_wstrb   = drive_wstrb;
    axi_bready  = drive_bready;
    axi_arvalid = drive_arvalid;
    axi_araddr  = drive_araddr;
    axi_rready  = drive_rready;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      agent_in_valid[stop]  = drive_in_valid[stop];
      agent_in_dest[stop]   = drive_in_dest[stop];
      agent_in_data[stop]   = drive_in_data[stop];
      agent_in_parity[stop] = drive_in_parity[stop];
      agent_out_ready[stop] = drive_out_ready[stop];
    end
    power_throttle = drive_throttle;
  endfunction

  // ===========================================================================
  // Sample point, just before each rclk edge
  // ===========================================================================

  // Reset synchronizers as the ports see them, at each rclk edge
  function automatic void edge_step();
    rclk_edges++;
    if (!rst_ring_n) begin
      ring_held_low = 1;
      agent_sync    = '0;
      power_sync    = '0;
      return;
    end
    if (ring_held_low) begin
      ring_held_low = 0;
      release_edge  = rclk_edges;
    end
    if (aclk_edge) begin
      agent_sync = {agent_sync[0], rst_agent_n};
    end
    if (pclk_edge) begin
      power_sync = {power_sync[0], rst_power_n};
    end
  endfunction

  function automatic void sample_step();
    bit ring_reset = !rst_ring_n;
    bit agent_reset;
    bit power_reset;
    now_cycle++;
    if (ring_reset) begin
      agent_sync = '0;
      power_sync = '0;
    end
    agent_reset       = ring_reset || !agent_sync[1];
    power_reset       = ring_reset || !power_sync[1];
    agent_input_moved = rst_agent_n !== last_agent_input;
    power_input_moved = rst_power_n !== last_power_input;
    last_agent_input  = rst_agent_n;
    last_power_input  = rst_power_n;

    if (now_cycle > max_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d ring cycles", max_cycles));
      finish_run();
    end

    check_resets(ring_reset, agent_reset, power_reset);
    check_phase(ring_reset);
    check_edges();
    ring_step(ring_reset);
    if (aclk_edge) begin
      agents_step(agent_reset);
      generate_traffic();
    end
    axi_step(ring_reset);
    if (pclk_edge) begin
      power_step(power_reset);
    end
    throttle_check();

    ring_was_reset  = ring_reset;
    agent_was_reset = agent_reset;
    power_was_reset = power_reset;
  endfunction

  // ===========================================================================
  // Resets seen at the ports
  // ===========================================================================

  function automatic void check_resets(bit ring_reset, bit agent_reset, bit power_reset);
    if (!started) begin
      return;
    end

    // A ring reset clears the whole ring, the bench's part included
    if (ring_reset && !ring_was_reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int stage = 0; stage < SEGMENT_DELAY; stage++) begin
          entry_line_reset[lane][stage] = 1;
        end
      end
      ring_model.clear();
      reference.clear();
      axi_abort();
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        enable_allowed[stop] = 0;
        out_held[stop] = 0;
      end
      counters_exact = 1;
    end
    if (agent_reset && !agent_was_reset && !ring_reset) begin
      reference.agent_reset();
      counters_exact = 0;
    end
    if (agent_reset) begin
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        out_held[stop] = 0;
      end
    end
    if (power_reset) begin
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        if (throttle_sampled[stop]) begin
          throttle_off_cycle[stop] = now_cycle;
        end
      end
      throttle_sampled = '0;
    end

    // Ports are closed from the moment their reset is applied
    if (agent_reset) begin
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        if (agent_in_ready[stop] !== 1'b0 || agent_out_valid[stop] !== 1'b0) begin
          fail($sformatf("agent port %0d is open during a reset (in_ready %b, out_valid %b)", stop,
                         agent_in_ready[stop], agent_out_valid[stop]));
        end
      end
    end
    if (ring_reset) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
          axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail("an AXI4-Lite ready or valid is high during the ring reset");
      end
      if (ring_was_reset && (ring_east_out_valid !== 1'b0 || ring_west_out_valid !== 1'b0)) begin
        fail("a ring output is valid after the first rclk edge of the ring reset");
      end
    end
    if (power_reset && power_occupancy !== '0) begin
      fail($sformatf("power_occupancy is %0d during a reset", power_occupancy));
    end
    if (scan_out !== '0) begin
      fail($sformatf("scan_out is %h while scan_mode is low", scan_out));
    end
  endfunction

  // ===========================================================================
  // Divider phase
  // ===========================================================================

  // aclk rises at the end of a ring cycle with clock_phase[0] high, and pclk
  // at the end of one with clock_phase 1. After the edge R0 that takes the
  // release, clock_phase reads 0 through R1 and counts from R2, so the first
  // aclk and pclk edge is R3. Edges are counted from R0 rather than samples
  // from the release, so that a release just before an edge and one just
  // after the edge before it must give the same sequence.
  logic [1:0] last_phase = '0;

  function automatic void check_phase(bit ring_reset);
    longint since;
    int     expected;
    last_aclk_edge = aclk_edge;
    last_pclk_edge = pclk_edge;
    aclk_edge = 0;
    pclk_edge = 0;

    // The phase register resets at the first rclk edge of the ring reset,
    // so the cycle in which the reset is applied still counts on
    if (ring_reset || ring_held_low) begin
      if (started && ring_was_reset && clock_phase !== 2'd0) begin
        fail($sformatf("clock_phase is %0d during the ring reset", clock_phase));
      end
      if (started && ring_reset && !ring_was_reset && clock_phase !== 2'd0 &&
          int'(clock_phase) != (int'(last_phase) + 1) % 4) begin
        fail($sformatf("clock_phase jumped to %0d as the ring reset was applied", clock_phase));
      end
      last_phase = clock_phase;
      return;
    end

    // Edges since R0, the last of which set the clock_phase seen now
    since    = rclk_edges - release_edge;
    expected = (since <= 1) ? 0 : int'((since - 1) % 4);
    if (started && clock_phase !== 2'(expected)) begin
      fail($sformatf("clock_phase is %0d after R%0d, expected %0d (release taken at R0, first aclk and pclk edge at R%0d)",
                     clock_phase, since, expected, FIRST_EDGE_AFTER_RELEASE));
    end
    if (since < FIRST_EDGE_AFTER_RELEASE && clock_phase == 2'd1) begin
      first_edge_delay = since + 1;
    end
    last_phase = clock_phase;
    aclk_edge  = clock_phase[0];
    pclk_edge  = (clock_phase == 2'd1);
    if (aclk_edge) begin
      aclk_edges++;
    end
  endfunction

  // Outputs timed by aclk and pclk change only at their edges. A reset
  // applied in the cycle may close a port at any time.
  function automatic void check_edges();
    logic [SEGMENT_STOPS-1:0] in_ready;
    logic [SEGMENT_STOPS-1:0] out_valid;
    logic [37:0]              axi_word;
    bit                       agent_changed = 0;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      in_ready[stop]  = agent_in_ready[stop];
      out_valid[stop] = agent_out_valid[stop];
      if (out_word(stop) !== last_out_word[stop]) begin
        agent_changed = 1;
      end
    end
    axi_word = {axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata[31:0], 1'b0};
    // Only rst_ring_n acts at once. The agent and power reset inputs pass
    // their synchronizers as data, so they too close ports at an edge.
    if (started && rst_ring_n && !ring_was_reset) begin
      if (!last_aclk_edge && (agent_changed || in_ready !== last_in_ready || out_valid !== last_out_valid ||
                              axi_word !== last_axi_word)) begin
        fail($sformatf("an agent or AXI4-Lite output changed at an rclk edge that is no aclk edge%s",
                       (!rst_agent_n || agent_input_moved) ?
                       ", with rst_agent_n low: the agent reset must act only at an aclk edge" : ""));
      end
      if (!last_pclk_edge && power_occupancy !== last_occupancy) begin
        fail($sformatf("power_occupancy changed at an rclk edge that is no pclk edge%s",
                       (!rst_power_n || power_input_moved) ?
                       ", with rst_power_n low: the power reset must act only at a pclk edge" : ""));
      end
    end
    last_in_ready  = in_ready;
    last_out_valid = out_valid;
    last_axi_word  = axi_word;
    last_occupancy = power_occupancy;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      last_out_word[stop] = out_word(stop);
    end
  endfunction

  // ===========================================================================
  // Ring links
  // ===========================================================================

  function automatic void ring_step(bit ring_reset);
    slot_t east_out = exit_slot(ring_east_out_valid, ring_east_out_flit);
    slot_t west_out = exit_slot(ring_west_out_valid, ring_west_out_flit);
    slot_t east_in;
    slot_t west_in;

    // A slot driven now is taken at the second edge from here. The ring
    // logic leaves reset at R8, so slots taken up to R7 are discarded.
    longint taken_at = (ring_reset || ring_held_low) ? -1 : rclk_edges + 2 - release_edge;
    bit     discard  = ring_reset || ring_held_low || taken_at < RING_LOGIC_EDGE;

    // A slot taken between R1 and R7 must not leave the segment. It is
    // removed after the report, so that neither the reference nor the
    // model stops see it again.
    if (started && !ring_reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        bit early = entry_line_reset[lane][SEGMENT_DELAY - 1] && entry_line_edge[lane][SEGMENT_DELAY - 1] > 0;
        if (early && ((lane == EAST) ? east_out.valid : west_out.valid)) begin
          fail($sformatf("%s slot taken at R%0d after the ring reset release left the segment, but the ring logic is in reset through R%0d",
                         lane_name(lane), entry_line_edge[lane][SEGMENT_DELAY - 1], RING_LOGIC_EDGE - 1));
          if (lane == EAST) begin
            east_out = '0;
          end else begin
            west_out = '0;
          end
        end
      end
    end

    // Compare what leaves with what went in
    if (started && !ring_reset) begin
      reference.check_slot(EAST, entry_line[EAST][SEGMENT_DELAY - 1],
                             entry_line_reset[EAST][SEGMENT_DELAY - 1], east_out);
      reference.check_slot(WEST, entry_line[WEST][SEGMENT_DELAY - 1],
                             entry_line_reset[WEST][SEGMENT_DELAY - 1], west_out);
    end

    // The other twelve stops
    if (ring_reset) begin
      east_in = random_slot(1);
      west_in = random_slot(1);
    end else begin
      ring_model.step(east_out, west_out, east_in, west_in);
      foreach (ring_model.ejected[index]) begin
        reference.receive(ring_model.ejected_at[index], ring_model.ejected[index]);
        if (ring_model.ejected[index].half == 1'b1) begin
          model_delivered++;
        end
      end
      if (discard) begin
        east_in = release_slot();
        west_in = release_slot();
      end
    end

    for (int stage = SEGMENT_DELAY - 1; stage > 0; stage--) begin
      entry_line[EAST][stage]       = entry_line[EAST][stage - 1];
      entry_line[WEST][stage]       = entry_line[WEST][stage - 1];
      entry_line_reset[EAST][stage] = entry_line_reset[EAST][stage - 1];
      entry_line_reset[WEST][stage] = entry_line_reset[WEST][stage - 1];
      entry_line_edge[EAST][stage]  = entry_line_edge[EAST][stage - 1];
      entry_line_edge[WEST][stage]  = entry_line_edge[WEST][stage - 1];
    end
    entry_line[EAST][0]       = east_in;
    entry_line[WEST][0]       = west_in;
    entry_line_reset[EAST][0] = discard;
    entry_line_reset[WEST][0] = discard;
    entry_line_edge[EAST][0]  = taken_at;
    entry_line_edge[WEST][0]  = taken_at;
    next_east_in = discard ? east_in : with_noise(east_in);
    next_west_in = discard ? west_in : with_noise(west_in);
  endfunction

  // ===========================================================================
  // Agent ports, at each aclk edge
  // ===========================================================================

  // Agent cycles with a transfer, kept for the counter checks
  function automatic void log_transfer(bit delivery, int stop);
    if (delivery) begin
      delivery_log[stop].push_back(now_cycle);
      if (delivery_log[stop].size() > 256) begin
        void'(delivery_log[stop].pop_front());
      end
    end else begin
      accept_log[stop].push_back(now_cycle);
      if (accept_log[stop].size() > 256) begin
        void'(accept_log[stop].pop_front());
      end
    end
  endfunction

  function automatic int transfers_between(bit delivery, int stop, longint first, longint last);
    int count = 0;
    if (delivery) begin
      foreach (delivery_log[stop][index]) begin
        count += (delivery_log[stop][index] >= first && delivery_log[stop][index] <= last) ? 1 : 0;
      end
    end else begin
      foreach (accept_log[stop][index]) begin
        count += (accept_log[stop][index] >= first && accept_log[stop][index] <= last) ? 1 : 0;
      end
    end
    return count;
  endfunction

  function automatic void agents_step(bit agent_reset);
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin

      // Ingress transfer
      if (agent_in_valid[stop] && agent_in_ready[stop]) begin
        if (agent_reset) begin
          fail($sformatf("stop %0d accepted a packet during a reset", stop));
        end
        if (!enable_allowed[stop]) begin
          fail($sformatf("stop %0d accepted a packet while not enabled", stop));
        end
        reference.accept(offer_uid[stop]);
        accepted_count[stop]++;
        last_accepted[stop]  = offer_uid[stop];
        last_accept_at[stop] = now_cycle;
        log_transfer(0, stop);
        drive_in_valid[stop] = 1'b0;
      end else if (agent_in_ready[stop] && !enable_allowed[stop] && started) begin
        fail($sformatf("agent%0d_in_ready is high while the stop is not enabled", stop));
      end

      // Egress transfer, and the valid rule while the agent is not ready
      if (agent_out_valid[stop]) begin
        if (out_held[stop] && out_word(stop) !== out_held_word[stop]) begin
          fail($sformatf("agent%0d_out changed while waiting for ready", stop));
        end
        if (agent_out_ready[stop]) begin
          reference.deliver(stop, agent_out_source[stop], agent_out_data[stop], agent_out_parity[stop]);
          delivered_count[stop]++;
          log_transfer(1, stop);
          last_delivery[stop] = now_cycle;
          out_held[stop] = 0;
          if (ready_budget[stop] > 0) begin
            ready_budget[stop]--;
          end
        end else begin
          out_held[stop]      = 1;
          out_held_word[stop] = out_word(stop);
        end
      end else if (out_held[stop]) begin
        fail($sformatf("agent%0d_out_valid fell before the transfer", stop));
        out_held[stop] = 0;
      end

      // Next offer. A valid stays up until its transfer, and the lines
      // carry noise while it is low
      if (!drive_in_valid[stop]) begin
        drive_in_dest[stop]   = 4'(random32());
        drive_in_data[stop]   = {random256(), random256()};
        drive_in_parity[stop] = {random32(), random32()};
      end
      if (!drive_in_valid[stop] && offer_queue[stop].size() > 0 && chance(offer_rate[stop])) begin
        int unsigned uid = offer_queue[stop].pop_front();
        offer_uid[stop]       = uid;
        drive_in_valid[stop]  = 1'b1;
        drive_in_dest[stop]   = reference.packets[uid].dest;
        drive_in_data[stop]   = reference.packets[uid].data;
        drive_in_parity[stop] = reference.packets[uid].parity;
      end

      // Next ready
      case (ready_mode[stop])
        READY_ALWAYS: drive_out_ready[stop] = 1'b1;
        READY_RANDOM: drive_out_ready[stop] = chance(ready_rate[stop]);
        READY_DROPS:  drive_out_ready[stop] = !drive_out_ready[stop] || chance(ready_rate[stop]);
        READY_COUNT:  drive_out_ready[stop] = ready_budget[stop] > 0;
        default:      drive_out_ready[stop] = 1'b0;
      endcase
    end
  endfunction

  // Sources make at most one packet an agent cycle
  function automatic void generate_traffic();
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      logic [3:0] id = stop_id(stop);
      if (source_remaining[id] != 0 && offer_queue[stop].size() < 2 && chance(source_rate[id])) begin
        offer_queue[stop].push_back(reference.create(id, choose_dest(id), chance(source_parity_rate[id])));
        source_remaining[id]--;
      end
    end
    if (!ring_model.inject_enable) begin
      return;
    end
    for (int stop = 0; stop < MODEL_STOPS; stop++) begin
      logic [3:0] id = model_id(stop);
      if (source_remaining[id] != 0 && chance(source_rate[id])) begin
        logic [3:0]  dest = choose_dest(id);
        int          lane = lane_of(id, dest);
        if (ring_model.free_entries(stop, lane) >= 2) begin
          int unsigned uid = reference.create(id, dest, chance(source_parity_rate[id]));
          reference.accept(uid);
          ring_model.enqueue(stop, lane, reference.flit_of(uid, 0));
          ring_model.enqueue(stop, lane, reference.flit_of(uid, 1));
          source_remaining[id]--;
        end
      end
    end
  endfunction

  // ===========================================================================
  // AXI4-Lite master, handshakes at aclk edges
  // ===========================================================================

  function automatic void axi_abort();
    while (write_answers.size() > 0) begin
      int unsigned index = write_answers.pop_front();
      write_result[index] = ABORTED;
    end
    while (read_answers.size() > 0) begin
      int unsigned index = read_answers.pop_front();
      read_result[index] = ABORTED;
      read_data[index]   = '0;
    end
    if (write_busy) begin
      write_result[write_index] = ABORTED;
    end
    if (read_busy) begin
      read_result[read_index] = ABORTED;
      read_data[read_index]   = '0;
    end
    while (write_queue.size() > 0) begin
      void'(write_queue.pop_front());
      write_result[write_started] = ABORTED;
      write_started++;
    end
    while (read_queue.size() > 0) begin
      void'(read_queue.pop_front());
      read_result[read_started] = ABORTED;
      read_data[read_started]   = '0;
      read_started++;
    end
    write_busy = 0;
    read_busy  = 0;
    b_held     = 0;
    r_held     = 0;
    drive_awvalid = 1'b0;
    drive_wvalid  = 1'b0;
    drive_bready  = 1'b0;
    drive_arvalid = 1'b0;
    drive_rready  = 1'b0;
  endfunction

  function automatic void axi_step(bit ring_reset);
    if (ring_reset) begin
      return;
    end

    if (aclk_edge) begin

      // Write channels
      if (axi_awvalid && axi_awready) begin
        if (write_answers.size() > 0) begin
          fail("a write address was accepted before the last write response was taken");
        end
        aw_done = 1;
      end
      if (axi_wvalid && axi_wready) begin
        if (write_answers.size() > 0) begin
          fail("write data was accepted before the last write response was taken");
        end
        w_done = 1;
      end
      if (axi_bvalid) begin
        if (write_answers.size() == 0) begin
          fail("axi_bvalid is high with no write outstanding");
        end else begin
          if (b_held && axi_bresp !== b_held_resp) begin
            fail("axi_bresp changed while waiting for bready");
          end
          if (axi_bready) begin
            int unsigned index = write_answers.pop_front();
            write_result[index]      = axi_bresp;
            write_answered_at[index] = now_cycle;
            b_held = 0;
          end else begin
            b_held      = 1;
            b_held_resp = axi_bresp;
          end
        end
      end else if (b_held) begin
        fail("axi_bvalid fell before bready");
        b_held = 0;
      end
      if (write_busy && aw_done && w_done) begin
        write_answers.push_back(write_index);
        write_accepted_at[write_index] = now_cycle;
        write_busy = 0;
        b_wait = write_now.response_delay;
      end

      // Read channels
      if (axi_arvalid && axi_arready) begin
        if (read_answers.size() > 0) begin
          fail("a read address was accepted before the last read data was taken");
        end
        ar_done = 1;
      end
      if (axi_rvalid) begin
        if (read_answers.size() == 0) begin
          fail("axi_rvalid is high with no read outstanding");
        end else begin
          if (r_held && {axi_rresp, axi_rdata} !== r_held_value) begin
            fail("axi_rdata or axi_rresp changed while waiting for rready");
          end
          if (axi_rready) begin
            int unsigned index = read_answers.pop_front();
            read_result[index] = axi_rresp;
            read_data[index]   = axi_rdata;
            r_held = 0;
          end else begin
            r_held       = 1;
            r_held_value = {axi_rresp, axi_rdata};
          end
        end
      end else if (r_held) begin
        fail("axi_rvalid fell before rready");
        r_held = 0;
      end
      if (read_busy && ar_done) begin
        read_answers.push_back(read_index);
        read_accepted_at[read_index] = now_cycle;
        read_busy = 0;
        r_wait = read_now.response_delay;
      end

      // Delays count agent cycles
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      if (ar_wait > 0) ar_wait--;
      if (write_answers.size() > 0 && b_wait > 0) b_wait--;
      if (read_answers.size() > 0 && r_wait > 0) r_wait--;
    end

    // A new request may start after any ring edge, so that an access can
    // come in the first agent cycle after a reset
    if (!write_busy && write_queue.size() > 0 && (write_answers.size() == 0 || eager_writes)) begin
      write_now   = write_queue.pop_front();
      write_index = write_started;
      write_started++;
      write_busy  = 1;
      aw_done     = 0;
      w_done      = 0;
      aw_wait     = write_now.address_delay;
      w_wait      = write_now.data_delay;
    end
    if (!read_busy && read_queue.size() > 0 && (read_answers.size() == 0 || eager_reads)) begin
      read_now   = read_queue.pop_front();
      read_index = read_started;
      read_started++;
      read_busy  = 1;
      ar_done    = 0;
      ar_wait    = read_now.address_delay;
    end
    // Address and data lines carry noise while their valid is low
    drive_awvalid = write_busy && !aw_done && aw_wait == 0;
    drive_wvalid  = write_busy && !w_done && w_wait == 0;
    drive_awaddr  = drive_awvalid ? write_now.address : 12'(random32());
    drive_wdata   = drive_wvalid ? write_now.data : random32();
    drive_wstrb   = drive_wvalid ? write_now.strobe : 4'(random32());
    drive_bready  = write_answers.size() > 0 && b_wait == 0;
    drive_arvalid = read_busy && !ar_done && ar_wait == 0;
    drive_araddr  = drive_arvalid ? read_now.address : 12'(random32());
    drive_rready  = read_answers.size() > 0 && r_wait == 0;
  endfunction

  // ===========================================================================
  // Power sideband, at each pclk edge
  // ===========================================================================

  function automatic void power_step(bit power_reset);
    if (power_occupancy !== occupancy_seen) begin
      occupancy_changed = now_cycle;
    end
    occupancy_seen = power_occupancy;

    // The design samples at this edge what the bench drove a pclk cycle ago
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      bit on = !power_reset && power_throttle[stop];
      if (on && !throttle_sampled[stop]) begin
        throttle_on_cycle[stop]  = now_cycle;
        throttle_off_cycle[stop] = -1;
      end
      if (!on && throttle_sampled[stop]) begin
        throttle_off_cycle[stop] = now_cycle;
      end
      throttle_sampled[stop] = on;
    end
    drive_throttle = throttle_request;
  endfunction

  // A throttled stop puts no new flit on the ring. A flit is seen some
  // cycles after its injection, so it is held against the throttle's last
  // interval, with two cycles of slack at its end.
  longint checked_injection [SEGMENT_STOPS] = '{default: -1};

  function automatic void throttle_check();
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      longint injected = reference.last_injection[stop];
      bit     held;
      if (injected == checked_injection[stop]) begin
        continue;
      end
      checked_injection[stop] = injected;
      held = throttle_on_cycle[stop] >= 0 && injected > throttle_on_cycle[stop] + THROTTLE_LATENCY &&
             (throttle_sampled[stop] || injected + 2 < throttle_off_cycle[stop]);
      if (injected >= 0 && held) begin
        fail($sformatf("stop %0d injected in cycle %0d though throttled from cycle %0d%s", stop, injected,
                       throttle_on_cycle[stop],
                       throttle_sampled[stop] ? "" : $sformatf(" to cycle %0d", throttle_off_cycle[stop])));
      end
    end
  endfunction

  // ===========================================================================
  // Test steps
  // ===========================================================================

  task automatic cycles(int count);
    repeat (count) @(test_tick);
  endtask

  // Continue just after the next aclk edge
  task automatic after_aclk();
    do begin
      @(test_tick);
    end while (!aclk_edge);
  endtask

  task automatic after_pclk();
    do begin
      @(test_tick);
    end while (!pclk_edge);
  endtask

  task automatic wait_phase(int phase);
    do begin
      @(test_tick);
    end while (int'(clock_phase) != phase || !rst_ring_n);
  endtask

  function automatic axi_request_t request(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_request_t item;
    item.address        = address;
    item.data           = data;
    item.strobe         = strobe;
    item.address_delay  = address_delay;
    item.data_delay     = data_delay;
    item.response_delay = response_delay;
    return item;
  endfunction

  // Queue a write without waiting and return its index
  function automatic int unsigned post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    write_queue.push_back(request(address, data, strobe));
    write_issued++;
    return write_issued - 1;
  endfunction

  function automatic int unsigned post_read(logic [11:0] address);
    read_queue.push_back(request(address, '0, '0));
    read_issued++;
    return read_issued - 1;
  endfunction

  task automatic wait_write(int unsigned index, output logic [1:0] response);
    while (!write_result.exists(index)) begin
      @(test_tick);
    end
    response = write_result[index];
  endtask

  task automatic wait_read(int unsigned index, output logic [31:0] data, output logic [1:0] response);
    while (!read_result.exists(index)) begin
      @(test_tick);
    end
    data     = read_data[index];
    response = read_result[index];
  endtask

  // A write checked against the register model
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0]  expected;
    logic [1:0]  response;
    int unsigned index;
    expected = reference.write(address, data, strobe);
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      if (reference.stop_enable[stop]) begin
        enable_allowed[stop] = 1;
      end
    end
    index = post_write(address, data, strobe);
    wait_write(index, response);
    if (response !== expected) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
    end
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      if (!reference.stop_enable[stop]) begin
        enable_allowed[stop] = 0;
      end
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    wait_read(post_read(address), data, response);
  endtask

  // A read compared with the model where it knows the value
  task automatic check_register(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    logic [1:0]  expected_response;
    bit          known = reference.read_known(address, expected, expected_response);
    read_register(address, data, response);
    if (!known) begin
      return;
    end
    if (response !== expected_response || data !== expected) begin
      fail($sformatf("read of %h returned %h (%b), expected %h (%b)", address, data, response,
                     expected, expected_response));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    if (response !== 2'b00 || data !== expected) begin
      fail($sformatf("%s: read of %h returned %h (%b), expected %h", what, address, data, response, expected));
    end
  endtask

  function automatic logic [11:0] counter_address(int stop, int kind);
    return 12'(12'h100 + 32 * stop + 4 * kind);
  endfunction

  // ===========================================================================
  // Bring-up
  // ===========================================================================

  task automatic ring_reset_pulse(int length);
    rst_ring_n = 1'b0;
    cycles(length);
    rst_ring_n = 1'b1;
  endtask

  task automatic agent_reset_pulse(int length);
    rst_agent_n = 1'b0;
    cycles(length);
    rst_agent_n = 1'b1;
  endtask

  task automatic power_reset_pulse(int length);
    rst_power_n = 1'b0;
    cycles(length);
    rst_power_n = 1'b1;
  endtask

  // Minimum low times of rst_agent_n and rst_power_n: two cycles of their
  // own clock
  localparam int AGENT_RESET_CYCLES = 4;
  localparam int POWER_RESET_CYCLES = 8;

  // Continue a given time after the rclk edge that began this ring cycle.
  // Offsets stay clear of the sample just before the next edge.
  task automatic into_cycle(real offset_ns);
    if (edge_time + offset_ns > $realtime) begin
      #(edge_time + offset_ns - $realtime);
    end
  endtask

  localparam int RING_INPUT  = 0;
  localparam int AGENT_INPUT = 1;
  localparam int POWER_INPUT = 2;

  function automatic void drive_reset(int which, logic value);
    case (which)
      RING_INPUT:  rst_ring_n  = value;
      AGENT_INPUT: rst_agent_n = value;
      default:     rst_power_n = value;
    endcase
  endfunction

  // Reset input low for a whole number of ring cycles from now, so that it
  // rises at the same point of a later ring cycle
  task automatic hold_low(int which, int length);
    drive_reset(which, 1'b0);
    #(real'(length) * period_ns);
    drive_reset(which, 1'b1);
  endtask

  // Stop IDs, limits and enable, as software does after a ring reset
  task automatic program_segment(int lap = 3, int wait_cycles = 64, int floor = 17, int credit = 64,
                                 logic [3:0] enable = 4'hF);
    logic [31:0] ids = '0;
    reference.set_base(4'(base_id));
    ring_model.base = 4'(base_id);
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      ids[4*stop +: 4] = stop_id(stop);
    end
    write_register(12'h004, ids);
    write_register(12'h008, 32'(lap));
    write_register(12'h00C, 32'(wait_cycles));
    write_register(12'h010, 32'(floor));
    write_register(12'h014, 32'(credit));
    write_register(12'h000, 32'(enable));
    ring_model.inject_enable = 1;
  endtask

  task automatic power_up();
    reference.set_base(4'(base_id));
    ring_model.base = 4'(base_id);
    cycles(8);
    started = 1;
    rst_power_n = 1'b1;
    rst_agent_n = 1'b1;
    rst_ring_n  = 1'b1;
    cycles(8);
  endtask

  // ===========================================================================
  // Traffic control
  // ===========================================================================

  task automatic traffic(int id, int rate, int mode, int dest = 0, longint count = -1);
    source_rate[id]      = rate;
    source_mode[id]      = mode;
    source_dest[id]      = dest;
    source_remaining[id] = count;
  endtask

  function automatic void all_traffic(int rate, int mode, longint count = -1);
    for (int id = 0; id < RING_STOPS; id++) begin
      source_rate[id]      = rate;
      source_mode[id]      = mode;
      source_remaining[id] = count;
    end
  endfunction

  function automatic void stop_traffic();
    for (int id = 0; id < RING_STOPS; id++) begin
      source_remaining[id] = 0;
    end
  endfunction

  function automatic void all_ready(int mode, int rate = 100);
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      ready_mode[stop] = mode;
      ready_rate[stop] = rate;
    end
  endfunction

  function automatic bit idle();
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      if (offer_queue[stop].size() > 0 || drive_in_valid[stop]) begin
        return 0;
      end
    end
    return reference.outstanding() == 0 && ring_model.queued() == 0;
  endfunction

  // Wait until everything accepted has been delivered
  task automatic drain(int limit = 6000);
    longint start = now_cycle;
    stop_traffic();
    all_ready(READY_ALWAYS);
    while (!idle() && now_cycle - start < limit) begin
      cycles(1);
    end
    if (!idle()) begin
      fail($sformatf("%0d packets still outstanding %0d cycles after the traffic stopped",
                     reference.outstanding(), limit));
    end

    // Packets that a reset may have discarded can still turn up
    cycles(200);
  endtask

  // Registers that must read back as at reset, or as programmed
  task automatic check_configuration();
    for (int address = 0; address <= 12'h014; address += 4) begin
      check_register(12'(address));
    end
  endtask

  // Counters, credit use and occupancy of a quiet segment
  task automatic check_quiet();
    logic [31:0] value;
    logic [1:0]  response;
    cycles(40);
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      expect_register(12'(12'h020 + 4 * stop), 32'd0, $sformatf("CREDIT_USED of quiet stop %0d", stop));
      for (int kind = 0; kind < 6; kind++) begin
        read_register(counter_address(stop, kind), value, response);
        if (response !== 2'b00) begin
          fail($sformatf("counter %0d.%0d answered %b", stop, kind, response));
        end
        if (kind == RESERVATIONS) begin
          if (value > reference.reservation_chances[stop]) begin
            fail($sformatf("RESERVATIONS of stop %0d is %0d with %0d passes at or above LAP_LIMIT",
                           stop, value, reference.reservation_chances[stop]));
          end
        end else if ((counters_exact || kind == PACKETS_OUT || kind == DEFLECTIONS ||
                      kind == TAGS) && value != 32'(reference.counter[stop][kind])) begin
          fail($sformatf("counter %0d.%0d reads %0d, expected %0d", stop, kind, value,
                         reference.counter[stop][kind]));
        end
      end
    end
    if (power_occupancy !== '0) begin
      fail($sformatf("power_occupancy is %0d in a quiet segment", power_occupancy));
    end
  endtask

  // ===========================================================================
  // End of a run
  // ===========================================================================

  function automatic void finish_run();
    $display("FIGURE cycles %0d", now_cycle);
    $display("packets delivered: segment %0d %0d %0d %0d, model stops %0d, discarded by resets %0d",
             delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3],
             model_delivered, reference.dropped_total);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  task automatic end_run(bit check_counters = 1);
    drain();
    reference.final_check();
    if (check_counters) begin
      check_quiet();
    end
    $display("FIGURE max_lap %0d", reference.max_lap_seen);
    finish_run();
  endtask

  // ===========================================================================
  // Sustained workload and injection figures
  // ===========================================================================

  task automatic test_workload();
    longint     first;
    longint     start;
    longint     count [SEGMENT_STOPS];
    int         burst;
    longint     quiet;
    real        lowest;
    int         depth_least;

    // The depth stops run beside the segment, so the workload's own cycles
    // and activity stay as they were.
    depth_start = 1'b1;
    program_segment();

    // Injection into an empty ring
    traffic(stop_id(0), 100, DEST_FIXED, model_id(1));
    while (accepted_count[0] == 0) begin
      cycles(1);
    end
    after_aclk();
    first = accepted_count[0];
    start = now_cycle;
    cycles(400);
    $display("FIGURE inject_packets_per_kcycle %0d", (accepted_count[0] - first) * 1000 / (now_cycle - start));
    if (accepted_count[0] - first < (now_cycle - start) / 2 - 1) begin
      fail($sformatf("stop 0 took %0d packets in %0d cycles into an empty ring", accepted_count[0] - first,
                     now_cycle - start));
    end
    drain();

    // Burst taken while the stop may not inject
    throttle_request = 4'b0001;
    cycles(16);
    first = accepted_count[0];
    traffic(stop_id(0), 100, DEST_FIXED, model_id(1));
    quiet = now_cycle;
    while (now_cycle - quiet < 64) begin
      longint count_before = accepted_count[0];
      cycles(1);
      if (accepted_count[0] != count_before) begin
        quiet = now_cycle;
      end
    end
    burst = int'(accepted_count[0] - first);
    $display("FIGURE inject_burst_packets %0d", burst);
    stop_traffic();
    throttle_request = 4'b0000;
    drain();

    // Every stop sends to the next, eastbound, at full rate
    for (int id = 0; id < RING_STOPS; id++) begin
      traffic(id, 100, DEST_NEXT);
    end
    cycles(400);
    after_aclk();
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      count[stop] = delivered_count[stop];
    end
    start = now_cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    cycles(4000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    lowest = 1.0e9;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      real rate = 2.0 * real'(delivered_count[stop] - count[stop]) * 1000.0 / real'(now_cycle - start);
      $display("stop %0d delivered %0d packets in %0d ring cycles: %0.1f flits per 1000 cycles", stop,
               delivered_count[stop] - count[stop], now_cycle - start, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE sink_flits_per_kcycle %0.1f", lowest);

    // Injection rate at every legal depth
`ifdef INJECT_DEPTH_STOPS
    wait (&depth_done);
    depth_least = 1000;
    for (int index = 0; index < DEPTHS; index++) begin
      if (depth_rate[index] < depth_least) begin
        depth_least = depth_rate[index];
      end
    end
    $display("FIGURE depth_inject_packets_per_kcycle %0d", depth_least);
`endif
    end_run();
  endtask

  // ===========================================================================
  // Random traffic with back-pressure
  // ===========================================================================

  task automatic test_random();
    program_segment();
    for (int id = 0; id < RING_STOPS; id++) begin
      traffic(id, 20 + int'(random_below(50)), DEST_RANDOM);
      source_parity_rate[id] = 5;
    end
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      offer_rate[stop] = 60 + int'(random_below(40));
    end
    for (int round = 0; round < 6; round++) begin
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        ready_mode[stop] = (round % 2 == 0) ? READY_DROPS : READY_RANDOM;
        ready_rate[stop] = 50 + int'(random_below(45));
      end
      cycles(1200);
    end
    end_run();
  endtask

  // ===========================================================================
  // Both lanes delivering to one stop in the same cycles
  // ===========================================================================

  // Model stop 11 fills the eastbound slot into stop 0 and model stop 0 the
  // westbound slot into stop 3. An eastbound flit reaches the input register
  // of stop D 2D cycles after it enters, a westbound one 2(3 - D) cycles
  // after, so the westbound packet goes in 4D - 6 cycles after the eastbound.
  task automatic send_pair(int target, output int unsigned east_uid, output int unsigned west_uid,
                           output longint east_time, output longint west_time);
    int offset = 4 * target - 6;
    east_uid = reference.create(model_id(MODEL_STOPS - 1), stop_id(target), 0);
    west_uid = reference.create(model_id(0), stop_id(target), 0);
    if (offset < 0) begin
      west_time = now_cycle;
      queue_packet(WEST, west_uid);
      cycles(-offset);
      east_time = now_cycle;
      queue_packet(EAST, east_uid);
    end else begin
      east_time = now_cycle;
      queue_packet(EAST, east_uid);
      cycles(offset);
      west_time = now_cycle;
      queue_packet(WEST, west_uid);
    end
  endtask

  task automatic queue_packet(int lane, int unsigned uid);
    int stop = (lane == EAST) ? MODEL_STOPS - 1 : 0;
    reference.accept(uid);
    ring_model.enqueue(stop, lane, reference.flit_of(uid, 0));
    ring_model.enqueue(stop, lane, reference.flit_of(uid, 1));
  endtask

  // One fresh packet for the target on a lane, put in at a given cycle
  task automatic send_one(int target, int lane, longint due, output int unsigned uid);
    while (now_cycle < due) begin
      cycles(1);
    end
    uid = reference.create(model_id(lane == EAST ? MODEL_STOPS - 1 : 0), stop_id(target), 0);
    queue_packet(lane, uid);
  endtask

  function automatic int fate(int unsigned uid);
    return reference.first_fate.exists(uid) ? reference.first_fate[uid] : 0;
  endfunction

  task automatic test_phase();
    int unsigned east_uid;
    int unsigned west_uid;
    int unsigned fresh;
    longint      east_time;
    longint      west_time;
    int          last_winner [SEGMENT_STOPS];
    int          winner;
    int          loser_lane;
    program_segment();
    reference.track_fates = 1;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      last_winner[stop] = -1;
    end

    // Pairs of fresh packets. One is ejected whole, the other passes whole,
    // and at each stop the winning lane alternates
    for (int pair = 0; pair < 12; pair++) begin
      int target = pair % SEGMENT_STOPS;
      send_pair(target, east_uid, west_uid, east_time, west_time);
      cycles(24);
      if (fate(east_uid) == 0 || fate(west_uid) == 0) begin
        fail($sformatf("pair %0d did not reach stop %0d", pair, target));
      end else if (fate(east_uid) == fate(west_uid)) begin
        fail($sformatf("pair %0d at stop %0d: both packets %s", pair, target,
                       fate(east_uid) == 1 ? "ejected" : "passed"));
      end else begin
        winner = (fate(east_uid) == 1) ? EAST : WEST;
        if (winner == last_winner[target]) begin
          fail($sformatf("pair %0d at stop %0d: the %s lane won twice in a row", pair, target,
                         lane_name(winner)));
        end
        last_winner[target] = winner;
      end
      cycles(40);
    end

    // The packet that passed comes back a ring later. A fresh packet on the
    // other lane that arrives with it loses to its higher lap, and one that
    // arrives a cycle earlier keeps its second half against that lap. Pair
    // winners alternate, so the order lap, early, early, lap puts each case
    // on both lanes. Before a lap case a second pair, eight cycles behind
    // the first, moves the priority away from the lane that comes back, so
    // that only the lap can decide.
    for (int target = 0; target < SEGMENT_STOPS; target++) begin
      for (int step = 0; step < 4; step++) begin
        int          early = (step == 1 || step == 2) ? 1 : 0;
        longint      fresh_time;
        int unsigned second_east;
        int unsigned second_west;
        longint      second_east_time;
        longint      second_west_time;
        send_pair(target, east_uid, west_uid, east_time, west_time);
        if (early == 0) begin
          while (now_cycle < ((east_time < west_time) ? east_time : west_time) + 8) begin
            cycles(1);
          end
          send_pair(target, second_east, second_west, second_east_time, second_west_time);
        end
        cycles(12);
        loser_lane = (fate(east_uid) == 2) ? EAST : WEST;
        fresh_time = ((loser_lane == EAST) ? west_time : east_time) + 32 - early;
        send_one(target, (loser_lane == EAST) ? WEST : EAST, fresh_time, fresh);
        cycles(20);
        if (early == 0 && (fate(second_east) == 0 || fate(second_east) == fate(east_uid))) begin
          fail($sformatf("stop %0d: the same lane won two pairs in a row", target));
        end
        if (early == 0 && fate(fresh) != 2) begin
          fail($sformatf("stop %0d: a fresh packet won against one that had passed once", target));
        end
        if (early == 1 && fate(fresh) != 1) begin
          fail($sformatf("stop %0d: a fresh packet arriving alone was not ejected", target));
        end
        cycles(60);
      end
    end

    if (reference.split_packets != 0) begin
      fail($sformatf("%0d packets lost their second half to the other lane", reference.split_packets));
    end
    $display("FIGURE split_packets %0d", reference.split_packets);
    end_run();
  endtask

  // ===========================================================================
  // Injection starvation resolved by slot tags
  // ===========================================================================

  // Watch the stops that wait behind full traffic. Each must inject again
  // within the bound, which the tagged slot's round trip sets
  task automatic watch_injections(bit [SEGMENT_STOPS-1:0] starved, int length, int bound);
    longint last_seen [SEGMENT_STOPS];
    longint worst     [SEGMENT_STOPS];
    longint injected  [SEGMENT_STOPS];
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      last_seen[stop] = now_cycle;
      worst[stop]     = 0;
      injected[stop]  = 0;
    end
    repeat (length) begin
      cycles(1);
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        if (!starved[stop]) begin
          continue;
        end
        if (reference.last_injection[stop] > last_seen[stop]) begin
          if (injected[stop] > 0 && reference.last_injection[stop] - last_seen[stop] > worst[stop]) begin
            worst[stop] = reference.last_injection[stop] - last_seen[stop];
          end
          injected[stop]++;
          last_seen[stop] = reference.last_injection[stop];
        end else if (now_cycle - last_seen[stop] > 4 * bound) begin
          fail($sformatf("stop %0d has not injected for %0d cycles", stop, now_cycle - last_seen[stop]));
          last_seen[stop] = now_cycle;
        end
      end
    end
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      if (!starved[stop]) begin
        continue;
      end
      $display("stop %0d injected %0d flits, longest wait %0d cycles", stop, injected[stop], worst[stop]);
      if (worst[stop] > longest_wait) begin
        longest_wait = worst[stop];
      end
      if (injected[stop] < length / (2 * bound)) begin
        fail($sformatf("stop %0d injected only %0d flits against full traffic", stop, injected[stop]));
      end
      if (worst[stop] > bound) begin
        fail($sformatf("stop %0d waited %0d cycles between injections, bound %0d", stop, worst[stop], bound));
      end
    end
  endtask

  longint longest_wait = 0;

  task automatic test_starve();
    // A wait of 20 cycles sets bit 2 of the stop's wait register, which no
    // other run sets, so that the reference model's check of each tag against
    // TAG_WAIT sees it (surviving mutant: tag_wait_q[2] stuck at 0)
    int tag_wait = 20;
    int bound    = tag_wait + 32 + 12;
    program_segment(3, tag_wait);

    // Stop 0 fills every eastbound slot with packets for stop 3, and stop 1
    // sends eastbound past the segment
    traffic(stop_id(0), 100, DEST_FIXED, stop_id(3));
    cycles(100);
    traffic(stop_id(1), 100, DEST_FIXED, model_id(2));
    watch_injections(4'b0010, 1500, bound);
    drain();

    // Stop 0 fills every eastbound slot for a model stop, and stops 1 to 3
    // all wait, so each tagged slot passes other waiting stops on its way back
    traffic(stop_id(0), 100, DEST_FIXED, model_id(1));
    cycles(100);
    for (int stop = 1; stop < SEGMENT_STOPS; stop++) begin
      traffic(stop_id(stop), 100, DEST_FIXED, model_id(2));
    end
    watch_injections(4'b1110, 1500, bound);
    drain();

    // The same westbound, from stop 3
    traffic(stop_id(3), 100, DEST_FIXED, model_id(MODEL_STOPS - 2));
    cycles(100);
    for (int stop = 0; stop < SEGMENT_STOPS - 1; stop++) begin
      traffic(stop_id(stop), 100, DEST_FIXED, model_id(MODEL_STOPS - 3));
    end
    watch_injections(4'b0111, 1500, bound);

    $display("FIGURE starved_inject_wait_cycles %0d", longest_wait);
    end_run();
  endtask

  // ===========================================================================
  // Each reset alone in mid-traffic
  // ===========================================================================

  task automatic random_traffic(int rate);
    for (int id = 0; id < RING_STOPS; id++) begin
      traffic(id, rate, DEST_RANDOM);
    end
    all_ready(READY_DROPS, 85);
  endtask

  // An AXI4-Lite access in the first agent cycle after a reset
  task automatic access_after_reset(string what);
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  expected_response;
    int unsigned write_index;
    int unsigned read_index;
    expected_response = reference.write(12'h00C, 32'h0000_0031, 4'hF);
    write_index = post_write(12'h00C, 32'h0000_0031, 4'hF);
    read_index  = post_read(12'h008);
    void'(reference.read_known(12'h008, expected, response));
    wait_write(write_index, response);
    if (response !== expected_response) begin
      fail($sformatf("%s: the first write answered %b", what, response));
    end
    wait_read(read_index, data, response);
    if (response !== 2'b00 || data !== expected) begin
      fail($sformatf("%s: the first read returned %h (%b), expected %h", what, data, response, expected));
    end
    check_register(12'h00C);
  endtask

  // Agent reset during each phase of a write and of a read
  task automatic agent_reset_during_axi();
    logic [1:0]  response;
    logic [31:0] data;
    int unsigned index;
    for (int phase = 0; phase < 7; phase++) begin
      logic [31:0] value = 32'(8 + phase);
      logic [1:0]  expected;
      after_aclk();
      address_delay  = (phase == 2) ? 4 : 0;
      data_delay     = (phase == 1) ? 4 : 0;
      response_delay = (phase >= 3) ? 6 : 0;
      if (phase < 5) begin
        expected = reference.write(12'h008, value, 4'hF);
        index = post_write(12'h008, value, 4'hF);
        case (phase)
          0: ;                                        // reset with the request
          1: while (!aw_done || w_done) cycles(1);    // address taken, data not
          2: while (!w_done || aw_done) cycles(1);    // data taken, address not
          3: while (write_answers.size() == 0) cycles(1);
          default: while (!axi_bvalid) cycles(1);     // response waiting for ready
        endcase
        agent_reset_pulse(6);
        wait_write(index, response);
        if (response !== expected) begin
          fail($sformatf("agent reset in write phase %0d: response %b", phase, response));
        end
      end else begin
        index = post_read(12'h008);
        if (phase == 6) begin
          while (read_answers.size() == 0) cycles(1);
        end
        agent_reset_pulse(6);
        wait_read(index, data, response);
        if (response !== 2'b00 || data !== reference.lap_limit) begin
          fail($sformatf("agent reset in read phase %0d: read %h (%b), expected %h", phase, data,
                         response, reference.lap_limit));
        end
      end
      address_delay  = 0;
      data_delay     = 0;
      response_delay = 0;
      check_register(12'h008);
    end
  endtask

  // ===========================================================================
  // Ring reset against a release credit
  // ===========================================================================

  // The ring reset falls just after an aclk edge at which the stop delivered
  // a packet, so its release credit is high when aclk stops. After the reset
  // the agent waits until the egress FIFO is full and then takes everything.
  // Of the packets sent, all but the FIFO's four stay in the ejection
  // buffer, which CREDIT_USED shows.
  localparam int EGRESS_DEPTH   = 4;
  localparam int STALL_PACKETS  = 8;

  task automatic ring_reset_at_credit();
    real offsets [SEGMENT_STOPS] = '{0.10, 0.30, 0.55, 0.80};
    for (int target = 0; target < SEGMENT_STOPS; target++) begin
      string       what = $sformatf("ring reset %0.2f ns after a delivery at stop %0d", offsets[target], target);
      longint      start;
      longint      first;
      int          taken;
      logic [31:0] used;
      logic [1:0]  response;

      // A steady stream into the target
      all_ready(READY_ALWAYS);
      for (int stop = 0; stop < 3; stop++) begin
        traffic(model_id(3 * stop), 100, DEST_FIXED, stop_id(target));
      end
      cycles(200);
      start = now_cycle;
      do begin
        after_aclk();
      end while (last_delivery[target] != now_cycle && now_cycle - start < 400);
      if (last_delivery[target] != now_cycle) begin
        fail($sformatf("%s: the stop delivered nothing in %0d cycles", what, now_cycle - start));
      end
      into_cycle(offsets[target]);
      hold_low(RING_INPUT, 4);
      stop_traffic();

      // Stall, fill, then release the agent
      program_segment();
      ready_mode[target] = READY_NEVER;
      first = delivered_count[target];
      for (int stop = 0; stop < STALL_PACKETS / 2; stop++) begin
        traffic(model_id(2 * stop), 100, DEST_FIXED, stop_id(target), 2);
      end
      cycles(300);
      read_register(12'(12'h020 + 4 * target), used, response);
      taken = STALL_PACKETS - int'(used) / 2;
      $display("%s: the egress FIFO took %0d packets while the agent stalled", what, taken);
      if (int'(used) != 2 * (STALL_PACKETS - EGRESS_DEPTH)) begin
        fail($sformatf("%s: CREDIT_USED is %0d with the agent stalled, so the egress FIFO took %0d of %0d packets, depth %0d",
                       what, used, taken, STALL_PACKETS, EGRESS_DEPTH));
      end
      if (delivered_count[target] != first) begin
        fail($sformatf("%s: %0d packets delivered while agent%0d_out_ready was low", what,
                       delivered_count[target] - first, target));
      end
      ready_mode[target] = READY_ALWAYS;
      start = now_cycle;
      while (delivered_count[target] - first < STALL_PACKETS && now_cycle - start < 400) begin
        cycles(1);
      end
      cycles(40);
      if (delivered_count[target] - first != STALL_PACKETS) begin
        fail($sformatf("%s: %0d of the %0d packets sent after the reset were delivered", what,
                       delivered_count[target] - first, STALL_PACKETS));
      end
    end
  endtask

  task automatic test_reset_each();
    longint      start;
    longint      first;
    int          run;
    probe_release = 1;
    program_segment();

    // Ring reset in mid-traffic, then an access at once
    random_traffic(40);
    cycles(900);
    ring_reset_pulse(12);
    access_after_reset("ring reset");
    program_segment();
    random_traffic(40);
    cycles(900);

    // Agent reset in mid-traffic
    agent_reset_pulse(12);
    access_after_reset("agent reset");
    cycles(900);

    // Power reset in mid-traffic. Stops 0 and 2 are throttled before it and
    // inject again while it is applied. Stops 0 and 1 are throttled from the
    // first power cycle after it. Stops 0 and 2 send outside the segment,
    // where every flit they inject is seen.
    traffic(stop_id(0), 60, DEST_OUTSIDE);
    traffic(stop_id(2), 60, DEST_OUTSIDE);
    cycles(150);
    throttle_request = 4'b0101;
    cycles(200);
    start = now_cycle;
    rst_power_n   = 1'b0;

    // The power reset asserts two pclk edges after the input falls and
    // clears the sampled throttle there, so it is read four power cycles in
    cycles(16);
    expect_register(12'h018, 32'h0000_0000, "THROTTLE during the power reset");
    while (now_cycle - start < 24) begin
      cycles(1);
    end
    throttle_request = 4'b0011;
    rst_power_n   = 1'b1;
    cycles(8);
    for (int stop = 0; stop < SEGMENT_STOPS; stop += 2) begin
      if (reference.last_injection[stop] <= start) begin
        fail($sformatf("stop %0d did not inject while the power reset cleared its throttle", stop));
      end
    end
    cycles(56);
    expect_register(12'h018, 32'h0000_0003, "THROTTLE after the power reset");
    throttle_request = 4'b0000;
    cycles(400);

    // Agent reset in each phase of an AXI4-Lite write and read
    stop_traffic();
    drain();
    agent_reset_during_axi();

    // Agent reset with the egress FIFO full and the agent not ready
    ready_mode[1] = READY_NEVER;
    for (int stop = 0; stop < 6; stop++) begin
      traffic(model_id(stop * 2), 100, DEST_FIXED, stop_id(1), 6);
    end
    cycles(700);
    agent_reset_pulse(6);
    ready_mode[1] = READY_ALWAYS;
    first = delivered_count[1];
    start = now_cycle;
    while (delivered_count[1] == first && now_cycle - start < 200) begin
      cycles(1);
    end
    first = delivered_count[1];
    cycles(40);
    run = int'(delivered_count[1] - first);
    $display("after the agent reset stop 1 delivered %0d packets in 20 agent cycles", run);
    if (run < 20) begin
      fail($sformatf("stop 1 delivered %0d packets in the 20 agent cycles after the agent reset", run));
    end
    drain();

    ring_reset_at_credit();
    end_run();
  endtask

  // ===========================================================================
  // Resets at their minimum length
  // ===========================================================================

  // Each stop sends to one destination at full rate, two pairs ending in the
  // segment and two at model stops, on both lanes. After each reset the
  // first packet that each stop accepts must reach its destination, which a
  // pair still waiting for the second half of a cut packet never does.
  localparam int PAIR_LIMIT = 400;

  task automatic agent_reset_in_split();
    real         offsets [3] = '{0.10, 0.45, 0.80};
    logic [3:0]  dest  [SEGMENT_STOPS];
    int unsigned probe [SEGMENT_STOPS];
    longint      released;
    longint      start;
    dest[0] = model_id(1);
    dest[1] = stop_id(3);
    dest[2] = stop_id(0);
    dest[3] = model_id(MODEL_STOPS - 2);
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      traffic(stop_id(stop), 100, DEST_FIXED, dest[stop]);
    end
    all_ready(READY_DROPS, 85);

    for (int cycle = 0; cycle < 2; cycle++) begin
      foreach (offsets[index]) begin
        string what = $sformatf("agent reset %0d ring cycles and %0.2f ns after an aclk edge", cycle, offsets[index]);
        cycles(40);
        after_aclk();
        cycles(cycle);
        into_cycle(offsets[index]);
        hold_low(AGENT_INPUT, AGENT_RESET_CYCLES);
        while (agent_sync != 2'b11) begin
          cycles(1);
        end
        released = now_cycle;

        // First packet of each pair after the reset
        start = now_cycle;
        while (now_cycle - start < 100) begin
          bit all_seen = 1;
          for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
            all_seen &= last_accept_at[stop] > released;
          end
          if (all_seen) begin
            break;
          end
          cycles(1);
        end
        for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
          probe[stop] = (last_accept_at[stop] > released) ? last_accepted[stop] : 0;
          if (probe[stop] == 0) begin
            fail($sformatf("%s: stop %0d took no packet in the 100 ring cycles after the release", what, stop));
          end
        end

        // A delivered packet leaves the reference, and one lost after the
        // reset is reported there
        start = now_cycle;
        while (now_cycle - start < PAIR_LIMIT) begin
          bit all_done = 1;
          for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
            all_done &= !reference.packets.exists(probe[stop]);
          end
          if (all_done) begin
            break;
          end
          cycles(1);
        end
        for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
          if (probe[stop] != 0 && reference.packets.exists(probe[stop])) begin
            fail($sformatf("%s: pair from stop %0d to ring ID %0d hangs, its packet %0d accepted in cycle %0d is not delivered %0d cycles later",
                           what, stop, dest[stop], probe[stop], reference.packets[probe[stop]].accept_cycle, PAIR_LIMIT));
          end
        end
      end
    end
    stop_traffic();
    all_ready(READY_ALWAYS);
    drain();
  endtask

  task automatic test_reset_min();
    probe_release = 1;
    program_segment();
    agent_reset_in_split();
    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < 4; phase++) begin
        random_traffic(45);
        cycles(100 + int'(random_below(150)));
        wait_phase(phase);
        case (kind)
          0: ring_reset_pulse(4);
          1: agent_reset_pulse(AGENT_RESET_CYCLES);
          2: power_reset_pulse(POWER_RESET_CYCLES);
          default: begin
            rst_ring_n  = 1'b0;
            rst_agent_n = 1'b0;
            rst_power_n = 1'b0;
            cycles(4);
            rst_ring_n  = 1'b1;
            rst_agent_n = 1'b1;
            cycles(4);
            rst_power_n = 1'b1;
          end
        endcase
        access_after_reset($sformatf("reset kind %0d in phase %0d", kind, phase));
        if (kind == 0 || kind == 3) begin
          program_segment();
        end
      end
    end
    end_run();
  endtask

  // ===========================================================================
  // Traffic offered before the stops are enabled
  // ===========================================================================

  task automatic test_enable();
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      traffic(stop_id(stop), 100, DEST_OUTSIDE);
    end
    cycles(300);
    program_segment(3, 64, 17, 64, 4'b0101);
    cycles(300);
    if (accepted_count[0] == 0 || accepted_count[2] == 0) begin
      fail("enabled stops 0 and 2 took no packets");
    end
    if (accepted_count[1] != 0 || accepted_count[3] != 0) begin
      fail("stops 1 or 3 took packets while not enabled");
    end
    write_register(12'h000, 32'h0000_000F);
    cycles(300);
    if (accepted_count[1] == 0 || accepted_count[3] == 0) begin
      fail("stops 1 and 3 took no packets once enabled");
    end
    end_run();
  endtask

  // ===========================================================================
  // CREDIT_LIMIT lowered below the slots in use
  // ===========================================================================

  // Every stop of the ring sends to one target, the segment's stops in 60%
  // of agent cycles and the model stops in 30%, while the target's agent
  // takes a packet in 30%. At a limit of 64 the buffer then fills mostly
  // with out-of-order flits, which are admitted up to 47 slots. The limit is
  // written below the slots in use, no packet is offered after it, and the
  // agent takes every packet.
  localparam int LOWER_LOAD_FIRST  = 2000;
  localparam int LOWER_LOAD_LAST   = 4000;
  localparam int LOWER_USED_LOW    = 37;
  localparam int LOWER_USED_HIGH   = 47;
  localparam int LOWER_TAG_WAIT    = 64;
  localparam int LOWER_REFILL      = 4;
  localparam int LOWER_WATCH       = 600;
  localparam int LOWER_ROUNDS      = 3;

  longint longest_lowered_drain = 0;

  // Drain bound. With the agent ready in every cycle, an expected packet
  // that is complete in the buffer leaves within a few agent cycles.
  // Otherwise the oldest packet of some source has an in-order flit on the
  // ring, which reaches the stop within a lap and is ejected unless the
  // other lane's flit is ejected in that cycle. So each lap ejects a flit
  // and each two laps complete a packet, once the queue heads have had
  // their tagged slots (TAG_WAIT, a lap and the segment's depth).
  function automatic longint drain_bound(int packets);
    return 2 * LAP_CYCLES * longint'(packets) + LOWER_TAG_WAIT + LAP_CYCLES + 2 * SEGMENT_STOPS;
  endfunction

  function automatic string oldest_waiting(int target);
    string text = "";
    for (int source = 0; source < RING_STOPS; source++) begin
      if (reference.pending[source][stop_id(target)].size() > 0) begin
        int unsigned uid = reference.pending[source][stop_id(target)][0];
        int          seq = reference.packets[uid].seq;
        text = {text, (seq < 0) ? $sformatf(" %0d:queued", source) : $sformatf(" %0d:%0d", source, seq)};
      end
    end
    return text;
  endfunction

  task automatic lowered_limit(int target, int limit, int lap);
    string       what = $sformatf("CREDIT_LIMIT %0d written at stop %0d under load, LAP_LIMIT %0d", limit,
                                  target, lap);
    logic [11:0] used_address = 12'(12'h020 + 4 * target);
    logic [31:0] used;
    logic [31:0] used_at_write;
    logic [1:0]  response;
    longint      start;
    longint      written;
    longint      delivered;
    longint      bound;
    int          peak;
    program_segment(lap, LOWER_TAG_WAIT, 17, 64);
    all_ready(READY_ALWAYS);
    ready_mode[target] = READY_RANDOM;
    ready_rate[target] = 30;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      offer_rate[stop] = 100;
      traffic(stop_id(stop), 60, DEST_FIXED, stop_id(target));
    end
    for (int stop = 0; stop < MODEL_STOPS; stop++) begin
      traffic(model_id(stop), 30, DEST_FIXED, stop_id(target));
    end

    // Load until the buffer holds 37 to 47 slots
    start = now_cycle;
    cycles(LOWER_LOAD_FIRST);
    do begin
      read_register(used_address, used_at_write, response);
    end while ((used_at_write < LOWER_USED_LOW || used_at_write > LOWER_USED_HIGH) &&
               now_cycle - start < LOWER_LOAD_LAST);
    if (used_at_write <= limit) begin
      fail($sformatf("%s: CREDIT_USED reads %0d after %0d ring cycles of load, not above the new limit", what,
                     used_at_write, now_cycle - start));
    end

    // Lower the limit, offer nothing more and take every packet
    stop_traffic();
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      offer_queue[stop].delete();
    end
    ready_mode[target] = READY_ALWAYS;
    write_register(12'h014, 32'(limit));
    written   = now_cycle;
    delivered = delivered_count[target];
    bound     = drain_bound(reference.outstanding());
    note($sformatf("%s: CREDIT_USED %0d after %0d ring cycles of load, %0d packets outstanding, drain bound %0d ring cycles",
                   what, used_at_write, written - start, reference.outstanding(), bound));
    while (!idle() && now_cycle - written < bound) begin
      cycles(1);
    end
    if (!idle()) begin
      read_register(used_address, used, response);
      fail($sformatf("%s: %0d packets outstanding %0d ring cycles after the write, CREDIT_USED %0d (%0d at the write), %0d delivered since the write and none for the last %0d ring cycles; oldest waiting (source:seq)%s",
                     what, reference.outstanding(), now_cycle - written, used, used_at_write,
                     delivered_count[target] - delivered, now_cycle - last_delivery[target],
                     oldest_waiting(target)));
      written = now_cycle;
      write_register(12'h014, 32'd64);
      drain();
      note($sformatf("%s: drained %0d ring cycles after CREDIT_LIMIT 64 was written", what, now_cycle - written));
      write_register(12'h014, 32'(limit));
    end else begin
      note($sformatf("%s: every packet delivered %0d ring cycles after the write", what, now_cycle - written));
      if (now_cycle - written > longest_lowered_drain) begin
        longest_lowered_drain = now_cycle - written;
      end
    end
    wait_used(target, 0, what);

    // A refill with the agent stalled stops at the new limit
    ready_mode[target] = READY_NEVER;
    for (int id = 0; id < RING_STOPS; id++) begin
      traffic(id, 100, DEST_FIXED, stop_id(target), LOWER_REFILL);
    end
    peak  = 0;
    start = now_cycle;
    while (now_cycle - start < LOWER_WATCH) begin
      read_register(used_address, used, response);
      if (int'(used) > peak) begin
        peak = int'(used);
      end
    end
    note($sformatf("%s: refill peaked at %0d slots", what, peak));
    if (peak > limit) begin
      fail($sformatf("%s: CREDIT_USED read %0d above CREDIT_LIMIT %0d in a refill after the drain", what, peak,
                     limit));
    end else if (peak < limit) begin
      fail($sformatf("%s: CREDIT_USED peaked at %0d in a refill after the drain, below CREDIT_LIMIT %0d", what,
                     peak, limit));
    end
    ready_mode[target] = READY_ALWAYS;
    drain();
    write_register(12'h014, 32'd64);
  endtask

  // ===========================================================================
  // Clamped limits and traffic at the lowest legal values
  // ===========================================================================

  task automatic test_clamp();
    logic [31:0] floor_values  [8] = '{0, 16, 17, 40, 62, 63, 127, 32'hFFFF_FFFF};
    logic [31:0] credit_values [8] = '{0, 18, 19, 50, 64, 65, 127, 32'hFFFF_FF80};
    logic [31:0] lap_values    [6] = '{0, 1, 7, 15, 16, 32'hFFFF_FFFF};
    logic [31:0] wait_values   [6] = '{0, 1, 200, 255, 256, 32'h0000_01FF};
    int          first_target;
    int          first_lap;
    int          lowered [LOWER_ROUNDS];
    foreach (floor_values[index]) begin
      write_register(12'h010, floor_values[index]);
      check_register(12'h010);
    end
    foreach (credit_values[index]) begin
      write_register(12'h014, credit_values[index]);
      check_register(12'h014);
    end
    foreach (lap_values[index]) begin
      write_register(12'h008, lap_values[index]);
      check_register(12'h008);
    end
    foreach (wait_values[index]) begin
      write_register(12'h00C, wait_values[index]);
      check_register(12'h00C);
    end

    // Only in-order flits while CREDIT_LIMIT is not above ADMIT_FLOOR
    program_segment();
    in_order_admission();

    // CREDIT_LIMIT lowered below the slots in use, at three stops
    first_target = int'(random_below(SEGMENT_STOPS));
    first_lap    = int'(random_below(3));
    foreach (lowered[round]) begin
      lowered[round] = 19 + int'(random_below(6));
    end
    foreach (lowered[round]) begin
      lowered_limit((first_target + round) % SEGMENT_STOPS, lowered[round], 1 + (first_lap + round) % 3);
    end
    $display("FIGURE lowered_limit_drain_cycles %0d", longest_lowered_drain);

    // Lowest legal values under heavy traffic towards the segment
    program_segment(1, 1, 17, 19);
    check_configuration();
    for (int id = 0; id < RING_STOPS; id++) begin
      traffic(id, 60, DEST_SEGMENT);
    end
    all_ready(READY_RANDOM, 60);
    cycles(5000);
    end_run();
  endtask

  // ===========================================================================
  // Reservation scenarios of the protocol models
  // ===========================================================================

  // Model stop 11 reaches each segment stop eastbound and model stop 0
  // westbound, as in send_pair
  localparam int EAST_SOURCE = MODEL_STOPS - 1;
  localparam int WEST_SOURCE = 0;

  // Lane that holds the priority of each stop. Every stop starts eastbound
  // after the ring reset, and the directed scenarios let only their tie
  // pairs move it.
  int priority_lane [SEGMENT_STOPS];

  function automatic int unsigned send_from(int model_stop, int target);
    logic [3:0]  source = model_id(model_stop);
    int          lane   = lane_of(source, stop_id(target));
    int unsigned uid    = reference.create(source, stop_id(target), 0);
    reference.accept(uid);
    ring_model.enqueue(model_stop, lane, reference.flit_of(uid, 0));
    ring_model.enqueue(model_stop, lane, reference.flit_of(uid, 1));
    return uid;
  endfunction

  function automatic int half_fate(int unsigned uid, int half, int index);
    if (reference.arrival_count(uid, half) <= index) begin
      return -1;
    end
    return reference.arrival_of(uid, half, index).ejected ? 1 : 0;
  endfunction

  function automatic longint arrival_cycle(int unsigned uid, int half, int index);
    if (reference.arrival_count(uid, half) <= index) begin
      return -1;
    end
    return reference.arrival_of(uid, half, index).cycle;
  endfunction

  task automatic wait_arrivals(int unsigned uid, int half, int count, string what);
    longint start = now_cycle;
    while (reference.arrival_count(uid, half) < count && now_cycle - start < 4 * LAP_CYCLES) begin
      cycles(1);
    end
    if (reference.arrival_count(uid, half) < count) begin
      fail($sformatf("%s: half %0d of packet %0d arrived %0d times, expected %0d", what, half, uid,
                     reference.arrival_count(uid, half), count));
    end
  endtask

  task automatic wait_packet(int unsigned uid, int count, string what);
    wait_arrivals(uid, 0, count, what);
    wait_arrivals(uid, 1, count, what);
  endtask

  function automatic void expect_fate(int unsigned uid, int half, int index, bit ejected, string what);
    int seen = half_fate(uid, half, index);
    string seen_name = (seen < 0) ? "missing" : ((seen == 1) ? "ejected" : "passed");
    string want_name = ejected ? "ejected" : "passed";
    if (seen != int'(ejected)) begin
      fail($sformatf("%s: half %0d of packet %0d was %s at arrival %0d, expected %s", what, half, uid,
                     seen_name, index + 1, want_name));
    end
  endfunction

  task automatic read_counter(int stop, int kind, output logic [31:0] value);
    logic [1:0] response;
    read_register(counter_address(stop, kind), value, response);
    if (response !== 2'b00) begin
      fail($sformatf("counter %0d.%0d answered %b", stop, kind, response));
    end
  endtask

  task automatic wait_used(int stop, int expected, string what);
    logic [31:0] used;
    logic [1:0]  response;
    longint      start = now_cycle;
    do begin
      cycles(8);
      read_register(12'(12'h020 + 4 * stop), used, response);
    end while (int'(used) != expected && now_cycle - start < 600);
    if (int'(used) != expected) begin
      fail($sformatf("%s: CREDIT_USED of stop %0d is %0d, expected %0d", what, stop, used, expected));
    end
  endtask

  task automatic wait_idle(string what);
    longint start = now_cycle;
    while (!idle() && now_cycle - start < 2000) begin
      cycles(1);
    end
    if (!idle()) begin
      fail($sformatf("%s: %0d packets still outstanding", what, reference.outstanding()));
    end
  endtask

  // Four packets fill the egress FIFO of a stop whose agent is not ready,
  // and later packets stay in its ejection buffer
  task automatic fill_egress(int target, int model_stop, string what);
    int unsigned uid;
    ready_mode[target] = READY_NEVER;
    for (int index = 0; index < 4; index++) begin
      uid = send_from(model_stop, target);
    end
    wait_packet(uid, 1, what);
    wait_used(target, 0, what);
  endtask

  // Cycles from putting a packet into model stop 11 or 0 to its first half
  // in the target's input register, as the last pair measured them
  longint travel [2];

  task automatic meet(int target, string what, output int unsigned east_uid, output int unsigned west_uid);
    longint east_time;
    longint west_time;
    send_pair(target, east_uid, west_uid, east_time, west_time);
    wait_packet(east_uid, 1, what);
    wait_packet(west_uid, 1, what);
    if (arrival_cycle(east_uid, 0, 0) != arrival_cycle(west_uid, 0, 0)) begin
      fail($sformatf("%s: the pair reached stop %0d in cycles %0d and %0d", what, target,
                     arrival_cycle(east_uid, 0, 0), arrival_cycle(west_uid, 0, 0)));
    end
    travel[EAST] = arrival_cycle(east_uid, 0, 0) - east_time;
    travel[WEST] = arrival_cycle(west_uid, 0, 0) - west_time;
  endtask

  // Where both are admitted, the lane with the priority wins both halves
  // and the priority moves to the other lane
  task automatic tie_pair(int target, string what, output int unsigned winner, output int unsigned loser);
    int unsigned east_uid;
    int unsigned west_uid;
    int          winner_lane = priority_lane[target];
    meet(target, what, east_uid, west_uid);
    winner = (winner_lane == EAST) ? east_uid : west_uid;
    loser  = (winner_lane == EAST) ? west_uid : east_uid;
    expect_fate(winner, 0, 0, 1, {what, ", lane with priority"});
    expect_fate(winner, 1, 0, 1, {what, ", lane with priority"});
    expect_fate(loser, 0, 0, 0, {what, ", lane without priority"});
    expect_fate(loser, 1, 0, 0, {what, ", lane without priority"});
    priority_lane[target] = (winner_lane == EAST) ? WEST : EAST;
  endtask

  task automatic set_priority(int target, int lane);
    int unsigned winner;
    int unsigned loser;
    if (priority_lane[target] != lane) begin
      ready_mode[target] = READY_ALWAYS;
      tie_pair(target, "priority move", winner, loser);
      wait_idle("priority move");
    end
  endtask

  // The pair's loser takes the reservation with its first half, and its
  // second half, one cycle behind, must not take another. The loser comes
  // back a lap later, finds free slots and is ejected by the ordinary rules,
  // which ends the reservation. With a lead of zero or more the agent takes
  // packets again that many cycles before the loser returns, so that a slot
  // of the winner is set aside around the cycle of that eject. The pair
  // starts in a cycle with the given clock_phase.
  task automatic reservation_round(int target, int lead, int phase, string what);
    int unsigned winner;
    int unsigned loser;
    longint      back;
    logic [31:0] reservations_old;
    logic [31:0] reservations_new;
    read_counter(target, RESERVATIONS, reservations_old);
    fill_egress(target, 2, what);
    wait_phase(phase);
    tie_pair(target, what, winner, loser);
    back = arrival_cycle(loser, 0, 0) + LAP_CYCLES;
    if (lead >= 0) begin
      while (now_cycle < back - lead) begin
        cycles(1);
      end
      ready_mode[target] = READY_ALWAYS;
    end
    wait_packet(loser, 2, what);
    expect_fate(loser, 0, 1, 1, {what, ", reservation holder on its next arrival"});
    expect_fate(loser, 1, 1, 1, what);
    read_counter(target, RESERVATIONS, reservations_new);
    if (reservations_new != reservations_old + 1) begin
      fail($sformatf("%s: RESERVATIONS of stop %0d went from %0d to %0d, expected one more", what, target,
                     reservations_old, reservations_new));
    end
    ready_mode[target] = READY_ALWAYS;
    wait_idle(what);
    wait_used(target, 0, what);
  endtask

  // A holder with its slot set aside arrives together with the second half
  // of a packet on the other lane whose first half was ejected in the cycle
  // before. The holder goes first. The packet at that place of the stream
  // carries the holder's sequence number and half, so only the source
  // tells them apart.
  localparam int STREAM_PACKETS = 5;
  localparam int STREAM_MATCH   = 2;

  task automatic holder_order(int target, int holder_lane);
    string       what = $sformatf("holder order at stop %0d, %s holder", target, lane_name(holder_lane));
    int          stream_lane   = (holder_lane == WEST) ? EAST : WEST;
    int          stream_source = (holder_lane == WEST) ? EAST_SOURCE : WEST_SOURCE;
    int          holder_source = (holder_lane == WEST) ? WEST_SOURCE : EAST_SOURCE;
    logic [3:0]  stream_id     = model_id(stream_source);
    logic [3:0]  holder_id     = model_id(holder_source);
    int          offset;
    int unsigned uid;
    int unsigned holder;
    int unsigned winner;
    int unsigned stream [STREAM_PACKETS];
    longint      back;
    longint      start;
    logic [31:0] reservations_old;
    logic [31:0] reservations_new;
    set_priority(target, stream_lane);
    ready_mode[target] = READY_ALWAYS;

    // Line up the sequence numbers of both sources
    offset = (reference.source_seq[holder_id][stop_id(target)] - reference.source_seq[stream_id][stop_id(target)]
              - 1 - STREAM_MATCH + 3 * SEQ_MODULO / 2) % SEQ_MODULO - SEQ_MODULO / 2;
    repeat ((offset > 0) ? offset : 0) begin
      uid = send_from(stream_source, target);
      cycles(4);
    end
    repeat ((offset < 0) ? -offset : 0) begin
      uid = send_from(holder_source, target);
      cycles(4);
    end
    wait_idle(what);

    read_counter(target, RESERVATIONS, reservations_old);
    tie_pair(target, what, winner, holder);
    back = arrival_cycle(holder, 0, 0) + LAP_CYCLES;

    // The stream's packet STREAM_MATCH sends its first half a cycle ahead of
    // the holder and its second half with it
    start = back - 1 - 2 * STREAM_MATCH - travel[stream_lane];
    if (start <= now_cycle) begin
      fail($sformatf("%s: the stream would have to start in cycle %0d, now %0d", what, start, now_cycle));
    end
    while (now_cycle < start) begin
      cycles(1);
    end
    for (int index = 0; index < STREAM_PACKETS; index++) begin
      stream[index] = send_from(stream_source, target);
    end
    wait_packet(holder, 2, what);
    wait_packet(stream[STREAM_MATCH], 1, what);
    if (arrival_cycle(stream[STREAM_MATCH], 0, 0) != back - 1 ||
        arrival_cycle(stream[STREAM_MATCH], 1, 0) != back) begin
      fail($sformatf("%s: the stream reached stop %0d in cycles %0d and %0d, the holder in %0d", what, target,
                     arrival_cycle(stream[STREAM_MATCH], 0, 0), arrival_cycle(stream[STREAM_MATCH], 1, 0), back));
    end
    expect_fate(stream[STREAM_MATCH], 0, 0, 1, {what, ", first half ahead of the holder"});
    expect_fate(holder, 0, 1, 1, {what, ", reservation holder on its next arrival"});
    expect_fate(stream[STREAM_MATCH], 1, 0, 0, {what, ", second half beside the holder"});
    expect_fate(holder, 1, 1, 1, what);
    wait_arrivals(stream[STREAM_MATCH], 1, 2, what);
    expect_fate(stream[STREAM_MATCH], 1, 1, 1, {what, ", second half a lap later"});
    read_counter(target, RESERVATIONS, reservations_new);
    if (reservations_new != reservations_old + 1) begin
      fail($sformatf("%s: RESERVATIONS of stop %0d went from %0d to %0d, expected one more", what, target,
                     reservations_old, reservations_new));
    end
    wait_idle(what);
  endtask

  // Both lanes bring an in-order flit at the lap limit to a stop whose
  // buffer is full to CREDIT_LIMIT, so both pass and both claim in one
  // cycle. The lane with the priority takes the reservation. One released
  // packet then frees a slot for the holder and one general slot, and on
  // the next arrival the holder is ejected while the other, admissible
  // too, passes. Ten in-order packets fill the buffer to FULL_LIMIT.
  localparam int FULL_LIMIT = 20;

  task automatic two_claims(int target, int lane);
    string       what = $sformatf("two claims at stop %0d, %s priority", target, lane_name(lane));
    int unsigned uid;
    int unsigned east_uid;
    int unsigned west_uid;
    int unsigned holder;
    int unsigned other;
    logic [31:0] reservations_old;
    logic [31:0] reservations_new;
    set_priority(target, lane);
    write_register(12'h014, 32'(FULL_LIMIT));
    fill_egress(target, 2, what);

    // First packets of ten sources, one at a time so that no two meet
    for (int model_stop = 1; model_stop <= 10; model_stop++) begin
      uid = send_from(model_stop, target);
      wait_packet(uid, 1, what);
      expect_fate(uid, 0, 0, 1, {what, ", filling the buffer"});
      expect_fate(uid, 1, 0, 1, {what, ", filling the buffer"});
    end
    wait_used(target, FULL_LIMIT, what);

    read_counter(target, RESERVATIONS, reservations_old);
    meet(target, what, east_uid, west_uid);
    for (int half = 0; half < 2; half++) begin
      expect_fate(east_uid, half, 0, 0, {what, ", full buffer"});
      expect_fate(west_uid, half, 0, 0, {what, ", full buffer"});
    end
    holder = (lane == EAST) ? east_uid : west_uid;
    other  = (lane == EAST) ? west_uid : east_uid;
    ready_budget[target] = 1;
    ready_mode[target]   = READY_COUNT;
    read_counter(target, RESERVATIONS, reservations_new);
    if (reservations_new != reservations_old + 1) begin
      fail($sformatf("%s: RESERVATIONS of stop %0d went from %0d to %0d, expected one more", what, target,
                     reservations_old, reservations_new));
    end
    wait_packet(holder, 2, what);
    wait_packet(other, 2, what);
    if (arrival_cycle(holder, 0, 1) != arrival_cycle(other, 0, 1)) begin
      fail($sformatf("%s: the pair came back in cycles %0d and %0d", what, arrival_cycle(holder, 0, 1),
                     arrival_cycle(other, 0, 1)));
    end
    expect_fate(holder, 0, 1, 1, {what, ", reservation holder on its next arrival"});
    expect_fate(other, 0, 1, 0, {what, ", lane without priority beside the holder"});
    expect_fate(holder, 1, 1, 1, {what, ", second half of the holder's packet"});
    expect_fate(other, 1, 1, 0, {what, ", lane without priority"});

    ready_mode[target] = READY_ALWAYS;
    wait_idle(what);
    write_register(12'h014, 32'd64);

    // Neither cycle was a choice by priority, so the lane keeps it
    ready_mode[target] = READY_ALWAYS;
    tie_pair(target, {what, ", priority afterwards"}, east_uid, west_uid);
    wait_idle(what);
  endtask

  // With CREDIT_LIMIT not above ADMIT_FLOOR only in-order flits are
  // admitted. Each source in turn sends to every segment stop at once, so
  // that no two flits meet at a stop. A model stop sends two packets back
  // to back, and the second one arrives before the first can be released,
  // so it passes once and is ejected a lap later. A packet between two
  // stops of the segment is seen only if it passes.
  task automatic in_order_admission();
    string       what = "in-order admission";
    int unsigned first  [SEGMENT_STOPS];
    int unsigned second [SEGMENT_STOPS];
    bit          from_model [SEGMENT_STOPS];
    reference.log_arrivals = 1;
    all_ready(READY_ALWAYS);
    write_register(12'h010, 32'd62);
    write_register(12'h014, 32'd62);
    for (int step = 0; step < RING_STOPS; step++) begin
      for (int target = 0; target < SEGMENT_STOPS; target++) begin
        logic [3:0] source = ring_add(stop_id(target), step);
        int         stop   = reference.segment_index(source);
        from_model[target] = (stop < 0);
        if (stop < 0) begin
          int model_stop = (int'(source) - base_id - SEGMENT_STOPS + 2 * RING_STOPS) % RING_STOPS;
          first[target]  = send_from(model_stop, target);
          second[target] = send_from(model_stop, target);
        end else begin
          first[target] = reference.create(source, stop_id(target), 0);
          offer_queue[stop].push_back(first[target]);
        end
      end
      wait_idle(what);
      for (int target = 0; target < SEGMENT_STOPS; target++) begin
        string where = $sformatf("%s at stop %0d from ring ID %0d", what, target, ring_add(stop_id(target), step));
        for (int half = 0; half < 2; half++) begin
          if (from_model[target] || reference.arrival_count(first[target], half) > 0) begin
            expect_fate(first[target], half, 0, 1, where);
          end
          if (from_model[target] &&
              arrival_cycle(second[target], half, 0) - arrival_cycle(first[target], 1, 0) <= 3 + half) begin
            expect_fate(second[target], half, 0, 0, {where, ", packet right behind"});
            expect_fate(second[target], half, 1, 1, {where, ", packet right behind, a lap later"});
          end
        end
      end
    end
    write_register(12'h010, 32'd17);
    write_register(12'h014, 32'd64);
    reference.log_arrivals = 0;
  endtask

  // A stop fills to a CREDIT_LIMIT of 40 exactly, one packet at a time, so
  // that its buffer is idle in the cycle before each first half. 40 is the
  // lowest legal limit above 32 with bit 3 set, and the other fills pass
  // slot 32 only in bursts. Eleven packets of one source take 22 slots, the
  // most that the floor admits as whole packets, and the first packets of
  // nine fresh sources are in order and take the other 18.
  localparam int FILL_LIMIT   = 40;
  localparam int FILL_SOURCE  = 2;
  localparam int FILL_PACKETS = 11;

  task automatic fill_to_limit(int target);
    string       what = $sformatf("fill to CREDIT_LIMIT %0d at stop %0d", FILL_LIMIT, target);
    int unsigned uid;
    reference.log_arrivals = 1;
    write_register(12'h014, 32'(FILL_LIMIT));
    fill_egress(target, FILL_SOURCE, what);

    for (int index = 0; index < FILL_PACKETS; index++) begin
      uid = send_from(FILL_SOURCE, target);
      wait_packet(uid, 1, what);
      expect_fate(uid, 0, 0, 1, {what, ", below the floor"});
      expect_fate(uid, 1, 0, 1, {what, ", below the floor"});
    end

    for (int model_stop = FILL_SOURCE + 1; model_stop < MODEL_STOPS; model_stop++) begin
      uid = send_from(model_stop, target);
      wait_packet(uid, 1, what);
      expect_fate(uid, 0, 0, 1, {what, ", in order above the floor"});
      expect_fate(uid, 1, 0, 1, {what, ", in order above the floor"});
    end
    wait_used(target, FILL_LIMIT, what);

    ready_mode[target] = READY_ALWAYS;
    wait_idle(what);
    wait_used(target, 0, what);
    write_register(12'h014, 32'd64);
    reference.log_arrivals = 0;
  endtask

  // Leads of 0 to 7 ring cycles set the winner's slot aside after, in and
  // before the cycle of the holder's eject
  localparam int RACE_LEAD_FIRST = 0;
  localparam int RACE_LEAD_LAST  = 7;

  task automatic protocol_scenarios(int target);
    program_segment(1, 64, 17, 64);
    reference.log_arrivals = 1;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      priority_lane[stop] = EAST;
    end

    // Reservation ended by an ordinary eject, twice
    reservation_round(target, -1, 0, "reservation end, first round");
    reservation_round(target, -1, 0, "reservation end, second round");

    // A slot of the winner freed around the cycle in which the holder is
    // ejected by the ordinary rules
    for (int lead = RACE_LEAD_FIRST; lead <= RACE_LEAD_LAST; lead++) begin
      reservation_round(target, lead, lead % 2, $sformatf("set-aside race, lead %0d", lead));
    end

    // Holder against the packet lock, and two claims in one cycle, at
    // every stop and on both lanes
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      holder_order(stop, WEST);
      holder_order(stop, EAST);
      two_claims(stop, (stop % 2 == 0) ? EAST : WEST);
    end
    reference.log_arrivals = 0;
    program_segment(3, 64, 17, 64);
  endtask

  // ===========================================================================
  // Full ejection buffers, reservations and the lap limit
  // ===========================================================================

  task automatic test_buffer();
    logic [31:0] used;
    logic [1:0]  response;
    int          most [SEGMENT_STOPS];

    // Directed cases first, while every stop's priority is known
    protocol_scenarios(1);
    in_order_admission();

    // Each stop in turn waits while the fifteen others send to it, and its
    // buffer fills to the limit. Seven sources fill it to the floor, then
    // the first packets of eight fresh ones are in order and take the rest.
    // Flits pass the stop meanwhile and their laps grow.
    program_segment(2, 64, 17, 64);
    for (int target = 0; target < SEGMENT_STOPS; target++) begin
      int first_group = 0;
      most[target] = 0;
      ready_mode[target] = READY_NEVER;
      for (int step = 1; step < RING_STOPS && first_group < 7; step++) begin
        traffic(ring_add(stop_id(target), step), 100, DEST_FIXED, stop_id(target), 8);
        first_group++;
      end
      cycles(300);
      for (int step = first_group + 1; step < RING_STOPS; step++) begin
        traffic(ring_add(stop_id(target), step), 100, DEST_FIXED, stop_id(target), 3);
      end
      for (int step = 0; step < 8; step++) begin
        cycles(60);
        read_register(12'(12'h020 + 4 * target), used, response);
        if (int'(used) > most[target]) begin
          most[target] = int'(used);
        end
        if (used > 64) begin
          fail($sformatf("CREDIT_USED of stop %0d is %0d", target, used));
        end
      end
      if (most[target] != 64) begin
        fail($sformatf("CREDIT_USED of stop %0d peaked at %0d with CREDIT_LIMIT 64", target, most[target]));
      end

      // In-order flits pass the full buffer, so one of them claims
      read_register(counter_address(target, RESERVATIONS), used, response);
      if (used == 0) begin
        fail($sformatf("stop %0d took no reservation while its buffer was full", target));
      end
      ready_mode[target] = READY_DROPS;
      ready_rate[target] = 70;
      drain();
    end
    $display("buffer peaks: %0d %0d %0d %0d slots", most[0], most[1], most[2], most[3]);
    $display("FIGURE buffer_peak_slots %0d", most[2]);
    $display("FIGURE reservation_chances %0d", reference.reservation_chances[2]);

    // At the lowest credit limit a buffer fills to it and no further. Above
    // the floor only in-order flits get in, two for each source, so fifteen
    // sources are needed.
    write_register(12'h014, 32'd19);
    all_ready(READY_NEVER);
    most[2] = 0;
    for (int id = 0; id < RING_STOPS; id++) begin
      if (4'(id) != stop_id(2)) begin
        traffic(id, 100, DEST_FIXED, stop_id(2), 4);
      end
    end
    for (int step = 0; step < 12; step++) begin
      cycles(50);
      read_register(12'h028, used, response);
      if (int'(used) > most[2]) begin
        most[2] = int'(used);
      end
    end
    if (most[2] != 19) begin
      fail($sformatf("CREDIT_USED of stop 2 peaked at %0d with CREDIT_LIMIT 19", most[2]));
    end
    drain();

    // Fill to a limit of 40 at every stop
    for (int target = 0; target < SEGMENT_STOPS; target++) begin
      fill_to_limit(target);
    end
    end_run();
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic test_registers();
    logic [11:0] outside  [9] = '{12'h01C, 12'h030, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h17C, 12'h180, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    longint      first_accepted;
    longint      first_delivered;
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned write_index;
    int unsigned read_index;

    // Reset values
    check_configuration();
    check_register(12'h018);
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      expect_register(12'(12'h020 + 4 * stop), 32'd0, "CREDIT_USED after reset");
      for (int kind = 0; kind < 6; kind++) begin
        expect_register(counter_address(stop, kind), 32'd0, "counter after reset");
      end
    end

    // Outside the map
    foreach (outside[index]) begin
      check_register(outside[index]);
      write_register(outside[index], 32'hFFFF_FFFF);
    end
    check_configuration();

    // Every writable register, with patterns and low address bits set
    for (int address = 4; address <= 12'h014; address += 4) begin
      foreach (patterns[index]) begin
        write_register(12'(address + index % 4), patterns[index]);
        check_register(12'(address + (index + 1) % 4));
      end
    end
    write_register(12'h000, 32'hFFFF_FFFF);
    check_register(12'h000);
    write_register(12'h000, 32'h0000_0000);
    check_register(12'h000);

    // Byte strobes
    write_register(12'h004, 32'h1234_5678);
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_register(12'h004, 32'hFFFF_FFFF ^ 32'(strobe * 32'h0101_0101), 4'(strobe));
      check_register(12'h004);
    end
    write_register(12'h008, 32'h0000_0009, 4'b1110);
    check_register(12'h008);
    write_register(12'h00C, 32'h0000_0099, 4'b0001);
    check_register(12'h00C);

    // Writes with every strobe low leave the register as it was. A counter
    // is written only while it reads 0, since the map leaves open whether
    // such a write clears it.
    for (int address = 0; address <= 12'h014; address += 4) begin
      write_register(12'(address), 32'hFFFF_FFFF, 4'b0000);
      check_register(12'(address));
    end
    write_register(12'h018, 32'hFFFF_FFFF, 4'b0000);
    write_register(12'h02C, 32'hFFFF_FFFF, 4'b0000);
    write_register(12'h030, 32'hFFFF_FFFF, 4'b0000);
    check_configuration();
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      write_register(counter_address(stop, stop), 32'hFFFF_FFFF, 4'b0000);
      expect_register(counter_address(stop, stop), 32'd0, "counter after a write with no strobe");
    end

    // Read-only registers ignore writes
    write_register(12'h018, 32'hFFFF_FFFF);
    expect_register(12'h018, 32'd0, "THROTTLE after a write");
    write_register(12'h024, 32'hFFFF_FFFF);
    expect_register(12'h024, 32'd0, "CREDIT_USED after a write");

    // Data before address, address before data
    address_delay = 3;
    write_register(12'h00C, 32'h0000_0011);
    address_delay = 0;
    data_delay = 3;
    write_register(12'h00C, 32'h0000_0022);
    data_delay = 0;
    check_register(12'h00C);

    // Only one write and one read at a time
    eager_writes   = 1;
    eager_reads    = 1;
    response_delay = 4;
    for (int index = 0; index < 4; index++) begin
      void'(reference.write(12'h00C, 32'(index + 5), 4'hF));
      write_index = post_write(12'h00C, 32'(index + 5), 4'hF);
    end
    wait_write(write_index, response);
    for (int index = 0; index < 3; index++) begin
      read_index = post_read(12'h00C);
    end
    wait_read(read_index, data, response);
    if (data !== 32'd8) begin
      fail($sformatf("TAG_WAIT reads %0d after four writes, expected 8", data));
    end
    eager_writes   = 0;
    eager_reads    = 0;
    response_delay = 0;

    // A read and a write that meet on one register
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] old_value = reference.lap_limit;
      logic [31:0] new_value;
      after_aclk();
      address_delay = offset;
      read_index = post_read(12'h008);
      address_delay = 0;
      void'(reference.write(12'h008, 32'(offset + 4), 4'hF));
      write_index = post_write(12'h008, 32'(offset + 4), 4'hF);
      new_value = reference.lap_limit;
      wait_write(write_index, response);
      wait_read(read_index, data, response);
      if (read_accepted_at[read_index] <= write_accepted_at[write_index] && data !== old_value) begin
        fail($sformatf("a read that met a write returned %0d, expected the old %0d", data, old_value));
      end else if (read_accepted_at[read_index] > write_answered_at[write_index] && data !== new_value) begin
        fail($sformatf("a read after a write returned %0d, expected %0d", data, new_value));
      end else if (data !== old_value && data !== new_value) begin
        fail($sformatf("a read beside a write returned %0d", data));
      end
    end

    // Counters count and clear
    program_segment();
    traffic(stop_id(0), 100, DEST_FIXED, stop_id(2), 7);
    source_parity_rate[stop_id(0)] = 50;
    drain();
    check_quiet();
    write_register(counter_address(0, PACKETS_IN), 32'h1234_5678);
    expect_register(counter_address(0, PACKETS_IN), 32'd0, "PACKETS_IN after a write");
    write_register(counter_address(2, PACKETS_OUT), 32'd0);
    expect_register(counter_address(2, PACKETS_OUT), 32'd0, "PACKETS_OUT after a write");

    // Counter writes in a steady stream of one packet an agent cycle, from
    // stop 0 to stop 1
    write_register(counter_address(0, PACKETS_IN), 32'd0);
    write_register(counter_address(1, PACKETS_OUT), 32'd0);
    first_accepted  = accepted_count[0];
    first_delivered = delivered_count[1];
    traffic(stop_id(0), 100, DEST_FIXED, stop_id(1));
    counter_write_in_stream(0, PACKETS_IN, 0, first_accepted);
    counter_write_in_stream(1, PACKETS_OUT, 1, first_delivered);
    stop_traffic();
    drain();
    write_register(counter_address(0, PACKETS_IN), 32'd0);
    write_register(counter_address(1, PACKETS_OUT), 32'd0);

    // One packet at each agent edge near a counter write
    counter_write_edge(0);
    check_configuration();
    end_run();
  endtask

  // A read that meets the write returns the count before it, and after the
  // stream the counter holds what came after the write. Only the events of
  // the agent cycle in which the write meets them are lost, which is one
  // event at this rate, whatever the delay from a port to its counter.
  localparam int STREAM_WINDOW = 16;

  task automatic counter_write_in_stream(int stop, int kind, bit delivery, longint first_count);
    string       what = $sformatf("counter %0d.%0d written in a stream", stop, kind);
    longint      total;
    longint      meet_cycle;
    int unsigned write_index;
    int unsigned read_index;
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [1:0]  response;
    cycles(120);

    // Read and write start in the same cycle
    after_aclk();
    void'(reference.write(counter_address(stop, kind), 32'hFFFF_FFFF, 4'hF));
    read_index  = post_read(counter_address(stop, kind));
    write_index = post_write(counter_address(stop, kind), 32'hFFFF_FFFF, 4'hF);
    wait_write(write_index, response);
    wait_read(read_index, value_before, response);
    meet_cycle = write_accepted_at[write_index];
    if (read_accepted_at[read_index] != meet_cycle) begin
      fail($sformatf("%s: the read was taken in cycle %0d, the write in %0d", what,
                     read_accepted_at[read_index], meet_cycle));
    end
    cycles(2 * STREAM_WINDOW + 40);
    if (transfers_between(delivery, stop, meet_cycle - 2 * STREAM_WINDOW, meet_cycle + 2 * STREAM_WINDOW) !=
        2 * STREAM_WINDOW + 1) begin
      fail($sformatf("%s: the stream was not one packet an agent cycle around the write", what));
    end

    // Hold the stream so that the count can settle
    source_remaining[stop_id(0)] = 0;
    while (offer_queue[0].size() > 0 || drive_in_valid[0] || reference.outstanding() > 0) begin
      cycles(1);
    end
    cycles(40);
    total = (delivery ? delivered_count[stop] : accepted_count[stop]) - first_count;
    read_counter(stop, kind, value_after);
    $display("%s: %0d before the write, %0d after, %0d events", what, value_before, value_after, total);
    if (longint'(value_before) + longint'(value_after) != total - 1) begin
      fail($sformatf("%s: %0d before the write and %0d after it add up to %0d of %0d events, expected one lost",
                     what, value_before, value_after, value_before + value_after, total));
    end
    reference.counter[stop][kind] = value_after;
    source_remaining[stop_id(0)] = -1;
  endtask

  // A write taken at agent edge H clears the events transferred up to edge
  // H-2 and counts those from H-1 on. A lone packet is placed at each edge
  // H+offset by timing its offer against the write from their measured
  // latencies, and the edge it lands on is checked before the count is.
  localparam int EDGE_FIRST = -4;
  localparam int EDGE_LAST  = 1;
  localparam int EDGE_CLEAR = -2;
  localparam int EDGE_QUIET = 16;

  function automatic string edge_name(int offset);
    if (offset == 0) begin
      return "H";
    end
    return $sformatf("H%s%0d", (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
  endfunction

  function automatic void offer_one(int stop);
    logic [3:0] dest = stop_id((stop + 1) % SEGMENT_STOPS);
    offer_queue[stop].push_back(reference.create(stop_id(stop), dest, 0));
  endfunction

  task automatic post_counter_clear(int stop, output int unsigned index);
    void'(reference.write(counter_address(stop, PACKETS_IN), 32'd0, 4'hF));
    index = post_write(counter_address(stop, PACKETS_IN), 32'd0, 4'hF);
  endtask

  task automatic counter_write_edge(int stop);
    longint      posted;
    longint      write_latency;
    longint      offer_latency;
    longint      lead;
    longint      write_edge;
    longint      packet_cycle;
    int          landed;
    int unsigned write_index;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0]  response;

    // Latency of a lone write and of a lone offer, in ring cycles
    cycles(4 * EDGE_QUIET);
    after_aclk();
    posted = now_cycle;
    post_counter_clear(stop, write_index);
    wait_write(write_index, response);
    write_latency = write_accepted_at[write_index] - posted;

    cycles(4 * EDGE_QUIET);
    after_aclk();
    posted = now_cycle;
    offer_one(stop);
    while (transfers_between(0, stop, posted + 1, now_cycle) == 0 && now_cycle - posted < 4 * EDGE_QUIET) begin
      cycles(1);
    end
    offer_latency = -1;
    foreach (accept_log[stop][index]) begin
      if (accept_log[stop][index] > posted) begin
        offer_latency = accept_log[stop][index] - posted;
      end
    end
    if (offer_latency < 0) begin
      fail($sformatf("stop %0d took no lone packet within %0d ring cycles", stop, 4 * EDGE_QUIET));
      return;
    end
    $display("stop %0d: a write is taken %0d ring cycles after it is posted, a packet %0d after it is offered",
             stop, write_latency, offer_latency);

    for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++) begin
      string what = $sformatf("PACKETS_IN of stop %0d, packet aimed at %s", stop, edge_name(offset));
      cycles(4 * EDGE_QUIET);

      // Offer and write, staggered so that the packet lands on edge H+offset
      lead = write_latency - offer_latency + 2 * offset;
      after_aclk();
      if (lead < 0) begin
        offer_one(stop);
        cycles(int'(-lead));
      end
      post_counter_clear(stop, write_index);
      if (lead >= 0) begin
        cycles(int'(lead));
        offer_one(stop);
      end
      wait_write(write_index, response);
      if (response !== 2'b00) begin
        fail($sformatf("%s: the write answered %b", what, response));
      end
      cycles(4 * EDGE_QUIET);

      // The edge that the packet really took, and nothing else near it
      write_edge = write_accepted_at[write_index];
      if (transfers_between(0, stop, write_edge - 2 * EDGE_QUIET, write_edge + 2 * EDGE_QUIET) != 1) begin
        fail($sformatf("%s: %0d packets within %0d agent cycles of the write, expected one", what,
                       transfers_between(0, stop, write_edge - 2 * EDGE_QUIET, write_edge + 2 * EDGE_QUIET),
                       EDGE_QUIET));
        continue;
      end
      foreach (accept_log[stop][index]) begin
        if (accept_log[stop][index] >= write_edge - 2 * EDGE_QUIET &&
            accept_log[stop][index] <= write_edge + 2 * EDGE_QUIET) begin
          packet_cycle = accept_log[stop][index];
        end
      end
      landed = int'((packet_cycle - write_edge) / 2);
      if (landed != offset) begin
        fail($sformatf("%s: the packet was taken at %s (cycle %0d, write at %0d)", what, edge_name(landed),
                       packet_cycle, write_edge));
      end

      // Cleared up to H-2, counted from H-1
      read_counter(stop, PACKETS_IN, value);
      expected = (landed > EDGE_CLEAR) ? 32'd1 : 32'd0;
      $display("%s: write at cycle %0d, packet at %0d (%s), counter %0d", what, write_edge, packet_cycle,
               edge_name(landed), value);
      if (value !== expected) begin
        fail($sformatf("%s: counter reads %0d with the packet at %s, expected %0d", what, value,
                       edge_name(landed), expected));
      end
      reference.counter[stop][PACKETS_IN] = value;
    end
  endtask

  // ===========================================================================
  // Throttle and occupancy
  // ===========================================================================

  task automatic test_power();
    logic [31:0] used [SEGMENT_STOPS];
    logic [1:0]  response;
    int          queued;
    int          held;
    program_segment();
    cycles(40);
    if (power_occupancy !== '0) begin
      fail($sformatf("power_occupancy is %0d in an empty segment", power_occupancy));
    end

    // Throttled stops fill their queues and keep them
    throttle_request = 4'hF;
    cycles(24);
    expect_register(12'h018, 32'h0000_000F, "THROTTLE");
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      traffic(stop_id(stop), 100, DEST_OUTSIDE);
    end
    cycles(300);
    queued = int'(power_occupancy);
    $display("FIGURE throttled_queue_flits %0d", queued);
    if (queued == 0 || queued > 8 * 6) begin
      fail($sformatf("power_occupancy is %0d with every stop throttled and its queue full", queued));
    end

    // Packets for the segment fill the buffers while the agents wait
    all_ready(READY_NEVER);
    for (int stop = 0; stop < MODEL_STOPS; stop++) begin
      traffic(model_id(stop), 100, DEST_SEGMENT, 0, 6);
    end
    while (now_cycle - occupancy_changed < 400) begin
      cycles(4);
    end
    held = 0;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      read_register(12'(12'h020 + 4 * stop), used[stop], response);
      held += int'(used[stop]);
    end
    $display("FIGURE held_flits %0d", int'(power_occupancy));
    if (int'(power_occupancy) != held + queued) begin
      fail($sformatf("power_occupancy is %0d, CREDIT_USED adds to %0d and the queues held %0d",
                     power_occupancy, held, queued));
    end

    // Release, so the stops inject again and everything drains
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      source_remaining[stop_id(stop)] = 0;
    end
    throttle_request = 4'h0;
    all_ready(READY_ALWAYS);
    cycles(24);
    expect_register(12'h018, 32'h0000_0000, "THROTTLE after release");
    drain();

    power_reset_in_cycle();
    throttle_while_waiting(4'b0010);
    throttle_while_waiting(4'b1111);
    end_run();
  endtask

  // Every stop is throttled with its eastbound queue full of flits for a
  // model stop, so the occupancy holds one figure. The power reset lifts the
  // throttle while it is asserted, and afterwards the throttle and the
  // occupancy must come back as they were.
  task automatic power_reset_in_cycle();
    real    offsets [2] = '{0.10, 0.70};
    int     steady;
    longint fall;
    longint start;
    throttle_request = 4'hF;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      traffic(stop_id(stop), 100, DEST_FIXED, model_id(stop + 1));
    end
    cycles(300);
    steady = int'(power_occupancy);
    $display("throttled queues hold %0d flits", steady);

    for (int cycle = 0; cycle < 4; cycle++) begin
      foreach (offsets[index]) begin
        string what = $sformatf("power reset %0d ring cycles and %0.2f ns after a pclk edge", cycle, offsets[index]);
        after_pclk();
        cycles(cycle);
        into_cycle(offsets[index]);
        fall = now_cycle;
        hold_low(POWER_INPUT, POWER_RESET_CYCLES);
        cycles(16);
        for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
          if (reference.last_injection[stop] <= fall) begin
            fail($sformatf("%s: stop %0d did not inject while the reset lifted its throttle", what, stop));
          end
        end
        start = now_cycle;
        while (int'(power_occupancy) != steady && now_cycle - start < 300) begin
          cycles(4);
        end
        if (int'(power_occupancy) != steady) begin
          fail($sformatf("%s: power_occupancy is %0d, %0d before the reset with the same queues full", what,
                         power_occupancy, steady));
        end
        expect_register(12'h018, 32'h0000_000F, {what, ", THROTTLE afterwards"});
      end
    end
    stop_traffic();
    throttle_request = 4'h0;
    drain();
  endtask

  // ===========================================================================
  // Throttle against waiting queue heads
  // ===========================================================================

  // Model stops 0 to 9 send one hop east and model stop 10 sends past the
  // segment to model stop 0, so every eastbound slot that reaches the
  // segment is full. The segment stops send east to a model stop and inject
  // only through their tags. Once the throttled stops have tagged, the
  // throttle is applied; they must tag no more and must give back a tag
  // placed before it, so that every other stop keeps injecting.
  localparam int THROTTLE_TAG_WAIT = 16;
  localparam int THROTTLE_WINDOW   = 1000;

  task automatic throttle_while_waiting(logic [3:0] throttled);
    string       what  = $sformatf("throttle %b with queue heads waiting", throttled);
    int          bound = THROTTLE_TAG_WAIT + LAP_CYCLES + 12;
    int          least = THROTTLE_WINDOW / bound;
    int          lowest = 2 * THROTTLE_WINDOW;
    int          model_lowest = 2 * THROTTLE_WINDOW;
    logic [31:0] tags_before [SEGMENT_STOPS];
    logic [31:0] tags_after;
    longint      seen     [SEGMENT_STOPS];
    int          injected [SEGMENT_STOPS];
    longint      model_first [MODEL_STOPS];
    longint      model_count [MODEL_STOPS];
    longint      start;
    program_segment(3, THROTTLE_TAG_WAIT);
    for (int stop = 0; stop < MODEL_STOPS - 2; stop++) begin
      traffic(model_id(stop), 100, DEST_NEXT);
    end
    traffic(model_id(MODEL_STOPS - 2), 100, DEST_FIXED, model_id(0));
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      traffic(stop_id(stop), 100, DEST_FIXED, model_id(2));
    end

    // Throttle once every stop to be throttled has tagged
    start = now_cycle;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      if (throttled[stop]) begin
        do begin
          cycles(16);
          read_counter(stop, TAGS, tags_before[stop]);
        end while (tags_before[stop] == 0 && now_cycle - start < 1000);
        if (tags_before[stop] == 0) begin
          fail($sformatf("%s: stop %0d never tagged a slot", what, stop));
        end
      end
    end
    throttle_request = throttled;
    cycles(16 + LAP_CYCLES);
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      read_counter(stop, TAGS, tags_before[stop]);
    end

    // Injections over the window
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      seen[stop]     = reference.last_injection[stop];
      injected[stop] = 0;
    end
    for (int stop = 0; stop < MODEL_STOPS; stop++) begin
      model_first[stop] = ring_model.injected[stop];
    end
    repeat (THROTTLE_WINDOW) begin
      cycles(1);
      for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
        if (reference.last_injection[stop] > seen[stop]) begin
          seen[stop] = reference.last_injection[stop];
          injected[stop]++;
        end
      end
    end
    for (int stop = 0; stop < MODEL_STOPS; stop++) begin
      model_count[stop] = ring_model.injected[stop] - model_first[stop];
    end

    // A throttled stop tags nothing, and every other stop with traffic
    // injects at least once a tag round trip
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      read_counter(stop, TAGS, tags_after);
      if (throttled[stop]) begin
        if (tags_after != tags_before[stop]) begin
          fail($sformatf("%s: stop %0d tagged %0d slots while throttled", what, stop, tags_after - tags_before[stop]));
        end
        continue;
      end
      $display("%s: stop %0d injected %0d flits in %0d cycles", what, stop, injected[stop], THROTTLE_WINDOW);
      if (injected[stop] < lowest) begin
        lowest = injected[stop];
      end
      if (injected[stop] < least) begin
        fail($sformatf("%s: stop %0d injected %0d flits in %0d cycles, at least %0d expected (one a tag round trip of %0d cycles)",
                       what, stop, injected[stop], THROTTLE_WINDOW, least, bound));
      end
    end
    for (int stop = 0; stop < MODEL_STOPS - 1; stop++) begin
      int count = int'(model_count[stop]);
      if (count < model_lowest) begin
        model_lowest = count;
      end
      if (count < least) begin
        fail($sformatf("%s: model stop %0d injected %0d flits in %0d cycles, at least %0d expected (one a tag round trip of %0d cycles)",
                       what, stop, count, THROTTLE_WINDOW, least, bound));
      end
    end
    if (model_lowest < lowest) begin
      lowest = model_lowest;
    end
    $display("%s: model stops injected at least %0d flits, every other stop at least %0d, in %0d cycles, bound %0d",
             what, model_lowest, lowest, THROTTLE_WINDOW, least);
    $display("FIGURE throttle_%0s_least_inject %0d", (throttled == 4'hF) ? "all" : "one", lowest);

    throttle_request = 4'h0;
    stop_traffic();
    drain();
    program_segment();
  endtask

  // ===========================================================================
  // Divider phase after ring resets
  // ===========================================================================

  // Releases come at the test step, 0.02 ns after an rclk edge and 0.02 ns
  // before the next, so that the last two share the edge R0 that takes
  // them. The phase must then follow the same edges after R0.
  task automatic test_clock();
    string when [3] = '{"at the test step", "0.02 ns after an rclk edge", "0.02 ns before an rclk edge"};
    probe_release = 1;
    program_segment();
    for (int round = 0; round < 9; round++) begin
      int length = 4 + round;
      random_traffic(30);
      cycles(150 + 3 * round);
      first_edge_delay = -1;
      rst_ring_n = 1'b0;
      cycles(length - 1);
      case (round % 3)
        0: cycles(1);
        1: begin
          @(posedge rclk);
          #0.02;
        end
        default: #(edge_time + period_ns - 0.02 - $realtime);
      endcase
      rst_ring_n = 1'b1;
      cycles(FIRST_EDGE_AFTER_RELEASE + 2);
      $display("ring reset of %0d cycles released %s: first aclk and pclk edge at R%0d", length, when[round % 3],
               first_edge_delay);
      if (first_edge_delay != FIRST_EDGE_AFTER_RELEASE) begin
        fail($sformatf("ring reset released %s: first aclk and pclk edge at R%0d, expected R%0d", when[round % 3],
                       first_edge_delay, FIRST_EDGE_AFTER_RELEASE));
      end
      access_after_reset($sformatf("ring reset %0d", round));
      program_segment();
    end
    $display("FIGURE first_edge_after_reset %0d", first_edge_delay);
    end_run();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("base=%d", base_id));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    seed_random(seed);
    if (base_id < 0) begin
      base_id = int'((seed * 7 + 3) % RING_STOPS);
    end
    $display("test %s, seed %0d, stop IDs from %0d, rclk period %0.4f ns", test_name, seed, base_id, period_ns);
    power_up();
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "phase":      test_phase();
      "starve":     test_starve();
      "reset_each": test_reset_each();
      "reset_min":  test_reset_min();
      "enable":     test_enable();
      "clamp":      test_clamp();
      "buffer":     test_buffer();
      "registers":  test_registers();
      "power":      test_power();
      "clock":      test_clock();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
