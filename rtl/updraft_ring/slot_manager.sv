// =============================================================================
// slot_manager.sv : free slots and credit registers of one stop
// =============================================================================

module slot_manager
  import ring_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,

  // Limits
  input  logic [6:0]               credit_limit,
  input  logic [6:0]               admit_floor,

  // Eject decision and the ejected flit
  input  logic                     eject_take,
  input  logic                     eject_take_reserved,
  input  logic                     eject_valid,
  input  logic                     eject_reserved,
  input  logic [STOP_ID_WIDTH-1:0] eject_source,
  input  logic [SEQ_WIDTH-1:0]     eject_seq,
  input  logic                     eject_half,
  output logic [SLOT_WIDTH-1:0]    write_slot,

  // Reservation claim
  input  logic                     resv_claim_valid,
  input  logic [STOP_ID_WIDTH-1:0] resv_claim_source,
  input  logic [SEQ_WIDTH-1:0]     resv_claim_seq,
  input  logic                     resv_claim_half,
  output logic                     reservation_taken,

  // Slot freed by a release read
  input  logic                     free_valid,
  input  logic [SLOT_WIDTH-1:0]    free_slot,

  // Credit registers
  output logic                     credit_inorder,
  output logic                     credit_any,
  output logic                     credit_resv_valid,
  output logic [STOP_ID_WIDTH-1:0] credit_resv_source,
  output logic [SEQ_WIDTH-1:0]     credit_resv_seq,
  output logic                     credit_resv_half,
  output logic                     credit_resv_ready,
  output logic [6:0]               used
);

  logic [SLOT_WIDTH-1:0] reserved_slot;

  // ---------------------------------------------------------------------------
  // Reservation events
  // ---------------------------------------------------------------------------

  logic                  claim_match;
  logic                  cancel;
  logic                  freed;
  logic [SLOT_WIDTH-1:0] freed_slot;
  logic                  set_aside;
  logic                  release_to_pool;
  logic                  cancel_to_pool;

  // A reserved flit admitted to a general slot ends the reservation, and a
  // slot set aside meanwhile goes back to the pool. The match and the freed
  // slot are registered first, so that the search for the next allocation
  // starts from registers. A slot therefore returns to the pool a cycle after
  // its release read, and the holder's reservation ends a cycle after its
  // write, when no copy of it is left on the ring.
  assign claim_match = (eject_source == credit_resv_source)
                     & (eject_seq == credit_resv_seq)
                     & (eject_half == credit_resv_half);

  always_ff @(posedge clock) begin
    if (reset) begin
      cancel <= 1'b0;
      freed  <= 1'b0;
    end else begin
      cancel <= eject_valid & ~eject_reserved & credit_resv_valid & claim_match;
      freed  <= free_valid;
    end
  end

  always_ff @(posedge clock) begin
    freed_slot <= free_slot;
  end

  assign cancel_to_pool = cancel & credit_resv_ready;

  assign reservation_taken = resv_claim_valid & ~credit_resv_valid;

  assign set_aside = freed & credit_resv_valid & ~credit_resv_ready & ~cancel;
  assign release_to_pool = freed & ~set_aside;

  // ---------------------------------------------------------------------------
  // Free slot map
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]      free_map;
  logic [SLOTS-1:0]      allocation;
  logic [SLOTS-1:1]      allocation_upper;
  logic [SLOT_WIDTH-1:0] allocation_index;
  logic [SLOTS-1:0]      released;
  logic [SLOTS-1:0]      returned;
  logic [SLOTS-1:0]      free_map_kept;
  logic [SLOTS-1:0]      free_map_taken;
  logic [SLOTS-1:0]      lowest_kept;
  logic [SLOTS-1:0]      lowest_taken;
  logic [SLOT_WIDTH-1:0] index_kept;
  logic [SLOT_WIDTH-1:0] index_taken;

  assign released = release_to_pool ? (SLOTS'(1) << freed_slot) : '0;
  assign returned = cancel_to_pool ? (SLOTS'(1) << reserved_slot) : '0;

  // Bit 0 of the lowest free slot is bit 0 of the map itself, so it is not
  // held in a register of its own.
  assign allocation = {allocation_upper, free_map[0]};

  assign free_map_kept  = free_map | released | returned;
  assign free_map_taken = (free_map & ~allocation) | released | returned;

  // The next allocation is found for both outcomes of the eject decision
  // from registered state, so that eject_take only selects.
  lowest_slot u_lowest_kept (
    .slots  (free_map_kept),
    .lowest (lowest_kept),
    .index  (index_kept)
  );

  lowest_slot u_lowest_taken (
    .slots  (free_map_taken),
    .lowest (lowest_taken),
    .index  (index_taken)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      free_map         <= '1;
      allocation_upper <= '0;
      allocation_index <= '0;
    end else if (eject_take) begin
      free_map         <= free_map_taken;
      allocation_upper <= lowest_taken[SLOTS-1:1];
      allocation_index <= index_taken;
    end else begin
      free_map         <= free_map_kept;
      allocation_upper <= lowest_kept[SLOTS-1:1];
      allocation_index <= index_kept;
    end
  end

  always_ff @(posedge clock) begin
    write_slot <= eject_take_reserved ? reserved_slot : allocation_index;
  end

  // ---------------------------------------------------------------------------
  // Used count and credits
  // ---------------------------------------------------------------------------

  logic [1:0] returned_count;
  logic [7:0] used_kept;
  logic [7:0] used_taken;
  logic       inorder_kept;
  logic       inorder_taken;
  logic       any_kept;
  logic       any_taken;

  // Both outcomes of the eject decision are prepared, so only a select
  // follows the eject_take pin.
  assign returned_count = {1'b0, release_to_pool} + {1'b0, cancel_to_pool};
  assign used_kept = {1'b0, used} - {6'd0, returned_count};
  assign used_taken = used_kept + 8'd1;

  // Ring-clock copies of the two limits, with the admit floor already taken
  // off, keep the register file's aclk registers and an adder off the credit
  // path. Both written values are copied first and every limit is computed
  // from the copies, so the register file's far registers meet no logic on
  // the way. A write takes effect two ring cycles later.
  //
  // A lowered CREDIT_LIMIT applies to out-of-order flits at once. For
  // in-order flits the limit in force comes down to it no faster than the
  // slots in use plus the lowest floor and two, so out-of-order flits already
  // held still leave ADMIT_FLOOR_MIN slots under that limit and the buffer
  // drains. The two cover the flits of the write's ring cycle and the next,
  // which the credits computed ahead admit on the old limits and the
  // registered count does not yet hold.
  localparam int DRAIN_MARGIN = ADMIT_FLOOR_MIN + 2;

  logic [7:0] inorder_limit;
  logic [7:0] any_limit;
  logic [7:0] written_limit;
  logic [7:0] written_floor;
  logic [7:0] drain_limit;
  logic       drain_below_held;
  logic       drain_above_written;
  logic       held_above_written;

  // The next limit in force is the higher of the written limit and the lower
  // of the held limit and the drain limit. The three comparisons run side by
  // side, with the margin taken off the registered limits rather than added
  // to the count, so the count reaches a comparator and two selects.
  assign drain_limit         = {1'b0, used} + 8'(DRAIN_MARGIN);
  assign drain_below_held    = {1'b0, used} < inorder_limit - 8'(DRAIN_MARGIN);
  assign drain_above_written = {1'b0, used} > written_limit - 8'(DRAIN_MARGIN);
  assign held_above_written  = inorder_limit > written_limit;

  always_ff @(posedge clock) begin
    written_limit <= {1'b0, credit_limit};
    written_floor <= {1'b0, admit_floor};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      inorder_limit <= 8'(CREDIT_LIMIT_MAX);
    end else if (drain_below_held) begin
      inorder_limit <= drain_above_written ? drain_limit : written_limit;
    end else begin
      inorder_limit <= held_above_written ? inorder_limit : written_limit;
    end
    any_limit <= written_limit - written_floor;
  end

  assign inorder_kept = used_kept < inorder_limit;
  assign inorder_taken = used_taken < inorder_limit;
  assign any_kept = ~any_limit[7] & (used_kept < any_limit);
  assign any_taken = ~any_limit[7] & (used_taken < any_limit);

  always_ff @(posedge clock) begin
    if (reset) begin
      used <= '0;
      credit_inorder <= 1'b0;
      credit_any <= 1'b0;
    end else if (eject_take) begin
      used <= used_taken[6:0];
      credit_inorder <= inorder_taken;
      credit_any <= any_taken;
    end else begin
      used <= used_kept[6:0];
      credit_inorder <= inorder_kept;
      credit_any <= any_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_resv_valid <= 1'b0;
      credit_resv_ready <= 1'b0;
    end else if (eject_take_reserved || cancel) begin
      credit_resv_valid <= 1'b0;
      credit_resv_ready <= 1'b0;
    end else if (reservation_taken) begin
      credit_resv_valid <= 1'b1;
      credit_resv_ready <= 1'b0;
    end else if (set_aside) begin
      credit_resv_ready <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_resv_source <= '0;
      credit_resv_seq <= '0;
      credit_resv_half <= 1'b0;
    end else if (reservation_taken) begin
      credit_resv_source <= resv_claim_source;
      credit_resv_seq <= resv_claim_seq;
      credit_resv_half <= resv_claim_half;
    end
  end

  always_ff @(posedge clock) begin
    if (set_aside) begin
      reserved_slot <= freed_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition contract
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(eject_take && eject_take_reserved));
      assert (!(eject_take && free_map == '0));
      assert (!(eject_take_reserved && !credit_resv_ready));
    end
  end

endmodule
