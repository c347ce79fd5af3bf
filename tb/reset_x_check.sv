// =============================================================================
// reset_x_check.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_check;

  // ===========================================================================
  // Design ports
  // ===========================================================================

  reg           rclk        = 1'b0;
  reg           rst_ring_n  = 1'b0;
  reg           rst_agent_n = 1'b0;
  reg           rst_power_n = 1'b0;
  wire [1:0]    clock_phase;

  wire          ring_west_out_valid;
  wire [319:0]  ring_west_out_flit;
  wire          ring_east_out_valid;
  wire [319:0]  ring_east_out_flit;

  wire [3:0]    in_ready;
  wire [3:0]    out_valid;
  wire [3:0]    out_source [0:3];
  wire [511:0]  out_data   [0:3];
  wire [63:0]   out_parity [0:3];

  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;

  wire [8:0]    power_occupancy;
  wire [35:0]   scan_out;

  // Every input is held at a known value
  updraft_ring dut (
    .rclk                (rclk),
    .rst_ring_n          (rst_ring_n),
    .rst_agent_n         (rst_agent_n),
    .rst_power_n         (rst_power_n),
    .clock_phase         (clock_phase),
    .ring_east_in_valid  (1'b0),
    .ring_east_in_flit   (320'd0),
    .ring_west_out_valid (ring_west_out_valid),
    .ring_west_out_flit  (ring_west_out_flit),
    .ring_east_out_valid (ring_east_out_valid),
    .ring_east_out_flit  (ring_east_out_flit),
    .ring_west_in_valid  (1'b0),
    .ring_west_in_flit   (320'd0),
    .agent0_in_valid     (1'b0),
    .agent0_in_ready     (in_ready[0]),
    .agent0_in_dest      (4'd0),
    .agent0_in_data      (512'd0),
    .agent0_in_parity    (64'd0),
    .agent0_out_valid    (out_valid[0]),
    .agent0_out_ready    (1'b1),
    .agent0_out_source   (out_source[0]),
    .agent0_out_data     (out_data[0]),
    .agent0_out_parity   (out_parity[0]),
    .agent1_in_valid     (1'b0),
    .agent1_in_ready     (in_ready[1]),
    .agent1_in_dest      (4'd0),
    .agent1_in_data      (512'd0),
    .agent1_in_parity    (64'd0),
    .agent1_out_valid    (out_valid[1]),
    .agent1_out_ready    (1'b1),
    .agent1_out_source   (out_source[1]),
    .agent1_out_data     (out_data[1]),
    .agent1_out_parity   (out_parity[1]),
    .agent2_in_valid     (1'b0),
    .agent2_in_ready     (in_ready[2]),
    .agent2_in_dest      (4'd0),
    .agent2_in_data      (512'd0),
    .agent2_in_parity    (64'd0),
    .agent2_out_valid    (out_valid[2]),
    .agent2_out_ready    (1'b1),
    .agent2_out_source   (out_source[2]),
    .agent2_out_data     (out_data[2]),
    .agent2_out_parity   (out_parity[2]),
    .agent3_in_valid     (1'b0),
    .agent3_in_ready     (in_ready[3]),
    .agent3_in_dest      (4'd0),
    .agent3_in_data      (512'd0),
    .agent3_in_parity    (64'd0),
    .agent3_out_valid    (out_valid[3]),
    .agent3_out_ready    (1'b1),
    .agent3_out_source   (out_source[3]),
    .agent3_out_data     (out_data[3]),
    .agent3_out_parity   (out_parity[3]),
    .axi_awvalid         (1'b0),
    .axi_awready         (axi_awready),
    .axi_awaddr          (12'd0),
    .axi_wvalid          (1'b0),
    .axi_wready          (axi_wready),
    .axi_wdata           (32'd0),
    .axi_wstrb           (4'd0),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (1'b1),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (1'b0),
    .axi_arready         (axi_arready),
    .axi_araddr          (12'd0),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (1'b1),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .power_occupancy     (power_occupancy),
    .power_throttle      (4'd0),
    .scan_clk            (1'b0),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (36'd0),
    .scan_out            (scan_out)
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  integer unknown_count = 0;

  task check_known(input [8*24-1:0] when);
    begin
      if (^clock_phase === 1'bx) report("clock_phase", when);
      if (^{ring_east_out_valid, ring_west_out_valid} === 1'bx) report("ring output valid", when);
      if (^in_ready === 1'bx) report("agentN_in_ready", when);
      if (^out_valid === 1'bx) report("agentN_out_valid", when);
      if (^{axi_awready, axi_wready, axi_arready} === 1'bx) report("axi ready", when);
      if (^{axi_bvalid, axi_rvalid} === 1'bx) report("axi response valid", when);
      if (^power_occupancy === 1'bx) report("power_occupancy", when);
      if (^scan_out === 1'bx) report("scan_out", when);
    end
  endtask

  task report(input [8*24-1:0] what, input [8*24-1:0] when);
    begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 20) begin
        $display("unknown %0s %0s at %0.3f ns: clock_phase %b ring valid %b%b in_ready %b out_valid %b axi %b%b%b%b%b occupancy %b scan_out %h",
                 what, when, $realtime, clock_phase, ring_east_out_valid, ring_west_out_valid, in_ready, out_valid,
                 axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, power_occupancy, scan_out);
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  always #0.4444 rclk = !rclk;

  integer cycle;

  initial begin

    // All three resets from power-up, longer than the longest minimum
    repeat (12) @(posedge rclk);
    #0.2;
    check_known("in reset");

    // Release, then watch every ring cycle until the dividers and both
    // domain synchronizers have run
    rst_ring_n  = 1'b1;
    rst_agent_n = 1'b1;
    rst_power_n = 1'b1;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(posedge rclk);
      #0.2;
      check_known("after reset");
    end

    if (unknown_count == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL: %0d unknown control outputs", unknown_count);
    end
    $finish;
  end

endmodule
