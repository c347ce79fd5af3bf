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

  logic claim_match;
  logic cancel;
  logic set_aside;
  logic release_to_pool;
  logic cancel_to_pool;

  // A reserved flit admitted to a general slot, before its slot was set aside,
  // ends the reservation, and a slot set aside meanwhile goes back to the pool.
  assign claim_match = (eject_source == credit_resv_source)
                     & (eject_seq == credit_resv_seq)
                     & (eject_half == credit_resv_half);
  assign cancel = eject_valid & ~eject_reserved & credit_resv_valid & claim_match;
  assign cancel_to_pool = cancel & credit_resv_ready;

  assign reservation_taken = resv_claim_valid & ~credit_resv_valid;

  assign set_aside = free_valid & credit_resv_valid & ~credit_resv_ready & ~cancel;
  assign release_to_pool = free_valid & ~set_aside;

  // ---------------------------------------------------------------------------
  // Free slot map
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]      free_map;
  logic [SLOTS-1:0]      lowest_free;
  logic [SLOT_WIDTH-1:0] lowest_index;
  logic [SLOTS-1:0]      released;
  logic [SLOTS-1:0]      returned;
  logic [SLOTS-1:0]      free_map_kept;
  logic [SLOTS-1:0]      free_map_taken;

  logic [SLOTS-1:0]      free_below;

  // The lowest free slot is found with a prefix OR rather than x & -x, so
  // that no 64-bit carry chain is built.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_below[slot] = seen;
      seen = seen | free_map[slot];
    end
  end

  assign lowest_free = free_map & ~free_below;

  always_comb begin
    lowest_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lowest_free[slot]) begin
        lowest_index = lowest_index | SLOT_WIDTH'(slot);
      end
    end
  end

  assign released = release_to_pool ? (SLOTS'(1) << free_slot) : '0;
  assign returned = cancel_to_pool ? (SLOTS'(1) << reserved_slot) : '0;

  assign free_map_kept = free_map | released | returned;
  assign free_map_taken = (free_map & ~lowest_free) | released | returned;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      free_map <= eject_take ? free_map_taken : free_map_kept;
    end
  end

  always_ff @(posedge clock) begin
    write_slot <= eject_take_reserved ? reserved_slot : lowest_index;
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

  assign inorder_kept = used_kept < {1'b0, credit_limit};
  assign inorder_taken = used_taken < {1'b0, credit_limit};
  assign any_kept = (used_kept + {1'b0, admit_floor}) < {1'b0, credit_limit};
  assign any_taken = (used_taken + {1'b0, admit_floor}) < {1'b0, credit_limit};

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
      reserved_slot <= free_slot;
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
