// =============================================================================
// axi_lite_slave.sv : AXI4-Lite register access on the agent clock
// =============================================================================

module axi_lite_slave (
  input  logic        clock,
  input  logic        reset,

  // Write address and data
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,

  // Write response
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // Read address and data
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register file access
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic address_held;
  logic data_held;
  logic response_valid;
  logic address_ready;
  logic data_ready;

  // A new write is taken only after the previous response has been taken.
  assign address_ready = ~address_held & ~response_valid;
  assign data_ready = ~data_held & ~response_valid;
  assign write_valid = address_held & data_held;

  always_ff @(posedge clock) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else if (write_valid) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      if (axi_awvalid && address_ready) begin
        address_held <= 1'b1;
      end
      if (axi_wvalid && data_ready) begin
        data_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (axi_awvalid && address_ready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && data_ready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      response_valid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else if (write_valid) begin
      response_valid <= 1'b1;
      axi_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axi_bready) begin
      response_valid <= 1'b0;
    end
  end

  assign axi_awready = address_ready & ~reset;
  assign axi_wready = data_ready & ~reset;
  assign axi_bvalid = response_valid & ~reset;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic read_held;
  logic read_valid;
  logic read_ready;

  assign read_ready = ~read_held & ~read_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_held <= 1'b0;
    end else if (read_held) begin
      read_held <= 1'b0;
    end else if (axi_arvalid && read_ready) begin
      read_held <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (axi_arvalid && read_ready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // The read data is taken at the edge that commits a write in the same
  // cycle, so a read meeting a write returns the old value.
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESPONSE_OKAY;
    end else if (read_held) begin
      read_valid <= 1'b1;
      axi_rdata <= read_error ? 32'd0 : read_data;
      axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axi_rready) begin
      read_valid <= 1'b0;
    end
  end

  assign axi_arready = read_ready & ~reset;
  assign axi_rvalid = read_valid & ~reset;

endmodule
