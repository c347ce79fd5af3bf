// =============================================================================
// ring_pkg.sv : flit layout and ring-wide sizes
// =============================================================================

package ring_pkg;

  // Ring sizes
  localparam int STOPS          = 16;
  localparam int STOP_ID_WIDTH  = 4;
  localparam int SEQ_WIDTH      = 7;
  localparam int LAP_WIDTH      = 4;
  localparam int SLOTS          = 64;
  localparam int SLOT_WIDTH     = 6;

  // Packet and flit widths
  localparam int PACKET_DATA    = 512;
  localparam int PACKET_PARITY  = 64;
  localparam int FLIT_WIDTH     = 320;
  localparam int FLIT_DATA      = 256;
  localparam int FLIT_PARITY    = 32;

  // Flit fields, low bit of each
  localparam int DATA_LSB       = 0;
  localparam int PARITY_LSB     = 256;
  localparam int DEST_LSB       = 288;
  localparam int SOURCE_LSB     = 292;
  localparam int SEQ_LSB        = 296;
  localparam int HALF_BIT       = 303;
  localparam int LAP_LSB        = 304;
  localparam int TAGGED_BIT     = 308;
  localparam int TAGGER_LSB     = 309;
  localparam int ZERO_LSB       = 313;

  // Register limits that the protocol model shows free of deadlock
  localparam int ADMIT_FLOOR_MIN  = 17;
  localparam int ADMIT_FLOOR_MAX  = 62;
  localparam int CREDIT_LIMIT_MIN = 19;
  localparam int CREDIT_LIMIT_MAX = 64;

endpackage
