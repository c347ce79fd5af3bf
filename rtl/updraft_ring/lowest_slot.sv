// =============================================================================
// lowest_slot.sv : lowest set bit of the free slot map
// =============================================================================

module lowest_slot
  import ring_pkg::*;
(
  input  logic [SLOTS-1:0]      slots,
  output logic [SLOTS-1:0]      lowest,
  output logic [SLOT_WIDTH-1:0] index
);

  logic [SLOTS-1:0] below;

  // A prefix OR rather than x & -x, so that no 64-bit carry chain is built
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      below[slot] = seen;
      seen = seen | slots[slot];
    end
  end

  assign lowest = slots & ~below;

  always_comb begin
    index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lowest[slot]) begin
        index = index | SLOT_WIDTH'(slot);
      end
    end
  end

endmodule
