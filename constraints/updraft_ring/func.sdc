# =============================================================================
# func.sdc : functional mode of the segment
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name rclk -period 888.8 -waveform {0 444.4} [get_ports rclk]

# The divider gates pass every second and every fourth rclk pulse. Each
# divided clock is generated on its gate output with the rclk edges it keeps,
# so that every rclk-aclk and aclk-pclk path is timed at its true edges.
create_generated_clock -name aclk -source [get_ports rclk] -master_clock rclk \
  -edges {1 2 5} [get_pins u_clock_divider.u_agent_gate.u_icg/GCLK]
create_generated_clock -name pclk -source [get_ports rclk] -master_clock rclk \
  -edges {1 2 9} [get_pins u_clock_divider.u_power_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27  [get_clocks rclk]
set_clock_uncertainty -hold  10  [get_clocks rclk]
set_clock_uncertainty -setup 53  [get_clocks aclk]
set_clock_uncertainty -hold  10  [get_clocks aclk]
set_clock_uncertainty -setup 107 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds the scan controls low, so the clock mux passes rclk
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The mux has deselected scan_clk, which is held low here so that the timer
# does not carry it into the rclk tree alongside rclk.
set_case_analysis 0 [get_ports scan_clk]

# =============================================================================
# Loads, drivers and derates
# =============================================================================

set_load 10 [all_outputs]
set_load 4  [get_ports {ring_east_out_* ring_west_out_* clock_phase*}]
set_load 4  [get_ports {agent*_in_ready agent*_out_valid agent*_out_source* agent*_out_data* agent*_out_parity*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file macro has only a typical view, so it is derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

set ring  [at_mean_arrival rclk]
set agent [at_mean_arrival aclk]
set power [at_mean_arrival pclk]

# =============================================================================
# Ring links and divider phase on rclk
# =============================================================================

set_input_delay  {*}$ring  -max 311 [get_ports {ring_east_in_* ring_west_in_*}]
set_input_delay  {*}$ring  -min 0   [get_ports {ring_east_in_* ring_west_in_*}]
set_output_delay {*}$ring  -max 311 [get_ports {ring_east_out_* ring_west_out_* clock_phase*}]
set_output_delay {*}$ring  -min 0   [get_ports {ring_east_out_* ring_west_out_* clock_phase*}]

# =============================================================================
# Agent ports and AXI4-Lite on aclk
# =============================================================================

set agent_inputs  [get_ports {agent*_in_valid agent*_in_dest* agent*_in_data* agent*_in_parity* agent*_out_ready}]
set agent_outputs [get_ports {agent*_in_ready agent*_out_valid agent*_out_source* agent*_out_data* agent*_out_parity*}]
set axi_inputs    [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs   [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

set_input_delay  {*}$agent -max 711 $agent_inputs
set_input_delay  {*}$agent -min 0   $agent_inputs
set_output_delay {*}$agent -max 711 $agent_outputs
set_output_delay {*}$agent -min 0   $agent_outputs
set_input_delay  {*}$agent -max 978 $axi_inputs
set_input_delay  {*}$agent -min 0   $axi_inputs
set_output_delay {*}$agent -max 978 $axi_outputs
set_output_delay {*}$agent -min 0   $axi_outputs

# =============================================================================
# Power sideband on pclk
# =============================================================================

set_input_delay  {*}$power -max 1956 [get_ports power_throttle*]
set_input_delay  {*}$power -min 0    [get_ports power_throttle*]
set_output_delay {*}$power -max 1956 [get_ports power_occupancy*]
set_output_delay {*}$power -min 0    [get_ports power_occupancy*]

# =============================================================================
# Ring reset release on rclk
# =============================================================================

# The release of rst_ring_n is timed against rclk, so that every segment of
# the ring takes it on the same edge and starts its divider in one phase. It
# reaches only the clears of the reset synchronizers, where it is checked for
# recovery and removal. The timer follows no clear-to-output arc, so its
# assertion, which clears them at once, is not timed through them.
set_input_delay  {*}$ring -max 444 [get_ports rst_ring_n]
set_input_delay  {*}$ring -min 0   [get_ports rst_ring_n]

# aclk and pclk stop while rst_ring_n is low and restart only at the third
# rclk edge after its release is taken (the bench run clock checks the first
# aclk and pclk edge at R3 after every release), so the release never meets
# an aclk or pclk edge at the clears of their synchronizers. The removal
# check against those clocks, which the aclk offset fails by up to 150 ps,
# is not a real one.
set_false_path -hold -from [get_ports rst_ring_n] -to [get_clocks {aclk pclk}]

# =============================================================================
# Asynchronous inputs
# =============================================================================

# rst_agent_n and rst_power_n enter two-stage synchronizers as data, and
# scan_in reaches only scan inputs, which are ignored while scan_en is low.
# Each is bounded to one ring cycle from the port as an asynchronous input.
# The zero input delay only gives the port a clock, at the clock's source
# rather than at the mean register arrival, so that the bound is the port's
# own path and not one ring cycle less the tree's insertion delay.
set asynchronous [get_ports {rst_agent_n rst_power_n scan_in*}]
set_input_delay  -clock rclk 0 $asynchronous
set_max_delay    888.8 -ignore_clock_latency -from $asynchronous
set_false_path   -hold -from $asynchronous

# scan_out is held at 0 in this mode by a gate on scan_mode at the top for
# every chain, the stops' too, whose timing views keep the arc from the last
# chain flop for shift. It takes the budget of the ring links.
set_output_delay {*}$ring -max 311 [get_ports scan_out*]
set_output_delay {*}$ring -min 0   [get_ports scan_out*]
