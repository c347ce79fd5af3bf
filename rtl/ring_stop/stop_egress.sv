// =============================================================================
// stop_egress.sv : packet FIFO toward the agent with release credits
// =============================================================================

module stop_egress
  import ring_pkg::*;
(
  input  logic                         rclk,
  input  logic                         aclk,
  input  logic                         ring_reset,
  input  logic                         agent_reset,
  input  logic                         scan_mode,
  input  logic                         aclk_phase,
  input  logic                         agent_clock_running,

  input  logic                         release_valid,
  // Of the header only the source reaches the agent.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_WIDTH-1:0]        release_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         release_credit,

  output logic                         agent_out_valid,
  input  logic                         agent_out_ready,
  output logic [STOP_ID_WIDTH-1:0]     agent_out_source,
  output logic [PACKET_DATA-1:0]       agent_out_data,
  output logic [PACKET_PARITY-1:0]     agent_out_parity,

  output logic                         event_packet_out
);

  // Covers three agent cycles from a departure to its successor's write, and
  // one more for that packet to reach the output.
  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // First half staging
  // ---------------------------------------------------------------------------

  // Half 0 arrives in the ring cycle before the agent edge. The stage loads
  // only in ring cycles that end on no agent edge, so it never changes at the
  // edge where the FIFO takes it, and that crossing has a whole ring cycle of
  // hold.
  logic [FLIT_DATA-1:0]   first_data;
  logic [FLIT_PARITY-1:0] first_parity;
  logic                   first_valid;

  always_ff @(posedge rclk) begin
    if (!aclk_phase) begin
      first_data   <= release_flit[DATA_LSB +: FLIT_DATA];
      first_parity <= release_flit[PARITY_LSB +: FLIT_PARITY];
    end
  end

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      first_valid <= 1'b0;
    end else if (!aclk_phase) begin
      first_valid <= release_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO control
  // ---------------------------------------------------------------------------

  logic             write;
  logic             transfer;
  logic             valid_q;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  // Half 1 always follows half 0 in the next ring cycle, so the held valid of
  // half 0 alone marks a write, and release_valid does not cross into aclk.
  assign write           = first_valid;
  assign agent_out_valid = valid_q & ~agent_reset;
  assign transfer        = agent_out_valid & agent_out_ready;
  assign count_next      = count + {2'b00, write} - {2'b00, transfer};

  // While the agent reset is asserted, the FIFO stays empty and release flits
  // are dropped.
  always_ff @(posedge aclk) begin
    if (agent_reset) begin
      valid_q        <= 1'b0;
      count          <= 3'd0;
      write_select   <= DEPTH'(1);
      read_select    <= DEPTH'(1);
      release_credit <= 1'b0;
    end else begin
      valid_q        <= (count_next != 3'd0);
      count          <= count_next;
      release_credit <= transfer;
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (transfer) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet entries
  // ---------------------------------------------------------------------------

  logic [PACKET_DATA-1:0]   selected_data   [DEPTH];
  logic [PACKET_PARITY-1:0] selected_parity [DEPTH];
  logic [STOP_ID_WIDTH-1:0] selected_source [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                     entry_clock;
    logic [PACKET_DATA-1:0]   entry_data;
    logic [PACKET_PARITY-1:0] entry_parity;
    logic [STOP_ID_WIDTH-1:0] entry_source;

    clock_gate u_gate (
      .clock       (aclk),
      .enable      (write & write_select[index]),
      .test_enable (scan_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data   <= {release_flit[DATA_LSB +: FLIT_DATA], first_data};
      entry_parity <= {release_flit[PARITY_LSB +: FLIT_PARITY], first_parity};
      entry_source <= release_flit[SOURCE_LSB +: STOP_ID_WIDTH];
    end

    assign selected_data[index]   = entry_data & {PACKET_DATA{read_select[index]}};
    assign selected_parity[index] = entry_parity & {PACKET_PARITY{read_select[index]}};
    assign selected_source[index] = entry_source & {STOP_ID_WIDTH{read_select[index]}};
  end

  always_comb begin
    agent_out_data   = '0;
    agent_out_parity = '0;
    agent_out_source = '0;
    for (int index = 0; index < DEPTH; index++) begin
      agent_out_data   = agent_out_data | selected_data[index];
      agent_out_parity = agent_out_parity | selected_parity[index];
      agent_out_source = agent_out_source | selected_source[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Delivery event in ring cycles
  // ---------------------------------------------------------------------------

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      event_packet_out <= 1'b0;
    end else begin
      event_packet_out <= release_credit & aclk_phase & agent_clock_running;
    end
  end

  // Checks
  always @(posedge aclk) begin
    if (!agent_reset) begin
      assert (!(write && !transfer && count == 3'(DEPTH)));
    end
  end

  // The half-0 stage's multicycle hold rests on these
  always @(posedge aclk) begin
    if (!scan_mode) begin
      assert (aclk_phase);
    end
    if (!scan_mode && !ring_reset) begin
      assert (!(first_valid && !release_valid));
    end
  end

endmodule
