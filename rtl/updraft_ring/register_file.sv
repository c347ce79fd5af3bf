// =============================================================================
// register_file.sv : configuration registers and event counters
// =============================================================================

module register_file
  import ring_pkg::*;
#(
  parameter int SEGMENT_STOPS = 4
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     ring_clock,
  input  logic                     ring_reset,

  // Access from the AXI4-Lite slave
  input  logic                     write_valid,
  input  logic [9:0]               write_address,
  // Every writable field sits in the low half-word.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]              write_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]               write_strobe,
  output logic                     write_error,
  input  logic [9:0]               read_address,
  output logic [31:0]              read_data,
  output logic                     read_error,

  // Events, one ring cycle each
  input  logic [SEGMENT_STOPS-1:0] event_packet_in,
  input  logic [SEGMENT_STOPS-1:0] event_packet_out,
  input  logic [1:0]               event_deflect [SEGMENT_STOPS],
  input  logic [SEGMENT_STOPS-1:0] event_parity_error,
  input  logic [SEGMENT_STOPS-1:0] event_reservation,
  input  logic [SEGMENT_STOPS-1:0] event_tag,

  // Status
  input  logic [6:0]               buffer_used [SEGMENT_STOPS],
  input  logic [SEGMENT_STOPS-1:0] throttle,

  // Configuration, one register per stop
  output logic [SEGMENT_STOPS-1:0] stop_enable,
  output logic [STOP_ID_WIDTH-1:0] stop_id [SEGMENT_STOPS],
  output logic [LAP_WIDTH-1:0]     lap_limit [SEGMENT_STOPS],
  output logic [7:0]               tag_wait [SEGMENT_STOPS],
  output logic [6:0]               admit_floor,
  output logic [6:0]               credit_limit
);

  localparam int COUNTERS = 6;

  // Word addresses
  localparam logic [9:0] ADDRESS_STOP_ENABLE  = 10'h000;
  localparam logic [9:0] ADDRESS_STOP_ID      = 10'h001;
  localparam logic [9:0] ADDRESS_LAP_LIMIT    = 10'h002;
  localparam logic [9:0] ADDRESS_TAG_WAIT     = 10'h003;
  localparam logic [9:0] ADDRESS_ADMIT_FLOOR  = 10'h004;
  localparam logic [9:0] ADDRESS_CREDIT_LIMIT = 10'h005;
  localparam logic [9:0] ADDRESS_THROTTLE     = 10'h006;
  localparam logic [9:0] ADDRESS_CREDIT_USED  = 10'h008;
  localparam logic [9:0] ADDRESS_COUNTER      = 10'h040;

  // Reset values
  localparam logic [LAP_WIDTH-1:0] LAP_LIMIT_RESET = 4'd3;
  localparam logic [7:0]           TAG_WAIT_RESET  = 8'd64;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  function automatic logic mapped(input logic [9:0] address);
    logic counter_space;
    counter_space = (address >= ADDRESS_COUNTER)
                  && (address < ADDRESS_COUNTER + 10'(8 * SEGMENT_STOPS))
                  && (address[2:0] < 3'(COUNTERS));
    mapped = (address <= ADDRESS_THROTTLE)
           || ((address >= ADDRESS_CREDIT_USED) && (address < ADDRESS_CREDIT_USED + 10'(SEGMENT_STOPS)))
           || counter_space;
  endfunction

  assign write_error = ~mapped(write_address);
  assign read_error = ~mapped(read_address);

  // ---------------------------------------------------------------------------
  // Write data with strobes and clamping
  // ---------------------------------------------------------------------------

  logic [15:0] byte_mask;
  logic [15:0] stop_id_word;
  logic [15:0] current;
  logic [15:0] merged;
  logic        any_strobe;

  for (genvar lane = 0; lane < 2; lane++) begin : g_mask
    assign byte_mask[8*lane +: 8] = {8{write_strobe[lane]}};
  end

  always_comb begin
    stop_id_word = '0;
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      stop_id_word[STOP_ID_WIDTH*stop +: STOP_ID_WIDTH] = stop_id[stop];
    end
  end

  assign any_strobe = |write_strobe;
  assign merged = (current & ~byte_mask) | (write_data[15:0] & byte_mask);

  always_comb begin
    current = '0;
    case (write_address)
      ADDRESS_STOP_ENABLE:  current = 16'(stop_enable);
      ADDRESS_STOP_ID:      current = stop_id_word;
      ADDRESS_LAP_LIMIT:    current = 16'(lap_limit[0]);
      ADDRESS_TAG_WAIT:     current = 16'(tag_wait[0]);
      ADDRESS_ADMIT_FLOOR:  current = 16'(admit_floor);
      ADDRESS_CREDIT_LIMIT: current = 16'(credit_limit);
      default:              current = '0;
    endcase
  end

  logic [LAP_WIDTH-1:0] lap_limit_written;
  logic [7:0]           tag_wait_written;
  logic [6:0]           admit_floor_written;
  logic [6:0]           credit_limit_written;

  assign lap_limit_written = (merged[3:0] == 4'd0) ? 4'd1 : merged[3:0];
  assign tag_wait_written = (merged[7:0] == 8'd0) ? 8'd1 : merged[7:0];
  assign admit_floor_written = (merged[6:0] < 7'(ADMIT_FLOOR_MIN)) ? 7'(ADMIT_FLOOR_MIN)
                             : (merged[6:0] > 7'(ADMIT_FLOOR_MAX)) ? 7'(ADMIT_FLOOR_MAX)
                             : merged[6:0];
  assign credit_limit_written = (merged[6:0] < 7'(CREDIT_LIMIT_MIN)) ? 7'(CREDIT_LIMIT_MIN)
                              : (merged[6:0] > 7'(CREDIT_LIMIT_MAX)) ? 7'(CREDIT_LIMIT_MAX)
                              : merged[6:0];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic write_enable_register;
  logic write_id;
  logic write_lap_limit;
  logic write_tag_wait;
  logic write_admit_floor;
  logic write_credit_limit;

  assign write_enable_register = write_valid & (write_address == ADDRESS_STOP_ENABLE);
  assign write_id = write_valid & (write_address == ADDRESS_STOP_ID);
  assign write_lap_limit = write_valid & (write_address == ADDRESS_LAP_LIMIT);
  assign write_tag_wait = write_valid & (write_address == ADDRESS_TAG_WAIT);
  assign write_admit_floor = write_valid & (write_address == ADDRESS_ADMIT_FLOOR);
  assign write_credit_limit = write_valid & (write_address == ADDRESS_CREDIT_LIMIT);

  // The lap limit and tag wait are held once and drive every stop, since
  // synthesis merges copies that are always written together.
  logic [LAP_WIDTH-1:0] lap_limit_value;
  logic [7:0]           tag_wait_value;

  always_ff @(posedge clock) begin
    if (reset) begin
      lap_limit_value <= LAP_LIMIT_RESET;
      tag_wait_value <= TAG_WAIT_RESET;
    end else begin
      if (write_lap_limit) begin
        lap_limit_value <= lap_limit_written;
      end
      if (write_tag_wait) begin
        tag_wait_value <= tag_wait_written;
      end
    end
  end

  for (genvar stop = 0; stop < SEGMENT_STOPS; stop++) begin : g_config
    assign lap_limit[stop] = lap_limit_value;
    assign tag_wait[stop] = tag_wait_value;

    always_ff @(posedge clock) begin
      if (reset) begin
        stop_enable[stop] <= 1'b0;
        stop_id[stop] <= '0;
      end else begin
        if (write_enable_register) begin
          stop_enable[stop] <= merged[stop];
        end
        if (write_id) begin
          stop_id[stop] <= merged[STOP_ID_WIDTH*stop +: STOP_ID_WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      admit_floor <= 7'(ADMIT_FLOOR_MIN);
      credit_limit <= 7'(CREDIT_LIMIT_MAX);
    end else begin
      if (write_admit_floor) begin
        admit_floor <= admit_floor_written;
      end
      if (write_credit_limit) begin
        credit_limit <= credit_limit_written;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [31:0] counter [SEGMENT_STOPS][COUNTERS];

  for (genvar stop = 0; stop < SEGMENT_STOPS; stop++) begin : g_stop
    logic [1:0] event_count [COUNTERS];

    assign event_count[0] = {1'b0, event_packet_in[stop]};
    assign event_count[1] = {1'b0, event_packet_out[stop]};
    assign event_count[2] = {1'b0, event_deflect[stop][0]} + {1'b0, event_deflect[stop][1]};
    assign event_count[3] = {1'b0, event_parity_error[stop]};
    assign event_count[4] = {1'b0, event_reservation[stop]};
    assign event_count[5] = {1'b0, event_tag[stop]};

    // The events of the first ring cycle of an agent cycle are held on the
    // ring clock and added to those of the second at the agent edge. The
    // 32-bit counters then have a whole agent cycle for their carry.
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
      logic [1:0] first;
      logic [2:0] batch;
      logic       clear;

      always_ff @(posedge ring_clock) begin
        if (ring_reset) begin
          first <= '0;
        end else begin
          first <= event_count[index];
        end
      end

      always_ff @(posedge clock) begin
        if (reset) begin
          batch <= '0;
        end else begin
          batch <= 3'(first) + 3'(event_count[index]);
        end
      end

      assign clear = write_valid & any_strobe
                   & (write_address == ADDRESS_COUNTER + 10'(8 * stop + index));

      always_ff @(posedge clock) begin
        if (reset || clear) begin
          counter[stop][index] <= '0;
        end else begin
          counter[stop][index] <= counter[stop][index] + 32'(batch);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_STOP_ENABLE:  read_data = 32'(stop_enable);
      ADDRESS_STOP_ID:      read_data = 32'(stop_id_word);
      ADDRESS_LAP_LIMIT:    read_data = 32'(lap_limit[0]);
      ADDRESS_TAG_WAIT:     read_data = 32'(tag_wait[0]);
      ADDRESS_ADMIT_FLOOR:  read_data = 32'(admit_floor);
      ADDRESS_CREDIT_LIMIT: read_data = 32'(credit_limit);
      ADDRESS_THROTTLE:     read_data = 32'(throttle);
      default:              read_data = '0;
    endcase
    for (int stop = 0; stop < SEGMENT_STOPS; stop++) begin
      if (read_address == ADDRESS_CREDIT_USED + 10'(stop)) begin
        read_data = 32'(buffer_used[stop]);
      end
      for (int index = 0; index < COUNTERS; index++) begin
        if (read_address == ADDRESS_COUNTER + 10'(8 * stop + index)) begin
          read_data = counter[stop][index];
        end
      end
    end
  end

endmodule
