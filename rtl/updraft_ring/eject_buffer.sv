// =============================================================================
// eject_buffer.sv : 64-flit ejection buffer of one stop
// =============================================================================

module eject_buffer
  import ring_pkg::*;
(
  input  logic                  clock,

  // Write of the ejected flit
  input  logic                  write_enable,
  input  logic [SLOT_WIDTH-1:0] write_slot,
  input  logic [FLIT_WIDTH-1:0] write_flit,

  // Release read
  input  logic                  read_enable,
  input  logic [SLOT_WIDTH-1:0] read_slot,
  output logic [FLIT_WIDTH-1:0] release_flit
);

  localparam int BANKS = FLIT_WIDTH / 64;

  logic [FLIT_WIDTH-1:0] read_flit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_2p_64x64 u_sram (
      .clock         (clock),
      .write_enable  (write_enable),
      .write_address (write_slot),
      .write_data    (write_flit[64*bank +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_slot),
      .read_data     (read_flit[64*bank +: 64])
    );
  end

  // The macro holds its output between reads, so the release register loads
  // every cycle instead of carrying an enable on 320 bits.
  always_ff @(posedge clock) begin
    release_flit <= read_flit;
  end

endmodule
