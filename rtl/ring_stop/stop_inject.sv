// =============================================================================
// stop_inject.sv : packet split, direction choice and sequence numbers
// =============================================================================

module stop_inject
  import ring_pkg::*;
#(
  parameter int INJECT_DEPTH = 4
) (
  input  logic                         rclk,
  input  logic                         ring_reset,
  input  logic                         aclk_phase,
  input  logic                         agent_clock_running,

  input  logic [STOP_ID_WIDTH-1:0]     stop_id,

  input  logic                         packet_valid,
  input  logic [STOP_ID_WIDTH-1:0]     packet_dest,
  input  logic [PACKET_DATA-1:0]       packet_data,
  input  logic [PACKET_PARITY-1:0]     packet_parity,
  output logic                         packet_taken,

  input  logic [2:0]                   queue_east_count,
  input  logic [2:0]                   queue_west_count,
  input  logic [1:0]                   slot_open_usable,

  output logic [1:0]                   push,
  output logic [1:0]                   load,
  output logic [HALF_BIT:0]            push_flit
);

  // ---------------------------------------------------------------------------
  // Direction with fewer hops
  // ---------------------------------------------------------------------------

  logic [STOP_ID_WIDTH-1:0] hops_east;
  logic                     go_east;

  // Eight hops either way goes east, and so does a packet to this stop,
  // which makes a whole lap.
  assign hops_east = packet_dest - stop_id;
  assign go_east   = ~hops_east[3] | (hops_east[2:0] == 3'd0);

  // ---------------------------------------------------------------------------
  // Queue space for both halves
  // ---------------------------------------------------------------------------

  // A queue one short of full is used only when its head is certain to leave
  // this cycle, through an empty slot or the slot of a flit just ejected.
  // An entry's clock gate is opened by the earlier condition that an entry
  // is free: the entry at the write pointer is then free, so loading it
  // when the packet does not start changes nothing, and the eject decision
  // stays off the clock gates' enables.
  logic [1:0] room;
  logic [1:0] entry_free;

  assign room[0] = (queue_east_count <= 3'(INJECT_DEPTH - 2)) | ((queue_east_count == 3'(INJECT_DEPTH - 1)) & slot_open_usable[0]);
  assign room[1] = (queue_west_count <= 3'(INJECT_DEPTH - 2)) | ((queue_west_count == 3'(INJECT_DEPTH - 1)) & slot_open_usable[1]);

  assign entry_free[0] = (queue_east_count <= 3'(INJECT_DEPTH - 1));
  assign entry_free[1] = (queue_west_count <= 3'(INJECT_DEPTH - 1));

  // ---------------------------------------------------------------------------
  // Split over the two ring cycles of an agent cycle
  // ---------------------------------------------------------------------------

  logic                     start;
  logic                     offered;
  logic                     second_half;
  logic                     second_west;
  logic [STOP_ID_WIDTH-1:0] second_dest;
  logic [SEQ_WIDTH-1:0]     second_seq;
  logic [SEQ_WIDTH-1:0]     first_seq;
  logic [SEQ_WIDTH-1:0]     packet_seq;

  assign offered = ~aclk_phase & agent_clock_running & packet_valid;
  assign start   = offered & (go_east ? room[0] : room[1]);

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      second_half <= 1'b0;
      second_west <= 1'b0;
    end else begin
      second_half <= start;
      second_west <= ~go_east;
    end
  end

  // Half 1 reuses the number and destination of half 0 from registers, which
  // keeps the counter update off the ingress read path.
  always_ff @(posedge rclk) begin
    second_dest <= packet_dest;
    second_seq  <= first_seq;
  end

  // The ingress buffer drops its head at the agent edge that ends this cycle.
  assign packet_taken = second_half;

  assign push[0] = (start & go_east) | (second_half & ~second_west);
  assign push[1] = (start & ~go_east) | (second_half & second_west);

  assign load[0] = (offered & go_east & entry_free[0]) | (second_half & ~second_west);
  assign load[1] = (offered & ~go_east & entry_free[1]) | (second_half & second_west);

  // ---------------------------------------------------------------------------
  // Sequence numbers per destination
  // ---------------------------------------------------------------------------

  logic [SEQ_WIDTH-1:0] sequence_number [STOPS];

  assign first_seq  = sequence_number[packet_dest];
  assign packet_seq = second_half ? second_seq : first_seq;

  always_ff @(posedge rclk) begin
    if (ring_reset) begin
      for (int dest = 0; dest < STOPS; dest++) begin
        sequence_number[dest] <= '0;
      end
    end else if (second_half) begin
      sequence_number[second_dest] <= second_seq + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flit for the queue
  // ---------------------------------------------------------------------------

  assign push_flit[DATA_LSB +: FLIT_DATA]        = second_half ? packet_data[FLIT_DATA +: FLIT_DATA] : packet_data[0 +: FLIT_DATA];
  assign push_flit[PARITY_LSB +: FLIT_PARITY]    = second_half ? packet_parity[FLIT_PARITY +: FLIT_PARITY] : packet_parity[0 +: FLIT_PARITY];
  assign push_flit[DEST_LSB +: STOP_ID_WIDTH]    = packet_dest;
  assign push_flit[SOURCE_LSB +: STOP_ID_WIDTH]  = stop_id;
  assign push_flit[SEQ_LSB +: SEQ_WIDTH]         = packet_seq;
  assign push_flit[HALF_BIT]                     = second_half;

  // Checks
  always @(posedge rclk) begin
    if (!ring_reset) begin
      assert (!(second_half && !aclk_phase));
      assert (!(second_half && !packet_valid));
    end
  end

endmodule
