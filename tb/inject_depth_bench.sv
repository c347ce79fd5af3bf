// =============================================================================
// inject_depth_bench.sv : one stop at a chosen injection depth
// =============================================================================

`timescale 1ns/1ps

module inject_depth_bench
  import ring_bench_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic rclk,
  input  logic start,
  output logic done,
  output int   least_rate
);

  // ===========================================================================
  // Cases
  // ===========================================================================

  localparam int EAST_EJECT = 0;
  localparam int WEST_EJECT = 1;
  localparam int OTHER_LANE = 2;
  localparam int OWN_STOP   = 3;
  localparam int CASES      = 4;

  localparam logic [3:0] SELF          = 4'd6;
  localparam int         DEST_HOPS     = 5;
  localparam int         SOURCE_HOPS   = 3;
  localparam int         RESET_CYCLES  = 8;
  localparam int         SETUP_CYCLES  = 8;
  localparam int         WARM_CYCLES   = 64;
  localparam int         WINDOW_CYCLES = 1000;
  localparam int         DRAIN_CYCLES  = 64;

  // The fifteen other stops, two registers each, between this stop's
  // eastbound output and its eastbound input
  localparam int         RING_REST     = 2 * (RING_STOPS - 1);

  // ===========================================================================
  // Clocks and resets, as the top makes them
  // ===========================================================================

  // The stop is clocked only while a case runs. Its ring clock is held high
  // while it stands still, and running changes only while rclk is high, so
  // that starting and stopping make no extra edge.
  logic running     = 1'b0;
  logic aclk_phase  = 1'b0;
  logic aclk_enable = 1'b0;
  logic ring_clock;
  logic agent_clock;

  assign ring_clock  = rclk | !running;
  assign agent_clock = ring_clock & aclk_enable;

  always_ff @(posedge ring_clock) begin
    aclk_phase <= !aclk_phase;
  end

  // Gate enable taken while the ring clock is low
  always_ff @(negedge ring_clock) begin
    aclk_enable <= aclk_phase;
  end

  logic ring_reset          = 1'b1;
  logic agent_reset         = 1'b1;
  logic ring_reset_request  = 1'b1;
  logic agent_reset_request = 1'b1;

  always_ff @(posedge ring_clock) begin
    ring_reset <= ring_reset_request;
  end

  always_ff @(posedge agent_clock) begin
    agent_reset <= agent_reset_request;
  end

  // ===========================================================================
  // Stop
  // ===========================================================================

  logic         ring_east_in_valid = 1'b0;
  logic [319:0] ring_east_in_flit  = '0;
  logic         ring_west_in_valid = 1'b0;
  logic [319:0] ring_west_in_flit  = '0;
  logic         ring_east_out_valid;
  logic [319:0] ring_east_out_flit;
  logic         ring_west_out_valid;
  logic [319:0] ring_west_out_flit;

  logic         agent_in_valid  = 1'b0;
  logic         agent_in_ready;
  logic [3:0]   agent_in_dest   = '0;
  logic [511:0] agent_in_data   = '0;
  logic [63:0]  agent_in_parity = '0;
  logic         agent_out_valid;
  logic [3:0]   agent_out_source;
  logic [511:0] agent_out_data;
  logic [63:0]  agent_out_parity;

  logic         eject_valid;
  logic [319:0] eject_flit;
  logic         eject_in_order;
  logic         eject_reserved;
  logic         eject_take;
  logic         eject_take_reserved;
  logic         resv_claim_valid;
  logic [3:0]   resv_claim_source;
  logic [6:0]   resv_claim_seq;
  logic         resv_claim_half;
  logic [111:0] reorder_expected = '0;
  logic         release_credit;

  logic         event_packet_in;
  logic         event_packet_out;
  logic         event_parity_error;
  logic [1:0]   event_deflect;
  logic         event_tag;
  logic [3:0]   occupancy_queue;
  logic [7:0]   scan_out;

  // Inputs reach the stop through registers on the falling edge. Verilator
  // evaluates logic that reads a variable of a delayed process at every time
  // step, which would slow the bench's other runs while the stop is idle.
  logic         east_valid_q    = 1'b0;
  logic [319:0] east_flit_q     = '0;
  logic         west_valid_q    = 1'b0;
  logic [319:0] west_flit_q     = '0;
  logic         offer_valid_q   = 1'b0;
  logic [3:0]   offer_dest_q    = '0;
  logic [511:0] offer_data_q    = '0;
  logic [63:0]  offer_parity_q  = '0;
  logic [111:0] expected_q      = '0;

  always_ff @(negedge ring_clock) begin
    east_valid_q   <= ring_east_in_valid;
    east_flit_q    <= ring_east_in_flit;
    west_valid_q   <= ring_west_in_valid;
    west_flit_q    <= ring_west_in_flit;
    offer_valid_q  <= agent_in_valid;
    offer_dest_q   <= agent_in_dest;
    offer_data_q   <= agent_in_data;
    offer_parity_q <= agent_in_parity;
    expected_q     <= reorder_expected;
  end

  // Credits are held free and nothing is released toward the agent, whose
  // egress stays ready and idle.
  ring_stop #(
    .INJECT_DEPTH (DEPTH)
  ) u_stop (
    .rclk                (ring_clock),
    .aclk                (agent_clock),
    .ring_reset          (ring_reset),
    .agent_reset         (agent_reset),
    .aclk_phase          (aclk_phase),
    .ring_east_in_valid  (east_valid_q),
    .ring_east_in_flit   (east_flit_q),
    .ring_east_out_valid (ring_east_out_valid),
    .ring_east_out_flit  (ring_east_out_flit),
    .ring_west_in_valid  (west_valid_q),
    .ring_west_in_flit   (west_flit_q),
    .ring_west_out_valid (ring_west_out_valid),
    .ring_west_out_flit  (ring_west_out_flit),
    .agent_in_valid      (offer_valid_q),
    .agent_in_ready      (agent_in_ready),
    .agent_in_dest       (offer_dest_q),
    .agent_in_data       (offer_data_q),
    .agent_in_parity     (offer_parity_q),
    .agent_out_valid     (agent_out_valid),
    .agent_out_ready     (1'b1),
    .agent_out_source    (agent_out_source),
    .agent_out_data      (agent_out_data),
    .agent_out_parity    (agent_out_parity),
    .eject_valid         (eject_valid),
    .eject_flit          (eject_flit),
    .eject_in_order      (eject_in_order),
    .eject_reserved      (eject_reserved),
    .eject_take          (eject_take),
    .eject_take_reserved (eject_take_reserved),
    .resv_claim_valid    (resv_claim_valid),
    .resv_claim_source   (resv_claim_source),
    .resv_claim_seq      (resv_claim_seq),
    .resv_claim_half     (resv_claim_half),
    .credit_inorder      (1'b1),
    .credit_any          (1'b1),
    .credit_resv_valid   (1'b0),
    .credit_resv_source  (4'd0),
    .credit_resv_seq     (7'd0),
    .credit_resv_half    (1'b0),
    .credit_resv_ready   (1'b0),
    .reorder_expected    (expected_q),
    .release_valid       (1'b0),
    .release_flit        (320'd0),
    .release_credit      (release_credit),
    .config_stop_id      (SELF),
    .config_enable       (1'b1),
    .config_lap_limit    (4'd3),
    .config_tag_wait     (8'd64),
    .config_throttle     (1'b0),
    .event_packet_in     (event_packet_in),
    .event_packet_out    (event_packet_out),
    .event_parity_error  (event_parity_error),
    .event_deflect       (event_deflect),
    .event_tag           (event_tag),
    .occupancy_queue     (occupancy_queue),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_mode           (1'b0),
    .scan_out            (scan_out)
  );

  // ===========================================================================
  // Packets and flits
  // ===========================================================================

  function automatic logic [511:0] packet_data(int stream, int number);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = (32'(number) * 32'h9E37_79B9) ^ (32'(word) * 32'h0101_0101) ^ (32'(stream) << 28);
    end
    return data;
  endfunction

  function automatic flit_t make_flit(logic [3:0] source, logic [3:0] dest, int number, bit half,
                                      logic [511:0] data);
    flit_t       flit   = '0;
    logic [63:0] parity = parity_of(data);
    flit.data   = half ? data[511:256] : data[255:0];
    flit.parity = half ? parity[63:32] : parity[31:0];
    flit.dest   = dest;
    flit.source = source;
    flit.seq    = 7'(number);
    flit.half   = half;
    return flit;
  endfunction

  function automatic string case_name(int kind);
    case (kind)
      EAST_EJECT: return "eastbound, ejecting on the same lane";
      WEST_EJECT: return "westbound, ejecting on the same lane";
      OTHER_LANE: return "eastbound, ejecting on the westbound lane";
      default:    return "to itself, ejecting its own flits";
    endcase
  endfunction

  // ===========================================================================
  // One ring cycle
  // ===========================================================================

  int           kind;
  int           lane;
  int           eject_lane;
  logic [3:0]   dest;
  logic [3:0]   feeder;
  bit           checking;
  bit           feeding;
  bit           offering;
  bit           counting;
  bit           transfer_due;
  int           offered;
  int           arrived;
  flit_t        sent [$];
  flit_t        coming [$];
  slot_t        ring_rest [$];
  string        where;

  int           accepted;
  int           ejected;
  int           idle_refusals;

  function automatic void next_offer();
    agent_in_dest   = dest;
    agent_in_data   = packet_data(kind, offered);
    agent_in_parity = parity_of(agent_in_data);
  endfunction

  // Outputs are read just after the edge and inputs driven for the next
  function automatic void observe();
    slot_t east_out  = {ring_east_out_valid, ring_east_out_flit};
    slot_t west_out  = {ring_west_out_valid, ring_west_out_flit};
    slot_t lane_out  = (lane == EAST) ? east_out : west_out;
    slot_t other_out = (lane == EAST) ? west_out : east_out;
    slot_t east_in   = '0;
    slot_t west_in   = '0;

    // Packet taken at the agent edge just passed
    if (transfer_due) begin
      sent.push_back(make_flit(SELF, dest, offered, 1'b0, agent_in_data));
      sent.push_back(make_flit(SELF, dest, offered, 1'b1, agent_in_data));
      offered++;
      next_offer();
      transfer_due = 0;
    end

    // Injected flits leave in order on their own lane
    if (checking && lane_out.valid) begin
      if (sent.size() == 0 || lane_out.flit !== sent[0]) begin
        fail($sformatf("%s: %s output carries source %0d, dest %0d, seq %0d, half %0d, which is not the next injected flit",
                       where, lane_name(lane), lane_out.flit.source, lane_out.flit.dest, lane_out.flit.seq,
                       lane_out.flit.half));
      end else begin
        void'(sent.pop_front());
      end
      if (kind == OWN_STOP) begin
        coming.push_back(lane_out.flit);
      end
    end
    if (checking && other_out.valid) begin
      fail($sformatf("%s: a flit left on the %s lane, which carries nothing here", where, lane_name(1 - lane)));
    end

    // Every flit for the stop is ejected, in the order it arrived
    if (checking && eject_valid) begin
      flit_t flit = eject_flit;
      if (coming.size() == 0 || flit !== coming[0]) begin
        fail($sformatf("%s: ejected source %0d, seq %0d, half %0d out of turn", where, flit.source, flit.seq,
                       flit.half));
      end else begin
        void'(coming.pop_front());
      end
      if (flit.half) begin
        reorder_expected[7*flit.source +: 7] = flit.seq + 7'd1;
      end
      if (counting) begin
        ejected++;
      end
    end

    // Slots arriving for the next cycle
    if (kind == OWN_STOP) begin
      ring_rest.push_back(checking ? east_out : slot_t'('0));
      if (ring_rest.size() > RING_REST) begin
        east_in = ring_rest.pop_front();
      end
    end else if (feeding) begin
      slot_t slot;
      slot.valid = 1'b1;
      slot.flit  = make_flit(feeder, SELF, arrived / 2, 1'(arrived % 2), packet_data(CASES + kind, arrived / 2));
      coming.push_back(slot.flit);
      arrived++;
      if (eject_lane == EAST) begin
        east_in = slot;
      end else begin
        west_in = slot;
      end
    end
    {ring_east_in_valid, ring_east_in_flit} = east_in;
    {ring_west_in_valid, ring_west_in_flit} = west_in;
    agent_in_valid = offering;

    // Agent edge at the end of this cycle
    if (aclk_phase) begin
      transfer_due = agent_in_valid && agent_in_ready;
      if (counting) begin
        accepted += transfer_due ? 1 : 0;
        idle_refusals += (!agent_in_ready && occupancy_queue == 4'd0) ? 1 : 0;
      end
    end
  endfunction

  task automatic cycles(int count);
    repeat (count) begin
      @(posedge ring_clock);
      #0.1;
      observe();
    end
  endtask

  // Continue in a cycle that ends with an agent edge
  task automatic to_agent_edge();
    do begin
      cycles(1);
    end while (!aclk_phase);
  endtask

  // ===========================================================================
  // One case
  // ===========================================================================

  task automatic run_case(int which, output int rate);
    kind         = which;
    lane         = (kind == WEST_EJECT) ? WEST : EAST;
    eject_lane   = (kind == WEST_EJECT || kind == OTHER_LANE) ? WEST : EAST;
    dest         = (kind == OWN_STOP) ? SELF : ring_add(SELF, (lane == EAST) ? DEST_HOPS : -DEST_HOPS);
    feeder       = ring_add(SELF, (eject_lane == EAST) ? -SOURCE_HOPS : SOURCE_HOPS);
    checking     = 0;
    feeding      = 0;
    offering     = 0;
    counting     = 0;
    transfer_due = 0;
    offered      = 0;
    arrived      = 0;
    sent.delete();
    coming.delete();
    ring_rest.delete();
    reorder_expected = '0;
    where            = $sformatf("stop at INJECT_DEPTH %0d, %s", DEPTH, case_name(kind));
    next_offer();

    // Ring and agent reset, the agent side released first as at the top
    ring_reset_request  = 1'b1;
    agent_reset_request = 1'b1;
    cycles(RESET_CYCLES);
    to_agent_edge();
    agent_reset_request = 1'b0;
    to_agent_edge();
    ring_reset_request = 1'b0;
    cycles(SETUP_CYCLES);

    // Full rate from the agent, and a flit for the stop in every slot
    checking = 1;
    feeding  = (kind != OWN_STOP);
    offering = 1;
    cycles(WARM_CYCLES);
    accepted      = 0;
    ejected       = 0;
    idle_refusals = 0;
    counting      = 1;
    cycles(WINDOW_CYCLES);
    counting      = 0;
    rate = accepted * 1000 / WINDOW_CYCLES;
    $display("%s: %0d packets and %0d ejections in %0d ring cycles", where, accepted, ejected, WINDOW_CYCLES);
    if (accepted < WINDOW_CYCLES / 2) begin
      fail($sformatf("%s: %0d packets accepted in %0d ring cycles, expected one every agent cycle (%0d); agent_in_ready was low at %0d agent edges with occupancy_queue 0",
                     where, accepted, WINDOW_CYCLES, WINDOW_CYCLES / 2, idle_refusals));
    end
    if (ejected < WINDOW_CYCLES) begin
      fail($sformatf("%s: %0d flits ejected in %0d ring cycles, expected one every ring cycle", where, ejected,
                     WINDOW_CYCLES));
    end

    // Everything accepted leaves, and everything for the stop is ejected
    offering = 0;
    feeding  = 0;
    cycles(DRAIN_CYCLES);
    if (sent.size() != 0 || coming.size() != 0) begin
      fail($sformatf("%s: %0d injected flits did not leave and %0d flits for the stop were not ejected", where,
                     sent.size(), coming.size()));
    end
    checking = 0;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int rate;
    done       = 1'b0;
    least_rate = WINDOW_CYCLES;

    // The bench raises start at its test step, while rclk is high
    wait (start);
    running = 1'b1;
    for (int which = 0; which < CASES; which++) begin
      run_case(which, rate);
      if (rate < least_rate) begin
        least_rate = rate;
      end
    end
    running = 1'b0;
    done    = 1'b1;
  end

endmodule
