// =============================================================================
// reorder_table.sv : per-source order and release of one stop
// =============================================================================

module reorder_table
  import ring_pkg::*;
#(
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       agent_reset,
  input  logic                       aclk_phase,
  input  logic                       scan_mode,

  // Flit written to the buffer
  input  logic                       write_valid,
  input  logic [SLOT_WIDTH-1:0]      write_slot,
  input  logic [STOP_ID_WIDTH-1:0]   write_source,
  input  logic [SEQ_WIDTH-1:0]       write_seq,
  input  logic                       write_half,

  // Release reads
  input  logic                       release_credit,
  output logic                       read_enable,
  output logic [SLOT_WIDTH-1:0]      read_slot,
  output logic                       release_valid,

  output logic [STOPS*SEQ_WIDTH-1:0] expected
);

  // Wide enough for EGRESS_DEPTH up to 7
  localparam int CREDIT_WIDTH = 3;

  // ---------------------------------------------------------------------------
  // Source state
  // ---------------------------------------------------------------------------

  logic [SEQ_WIDTH-1:0]  expected_seq [STOPS];
  logic [STOPS-1:0]      have_first;
  logic [STOPS-1:0]      have_second;
  logic [STOPS-1:0][SLOT_WIDTH-1:0] first_slot;
  logic [STOPS-1:0][SLOT_WIDTH-1:0] second_slot;

  for (genvar source = 0; source < STOPS; source++) begin : g_expected
    assign expected[SEQ_WIDTH*source +: SEQ_WIDTH] = expected_seq[source];
  end

  // ---------------------------------------------------------------------------
  // Classification of the written flit
  // ---------------------------------------------------------------------------

  // The partition's in-order bit can be stale, so every written flit is
  // compared again with this table's own expected number.
  logic write_in_order;
  logic direct_first;
  logic direct_second;
  logic write_tagged;

  assign write_in_order = (expected_seq[write_source] == write_seq);
  assign direct_first = write_valid & write_in_order & ~write_half;
  assign direct_second = write_valid & write_in_order & write_half;
  assign write_tagged = write_valid & ~write_in_order;

  // ---------------------------------------------------------------------------
  // Tag table of flits that wait for an earlier packet
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]         tag_valid;
  logic [SLOTS-1:0]         tag_half;

  logic                     search_valid;
  logic [STOP_ID_WIDTH-1:0] search_source;
  logic [SEQ_WIDTH-1:0]     search_seq;
  logic [SLOTS-1:0]         search_match;
  logic [SLOTS-1:0]         match_first;
  logic [SLOTS-1:0]         match_second;
  logic                     found_first;
  logic                     found_second;
  logic [SLOT_WIDTH-1:0]    found_first_slot;
  logic [SLOT_WIDTH-1:0]    found_second_slot;

  assign match_first = search_valid ? (search_match & ~tag_half) : '0;
  assign match_second = search_valid ? (search_match & tag_half) : '0;
  assign found_first = |match_first;
  assign found_second = |match_second;

  // At most one entry matches each half, so the slot number is an OR.
  always_comb begin
    found_first_slot = '0;
    found_second_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (match_first[slot]) begin
        found_first_slot = found_first_slot | SLOT_WIDTH'(slot);
      end
      if (match_second[slot]) begin
        found_second_slot = found_second_slot | SLOT_WIDTH'(slot);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_tagged && write_slot == SLOT_WIDTH'(slot)) begin
          tag_valid[slot] <= 1'b1;
        end else if (match_first[slot] || match_second[slot]) begin
          tag_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Each entry has its own clock gate, because the library has no enable
  // flip-flop and a load multiplexer on every entry bit would double the
  // table's area.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    logic                     entry_write;
    logic                     entry_clock;
    logic [STOP_ID_WIDTH-1:0] entry_source;
    logic [SEQ_WIDTH-1:0]     entry_seq;
    logic                     entry_half;

    assign entry_write = write_tagged & (write_slot == SLOT_WIDTH'(slot));

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (entry_write),
      .test_enable (scan_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_source <= write_source;
      entry_seq <= write_seq;
      entry_half <= write_half;
    end

    assign tag_half[slot] = entry_half;
    assign search_match[slot] = tag_valid[slot]
                              & (entry_source == search_source)
                              & (entry_seq == search_seq);
  end

  // ---------------------------------------------------------------------------
  // Release decision
  // ---------------------------------------------------------------------------

  logic [CREDIT_WIDTH-1:0]  release_credits;
  logic [STOP_ID_WIDTH-1:0] priority_source;
  logic [STOPS-1:0]         complete;
  logic [STOPS-1:0]         upper_mask;
  logic [STOPS-1:0]         upper_request;
  logic [STOPS-1:0]         request;
  logic [STOPS-1:0]         request_below;
  logic [STOPS-1:0]         grant;
  logic                     decide;
  logic [STOP_ID_WIDTH-1:0] grant_source;
  logic [SLOT_WIDTH-1:0]    grant_first_slot;
  logic [SLOT_WIDTH-1:0]    grant_second_slot;
  logic [SEQ_WIDTH-1:0]     grant_seq;
  logic [SEQ_WIDTH-1:0]     grant_next_seq;
  logic                     credit_returned;

  // The agent reset changes only after an agent edge, and decisions fall only
  // in the ring cycle before the next one, so a copy one ring cycle late is
  // read at the same decisions. It takes the crossing from the synchronizer's
  // far end off the decision logic.
  logic agent_reset_ring;

  always_ff @(posedge clock) begin
    agent_reset_ring <= agent_reset;
  end

  // Decisions fall in the ring cycles that end with an agent edge, so half 0
  // reaches the partition in a cycle with aclk_phase 0.
  assign decide = aclk_phase & ~agent_reset_ring & (release_credits != '0) & (|complete);
  assign complete = have_first & have_second;

  // The partition holds release_credit for a whole agent cycle, so it is
  // counted only in the first ring cycle of that agent cycle.
  assign credit_returned = release_credit & ~aclk_phase;

  assign upper_mask = {STOPS{1'b1}} << priority_source;

  assign upper_request = complete & upper_mask;
  assign request = (|upper_request) ? upper_request : complete;
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int source = 0; source < STOPS; source++) begin
      request_below[source] = seen;
      seen = seen | request[source];
    end
  end

  assign grant = decide ? (request & ~request_below) : '0;

  always_comb begin
    grant_source = '0;
    grant_first_slot = '0;
    grant_second_slot = '0;
    grant_seq = '0;
    for (int source = 0; source < STOPS; source++) begin
      if (grant[source]) begin
        grant_source = grant_source | STOP_ID_WIDTH'(source);
        grant_first_slot = grant_first_slot | first_slot[source];
        grant_second_slot = grant_second_slot | second_slot[source];
        grant_seq = grant_seq | expected_seq[source];
      end
    end
  end

  assign grant_next_seq = grant_seq + 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      priority_source <= '0;
    end else if (decide) begin
      priority_source <= grant_source + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || agent_reset_ring) begin
      release_credits <= CREDIT_WIDTH'(EGRESS_DEPTH);
    end else begin
      release_credits <= release_credits + CREDIT_WIDTH'(credit_returned) - CREDIT_WIDTH'(decide);
    end
  end

  // ---------------------------------------------------------------------------
  // Next packet of the released source
  // ---------------------------------------------------------------------------

  // The cycle after a decision searches the tag table for the released
  // source's next packet, so its halves are located before the next decision.
  always_ff @(posedge clock) begin
    if (reset) begin
      search_valid <= 1'b0;
      search_source <= '0;
      search_seq <= '0;
    end else begin
      search_valid <= decide;
      search_source <= grant_source;
      search_seq <= grant_next_seq;
    end
  end

  for (genvar source = 0; source < STOPS; source++) begin : g_source
    logic release_now;
    logic search_here;
    logic write_here;

    assign release_now = grant[source];
    assign search_here = search_valid & (search_source == STOP_ID_WIDTH'(source));
    assign write_here = (write_source == STOP_ID_WIDTH'(source));

    always_ff @(posedge clock) begin
      if (reset) begin
        expected_seq[source] <= '0;
      end else if (release_now) begin
        expected_seq[source] <= grant_next_seq;
      end
    end

    always_ff @(posedge clock) begin
      if (reset || release_now) begin
        have_first[source] <= 1'b0;
        have_second[source] <= 1'b0;
      end else begin
        if ((search_here && found_first) || (write_here && direct_first)) begin
          have_first[source] <= 1'b1;
        end
        if ((search_here && found_second) || (write_here && direct_second)) begin
          have_second[source] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (search_here && found_first) begin
        first_slot[source] <= found_first_slot;
      end else if (write_here && direct_first) begin
        first_slot[source] <= write_slot;
      end
      if (search_here && found_second) begin
        second_slot[source] <= found_second_slot;
      end else if (write_here && direct_second) begin
        second_slot[source] <= write_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer reads and release valid
  // ---------------------------------------------------------------------------

  logic                  second_pending;
  logic [SLOT_WIDTH-1:0] pending_slot;
  logic                  read_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_enable <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      read_enable <= decide | second_pending;
      second_pending <= decide;
    end
  end

  always_ff @(posedge clock) begin
    if (decide) begin
      read_slot <= grant_first_slot;
      pending_slot <= grant_second_slot;
    end else if (second_pending) begin
      read_slot <= pending_slot;
    end
  end

  // Read data leaves the macro one cycle after the read and the release
  // register one cycle later.
  always_ff @(posedge clock) begin
    if (reset) begin
      read_done <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_done <= read_enable;
      release_valid <= read_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit check
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset && !agent_reset_ring) begin
      assert (release_credits <= CREDIT_WIDTH'(EGRESS_DEPTH));
    end
  end

endmodule
