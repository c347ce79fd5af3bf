// =============================================================================
// ring_bench_pkg.sv : flit layout, ring arithmetic and bench utilities
// =============================================================================

package ring_bench_pkg;

  // ===========================================================================
  // Ring sizes
  // ===========================================================================

  localparam int RING_STOPS     = 16;
  localparam int SEGMENT_STOPS  = 4;
  localparam int MODEL_STOPS    = 12;
  localparam int LAP_MAX        = 15;
  localparam int SEQ_MODULO     = 128;
  localparam int BUFFER_SLOTS   = 64;

  // A slot driven on a ring input is seen on the opposite ring output nine
  // samples later, through eight registers in the segment and the bench's own
  // step.
  localparam int SEGMENT_DELAY  = 9;

  // A slot comes back to the same stop after two registers at each of the
  // sixteen stops
  localparam int LAP_CYCLES     = 2 * RING_STOPS;

  // ===========================================================================
  // Flit and slot
  // ===========================================================================

  typedef struct packed {
    logic [6:0]   zero;
    logic [3:0]   tagger;
    logic         tag_valid;
    logic [3:0]   lap;
    logic         half;
    logic [6:0]   seq;
    logic [3:0]   source;
    logic [3:0]   dest;
    logic [31:0]  parity;
    logic [255:0] data;
  } flit_t;

  typedef struct packed {
    logic  valid;
    flit_t flit;
  } slot_t;

  // One arrival of a flit at its destination in the segment. The cycle is
  // the sample at which the flit sits in the stop's input register, so both
  // lanes of one stop count alike.
  typedef struct {
    longint cycle;
    bit     ejected;
  } arrival_t;

  // Lanes
  localparam int EAST = 0;
  localparam int WEST = 1;

  // Event counters, K of the register map
  localparam int PACKETS_IN    = 0;
  localparam int PACKETS_OUT   = 1;
  localparam int DEFLECTIONS   = 2;
  localparam int PARITY_ERRORS = 3;
  localparam int RESERVATIONS  = 4;
  localparam int TAGS          = 5;

  // ===========================================================================
  // Packet record
  // ===========================================================================

  // Every packet carries its own number in bytes 0 to 3 of each half, so a
  // flit is recognised wherever it turns up.
  typedef struct {
    int unsigned  uid;
    logic [3:0]   source;
    logic [3:0]   dest;
    logic [511:0] data;
    logic [63:0]  parity;
    bit           parity_error;
    int           seq;
    bit           accepted;
    bit           drop_ingress;
    bit           drop_egress;
    longint       accept_cycle;
    int           half_seen;
  } packet_t;

  // ===========================================================================
  // Failure count and report
  // ===========================================================================

  int unsigned error_count = 0;
  longint      now_cycle   = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", now_cycle, message);
    end
    if (error_count == 40) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", now_cycle, message);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // xorshift64, so that a run repeats from its seed alone
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  // True with the given chance in percent
  function automatic bit chance(int percent);
    return int'(random_below(100)) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = random32();
    end
    return value;
  endfunction

  // ===========================================================================
  // Ring arithmetic
  // ===========================================================================

  function automatic logic [3:0] ring_add(logic [3:0] id, int step);
    return 4'((int'(id) + step + 4 * RING_STOPS) % RING_STOPS);
  endfunction

  function automatic int hops_east(logic [3:0] source, logic [3:0] dest);
    int hops = (int'(dest) - int'(source) + RING_STOPS) % RING_STOPS;
    return (hops == 0) ? RING_STOPS : hops;
  endfunction

  function automatic int hops_west(logic [3:0] source, logic [3:0] dest);
    return (int'(source) - int'(dest) + RING_STOPS) % RING_STOPS;
  endfunction

  // Fewer hops wins, eastbound on a tie and for a packet to its own stop
  function automatic int lane_of(logic [3:0] source, logic [3:0] dest);
    if (source == dest) begin
      return EAST;
    end
    return (hops_east(source, dest) <= hops_west(source, dest)) ? EAST : WEST;
  endfunction

  function automatic logic [63:0] parity_of(logic [511:0] data);
    logic [63:0] parity;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      parity[byte_index] = ^data[8*byte_index +: 8];
    end
    return parity;
  endfunction

  function automatic int lap_after_pass(int lap);
    return (lap >= LAP_MAX) ? LAP_MAX : lap + 1;
  endfunction

  function automatic string lane_name(int lane);
    return (lane == EAST) ? "eastbound" : "westbound";
  endfunction

endpackage
