// =============================================================================
// eject_arbiter.sv : eject-or-pass decision, reservation claim and slot tags
// =============================================================================

module eject_arbiter
  import ring_pkg::*;
(
  input  logic                         rclk,
  input  logic                         ring_reset,

  input  logic [LAP_WIDTH-1:0]         east_in_lap,
  input  logic [LAP_WIDTH-1:0]         west_in_lap,

  // Input registers of both lanes, bit 0 eastbound and bit 1 westbound
  input  logic [1:0]                   slot_valid,
  input  logic [ZERO_LSB-1:0]          slot_east_flit,
  input  logic [ZERO_LSB-1:0]          slot_west_flit,
  input  logic [1:0]                   slot_for_stop,
  input  logic [1:0]                   slot_general,
  input  logic [1:0]                   slot_in_order,
  input  logic [1:0]                   slot_general_in_order,
  input  logic [1:0]                   slot_reserved,
  input  logic [1:0]                   slot_follows,
  input  logic [1:0]                   slot_lap_reach,
  input  logic [1:0]                   slot_tagged_mine,
  input  logic [1:0]                   slot_tagged_other,

  input  logic                         credit_inorder,
  input  logic                         credit_any,
  input  logic                         credit_resv_valid,
  input  logic                         credit_resv_ready,

  input  logic [1:0]                   head_valid,
  input  logic                         throttle,
  input  logic [7:0]                   tag_wait,

  output logic [1:0]                   eject,
  output logic [1:0]                   inject,
  output logic [1:0]                   tag,
  output logic [1:0]                   slot_open_usable,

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

  output logic [1:0]                   event_deflect,
  output logic                         event_tag
);

  // ---------------------------------------------------------------------------
  // Lap comparison across the lanes
  // ---------------------------------------------------------------------------

  // Both lanes arrive in the same cycle, so the comparison is made ahead of
  // the input registers and only its result enters the decision.
  logic east_lap_higher;
  logic west_lap_higher;

  always_ff @(posedge rclk) begin
    east_lap_higher <= (east_in_lap > west_in_lap);
    west_lap_higher <= (west_in_lap > east_in_lap);
  end

  // ---------------------------------------------------------------------------
  // Eject decision
  // ---------------------------------------------------------------------------

  logic [1:0] ejected_first_half;
  logic       priority_west;
  logic       priority_armed;

  logic [1:0] take_reserved;
  logic [1:0] admissible;
  logic [1:0] lock;
  logic       east_wins;
  logic       west_wins;

  assign take_reserved = slot_reserved & {2{credit_resv_ready}};
  assign admissible    = (slot_general & {2{credit_any}}) | (slot_general_in_order & {2{credit_inorder}});
  assign lock          = slot_follows & ejected_first_half;

  // Packet lock, then lap, then priority
  assign east_wins = admissible[0] & (~admissible[1] | lock[0] | (~lock[1] & (east_lap_higher | (~west_lap_higher & ~priority_west))));
  assign west_wins = admissible[1] & ~east_wins;

  // The reserved flit is ejected whatever the other lane brings.
  assign eject[0] = take_reserved[0] | (~take_reserved[1] & east_wins);
  assign eject[1] = take_reserved[1] | (~take_reserved[0] & west_wins);

  assign eject_take          = (admissible[0] | admissible[1]) & ~(take_reserved[0] | take_reserved[1]);
  assign eject_take_reserved = take_reserved[0] | take_reserved[1];

  // ---------------------------------------------------------------------------
  // Lane priority
  // ---------------------------------------------------------------------------

  logic priority_choice;
  logic priority_eject;
  logic priority_half;
  logic priority_pending;
  logic priority_toggle;

  assign priority_choice  = admissible[0] & admissible[1] & ~lock[0] & ~lock[1] & ~east_lap_higher & ~west_lap_higher & ~eject_take_reserved;
  assign priority_eject   = priority_west ? eject[1] : eject[0];
  assign priority_half    = priority_west ? slot_west_flit[HALF_BIT] : slot_east_flit[HALF_BIT];
  assign priority_pending = priority_armed | priority_choice;
  assign priority_toggle  = priority_pending & priority_eject & priority_half;

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      ejected_first_half <= 2'b00;
      priority_west      <= 1'b0;
      priority_armed     <= 1'b0;
    end else begin
      ejected_first_half <= eject & ~{slot_west_flit[HALF_BIT], slot_east_flit[HALF_BIT]};
      priority_west      <= priority_west ^ priority_toggle;
      priority_armed     <= priority_pending & ~priority_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Eject register
  // ---------------------------------------------------------------------------

  logic [ZERO_LSB-1:0] eject_flit_q;

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      eject_valid    <= 1'b0;
      eject_reserved <= 1'b0;
    end else begin
      eject_valid    <= eject[0] | eject[1];
      eject_reserved <= eject_take_reserved;
    end
  end

  always_ff @(posedge rclk) begin
    eject_flit_q   <= eject[0] ? slot_east_flit : slot_west_flit;
    eject_in_order <= eject[0] ? slot_in_order[0] : slot_in_order[1];
  end

  assign eject_flit = {{(FLIT_WIDTH-ZERO_LSB){1'b0}}, eject_flit_q};

  // ---------------------------------------------------------------------------
  // Reservation claim
  // ---------------------------------------------------------------------------

  logic [1:0] deflect;
  logic [1:0] candidate;
  logic       claim;
  logic       claim_east;

  // At most one lane ejects, so the select needs only two gates after the
  // eject decision.
  assign deflect    = slot_for_stop & ~eject;
  // Only an in-order flit may claim. A reserved slot bypasses ADMIT_FLOOR,
  // and out-of-order holders would fill the slots kept for in-order flits.
  assign candidate  = slot_for_stop & slot_lap_reach & slot_in_order;
  assign claim      = ((candidate[0] & ~eject[0]) | (candidate[1] & ~eject[1])) & ~credit_resv_valid & ~resv_claim_valid;
  assign claim_east = candidate[0] & ~eject[0] & (~candidate[1] | eject[1] | ~priority_west);

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      resv_claim_valid <= 1'b0;
    end else begin
      resv_claim_valid <= claim;
    end
  end

  always_ff @(posedge rclk) begin
    if (claim_east) begin
      resv_claim_source <= slot_east_flit[SOURCE_LSB +: STOP_ID_WIDTH];
      resv_claim_seq    <= slot_east_flit[SEQ_LSB +: SEQ_WIDTH];
      resv_claim_half   <= slot_east_flit[HALF_BIT];
    end else begin
      resv_claim_source <= slot_west_flit[SOURCE_LSB +: STOP_ID_WIDTH];
      resv_claim_seq    <= slot_west_flit[SEQ_LSB +: SEQ_WIDTH];
      resv_claim_half   <= slot_west_flit[HALF_BIT];
    end
  end

  // ---------------------------------------------------------------------------
  // Injection into open slots
  // ---------------------------------------------------------------------------

  logic [1:0] slot_open;
  logic [1:0] pass;

  assign slot_open = ~slot_valid | eject;
  assign pass      = slot_valid & ~eject;
  assign inject    = slot_open & ~slot_tagged_other & head_valid & {2{~throttle}};

  // A slot open to this stop's queue, whether empty or freed by an eject:
  // the split logic counts on the head's pop through either.
  assign slot_open_usable = slot_open & ~slot_tagged_other & {2{~throttle}};

  // ---------------------------------------------------------------------------
  // Slot tags
  // ---------------------------------------------------------------------------

  logic [7:0] wait_count     [2];
  logic [1:0] tag_wanted;
  logic [1:0] tag_outstanding;
  logic [1:0] head_waiting;
  logic       tag_second;

  assign head_waiting = head_valid & ~inject & {2{~throttle}};
  assign tag          = pass & ~slot_tagged_mine & ~slot_tagged_other & tag_wanted & ~tag_outstanding & {2{~throttle}};

  // A wanted bit at cycle t means the head waited TAG_WAIT cycles by t-1, so
  // it has waited more than TAG_WAIT at t.
  for (genvar lane = 0; lane < 2; lane++) begin : g_wait
    always_ff @(posedge rclk) begin
      if (ring_reset) begin
        wait_count[lane] <= 8'd0;
        tag_wanted[lane] <= 1'b0;
      end else if (head_waiting[lane]) begin
        wait_count[lane] <= (wait_count[lane] == 8'hff) ? wait_count[lane] : wait_count[lane] + 8'd1;
        tag_wanted[lane] <= (wait_count[lane] >= tag_wait);
      end else begin
        wait_count[lane] <= 8'd0;
        tag_wanted[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      tag_outstanding <= 2'b00;
    end else begin
      tag_outstanding <= (tag_outstanding | tag) & ~(slot_open & slot_tagged_mine);
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // Tags on both lanes in one cycle give two pulses. A lane cannot tag again
  // until its tag has gone round the ring, so one cycle of delay is enough.
  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      event_deflect <= 2'b00;
      event_tag     <= 1'b0;
      tag_second    <= 1'b0;
    end else begin
      event_deflect <= deflect;
      event_tag     <= tag[0] | tag[1] | tag_second;
      tag_second    <= tag[0] & tag[1];
    end
  end

  // Checks
  always @(posedge rclk) begin
    if (!ring_reset) begin
      assert (!(tag_second && (tag[0] || tag[1])));
      assert (!(take_reserved[0] && take_reserved[1]));
    end
  end

endmodule
