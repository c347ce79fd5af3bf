// =============================================================================
// ring_lane.sv : one direction of the stop's ring pipeline
// =============================================================================

module ring_lane
  import ring_pkg::*;
(
  input  logic                         rclk,
  input  logic                         ring_reset,

  input  logic [STOP_ID_WIDTH-1:0]     stop_id,
  input  logic [LAP_WIDTH-1:0]         lap_limit,
  input  logic [STOPS*SEQ_WIDTH-1:0]   reorder_expected,
  input  logic                         resv_valid,
  input  logic [STOP_ID_WIDTH-1:0]     resv_source,
  input  logic [SEQ_WIDTH-1:0]         resv_seq,
  input  logic                         resv_half,

  input  logic                         in_valid,
  input  logic [FLIT_WIDTH-1:0]        in_flit,

  output logic                         slot_valid,
  output logic [ZERO_LSB-1:0]          slot_flit,
  output logic                         slot_for_stop,
  output logic                         slot_general,
  output logic                         slot_in_order,
  output logic                         slot_general_in_order,
  output logic                         slot_reserved,
  output logic                         slot_follows,
  output logic                         slot_lap_reach,
  output logic                         slot_tagged_mine,
  output logic                         slot_tagged_other,

  input  logic                         eject,
  input  logic                         inject,
  input  logic                         tag,
  input  logic [HALF_BIT:0]            head_flit,

  output logic                         out_valid,
  output logic [FLIT_WIDTH-1:0]        out_flit
);

  // ---------------------------------------------------------------------------
  // Predecode of the arriving flit
  // ---------------------------------------------------------------------------

  logic [STOP_ID_WIDTH-1:0] in_dest;
  logic [STOP_ID_WIDTH-1:0] in_source;
  logic [SEQ_WIDTH-1:0]     in_seq;
  logic                     in_half;
  logic [LAP_WIDTH-1:0]     in_lap;
  logic                     in_tagged;
  logic [STOP_ID_WIDTH-1:0] in_tagger;

  assign in_dest   = in_flit[DEST_LSB +: STOP_ID_WIDTH];
  assign in_source = in_flit[SOURCE_LSB +: STOP_ID_WIDTH];
  assign in_seq    = in_flit[SEQ_LSB +: SEQ_WIDTH];
  assign in_half   = in_flit[HALF_BIT];
  assign in_lap    = in_flit[LAP_LSB +: LAP_WIDTH];
  assign in_tagged = in_flit[TAGGED_BIT];
  assign in_tagger = in_flit[TAGGER_LSB +: STOP_ID_WIDTH];

  logic [STOPS-1:0]         source_select;
  logic [STOPS-1:0]         seq_expected;
  logic                     in_for_stop;
  logic                     in_in_order;
  logic                     in_resv_match;
  logic                     in_follows;
  logic                     in_lap_reach;
  logic [LAP_WIDTH-1:0]     in_lap_next;
  logic                     in_tagger_is_stop;

  // The sequence number is compared with every source's expected number at
  // once, and the source only selects the result, to keep this input path
  // short.
  for (genvar source = 0; source < STOPS; source++) begin : g_source
    assign source_select[source] = (in_source == STOP_ID_WIDTH'(source));
    assign seq_expected[source]  = (in_seq == reorder_expected[source*SEQ_WIDTH +: SEQ_WIDTH]);
  end

  assign in_for_stop   = in_valid & (in_dest == stop_id);
  assign in_in_order   = |(source_select & seq_expected);
  assign in_resv_match = resv_valid & (in_source == resv_source) & (in_seq == resv_seq) & (in_half == resv_half);

  // Second half directly behind the first half now in the input register
  assign in_follows = in_valid & in_half & slot_valid & ~slot_flit[HALF_BIT] & (in_source == slot_flit[SOURCE_LSB +: STOP_ID_WIDTH]) & (in_seq == slot_flit[SEQ_LSB +: SEQ_WIDTH]);

  // The reservation test uses the lap after the increment, so it compares the
  // arriving lap with the limit less one.
  assign in_lap_reach      = (lap_limit == '0) | (in_lap >= lap_limit - 4'd1);
  assign in_lap_next       = (in_lap == {LAP_WIDTH{1'b1}}) ? in_lap : in_lap + 4'd1;
  assign in_tagger_is_stop = (in_tagger == stop_id);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [LAP_WIDTH-1:0] slot_lap_next;

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      slot_valid            <= 1'b0;
      slot_for_stop         <= 1'b0;
      slot_general          <= 1'b0;
      slot_in_order         <= 1'b0;
      slot_general_in_order <= 1'b0;
      slot_reserved         <= 1'b0;
      slot_follows          <= 1'b0;
      slot_lap_reach        <= 1'b0;
      slot_tagged_mine      <= 1'b0;
      slot_tagged_other     <= 1'b0;
    end else begin
      slot_valid            <= in_valid;
      slot_for_stop         <= in_for_stop;
      slot_general          <= in_for_stop;
      slot_in_order         <= in_in_order;
      slot_general_in_order <= in_for_stop & in_in_order;
      slot_reserved         <= in_for_stop & in_resv_match;
      slot_follows          <= in_follows;
      slot_lap_reach        <= in_lap_reach;
      slot_tagged_mine      <= in_tagged & in_tagger_is_stop;
      slot_tagged_other     <= in_tagged & ~in_tagger_is_stop;
    end
  end

  always_ff @(posedge rclk) begin
    slot_flit     <= in_flit[ZERO_LSB-1:0];
    slot_lap_next <= in_lap_next;
  end

  // ---------------------------------------------------------------------------
  // Pass or inject select
  // ---------------------------------------------------------------------------

  logic                 slot_open;
  logic                 next_valid;
  logic [ZERO_LSB-1:0]  next_flit;
  logic                 next_tagged;

  assign slot_open  = ~slot_valid | eject;
  assign next_valid = (slot_valid & ~eject) | inject;

  // An open slot keeps a tag of another stop, and a passing flit keeps any tag.
  assign next_tagged = slot_open ? slot_tagged_other : (slot_flit[TAGGED_BIT] | tag);

  always_comb begin
    next_flit = slot_flit;
    if (slot_open) begin
      next_flit[HALF_BIT:0]               = head_flit;
      next_flit[LAP_LSB +: LAP_WIDTH]     = '0;
    end else if (slot_for_stop) begin
      next_flit[LAP_LSB +: LAP_WIDTH]     = slot_lap_next;
    end
    if (tag) begin
      next_flit[TAGGER_LSB +: STOP_ID_WIDTH] = stop_id;
    end
    // Empty slots carry the tag, so it is the one field that the ring reset
    // clears.
    next_flit[TAGGED_BIT] = next_tagged & ~ring_reset;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [ZERO_LSB-1:0]  out_flit_q;

  // The valid is cleared at the first edge of the ring reset rather than
  // gated by it, which would put a feed-through from the reset pin on the
  // link. Every segment resets together and drops what arrives meanwhile.
  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge rclk) begin
    out_flit_q <= next_flit;
  end

  assign out_flit  = {{(FLIT_WIDTH-ZERO_LSB){1'b0}}, out_flit_q};

endmodule
