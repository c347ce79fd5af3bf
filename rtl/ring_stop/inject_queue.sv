// =============================================================================
// inject_queue.sv : flit FIFO of one injection direction
// =============================================================================

module inject_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 304
) (
  input  logic             rclk,
  input  logic             ring_reset,
  input  logic             scan_mode,

  input  logic             push,
  input  logic             load,
  input  logic [WIDTH-1:0] push_flit,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_flit,
  output logic [2:0]       count
);

  logic [WIDTH-1:0] selected [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  // ---------------------------------------------------------------------------
  // One-hot pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 3'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each entry loads on its own gated clock in place of a load enable on
  // every bit. load covers push, and is also set when only a free entry
  // can be at the write pointer, so an entry written without a push is
  // one that holds no flit.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clock       (rclk),
      .enable      (load & write_select[index]),
      .test_enable (scan_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_flit;
    end

    assign selected[index] = entry & {WIDTH{read_select[index]}};
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign head_valid = (count != 3'd0);

  always_comb begin
    head_flit = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_flit = head_flit | selected[index];
    end
  end

  // Checks
  always @(posedge rclk) begin
    if (!ring_reset) begin
      assert (!(push && !pop && count == 3'(DEPTH)));
      assert (!(pop && count == 3'd0));
      assert (!(push && !load));
      assert (!(load && !push && count == 3'(DEPTH)));
    end
  end

endmodule
