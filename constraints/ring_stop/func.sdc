# =============================================================================
# func.sdc : functional mode of the stop partition
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name rclk -period 888.8 -waveform {0 444.4} [get_ports rclk]

# aclk is every second rclk pulse, passed by the divider gate at the top. It is
# generated from rclk so that each rclk-aclk path is timed at its true edges.
create_generated_clock -name aclk -source [get_ports rclk] -master_clock rclk \
  -edges {1 2 5} [get_ports aclk]

set_clock_uncertainty -setup 27 [get_clocks rclk]
set_clock_uncertainty -hold  10 [get_clocks rclk]
set_clock_uncertainty -setup 53 [get_clocks aclk]
set_clock_uncertainty -hold  10 [get_clocks aclk]

# The segment brings aclk to the partition's pin later than rclk, by 84 ps
# at the slow corner (its clock trim's aim), because the mean aclk register
# must lie at least 53 ps after the mean rclk register and the partition's
# own aclk tree is about 20 ps shorter than its rclk tree. Paths from rclk
# to aclk lose that much hold. Paths from aclk to rclk lose it as setup,
# with the 5% derates on the segment's two trunks after they part at the
# root, which the partition alone does not see: 113 ps on R20's flat timing
# at a distance of 92.8 ps, so 109 ps at 84 ps, on top of rclk's own 27 ps.
set_clock_uncertainty -from [get_clocks rclk] -to [get_clocks aclk] -hold 90
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks rclk] -setup 136

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Loads, drivers and derates
# =============================================================================

set_load 10 [all_outputs]
set_load 4  [get_ports {ring_east_out_* ring_west_out_*}]
set_load 4  [get_ports {agent_in_ready agent_out_valid agent_out_source* agent_out_data* agent_out_parity*}]

# The timing views of the partition are written without input drivers, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set ring  [at_mean_arrival rclk]
set agent [at_mean_arrival aclk]

# =============================================================================
# Ring links
# =============================================================================

set_input_delay  {*}$ring  -max 405   [get_ports {ring_east_in_* ring_west_in_*}]
set_input_delay  {*}$ring  -min 0     [get_ports {ring_east_in_* ring_west_in_*}]

# The source and sequence fields feed the in-order decision as well as the
# slot register, and the lap field the lap count. Their arcs span up to
# 377 ps at the slow corner, more than the end stops' link leaves between
# setup and hold, so these inputs are closed to an earlier minimum.
set order_inputs {}
set lap_inputs {}
foreach lane {east west} {
  for {set bit 292} {$bit <= 302} {incr bit} {
    lappend order_inputs "ring_${lane}_in_flit\[$bit\]"
  }
  for {set bit 304} {$bit <= 307} {incr bit} {
    lappend lap_inputs "ring_${lane}_in_flit\[$bit\]"
  }
}
set_input_delay  {*}$ring  -min -30   [get_ports $order_inputs]
set_input_delay  {*}$ring  -min -15   [get_ports $lap_inputs]
set_output_delay {*}$ring  -max 550.8 [get_ports {ring_east_out_* ring_west_out_*}]
set_output_delay {*}$ring  -min 0     [get_ports {ring_east_out_* ring_west_out_*}]

# =============================================================================
# Agent port
# =============================================================================

set_input_delay  {*}$agent -max 731   [get_ports {agent_in_valid agent_in_dest* agent_in_data* agent_in_parity* agent_out_ready}]
set_input_delay  {*}$agent -min 0     [get_ports {agent_in_valid agent_in_dest* agent_in_data* agent_in_parity* agent_out_ready}]
set_output_delay {*}$agent -max 731   [get_ports {agent_in_ready agent_out_valid agent_out_source* agent_out_data* agent_out_parity*}]
set_output_delay {*}$agent -min 0     [get_ports {agent_in_ready agent_out_valid agent_out_source* agent_out_data* agent_out_parity*}]

# =============================================================================
# Top interface on rclk
# =============================================================================

set_input_delay  {*}$ring  -max 120   [get_ports credit_*]
set_input_delay  {*}$ring  -max 250   [get_ports {reorder_expected* release_valid release_flit* aclk_phase}]
set_input_delay  {*}$ring  -max 400   [get_ports ring_reset]
set_input_delay  {*}$ring  -min 0     [get_ports {credit_* reorder_expected* release_valid release_flit* aclk_phase ring_reset}]

set_output_delay {*}$ring  -max 250   [get_ports eject_take*]
set_output_delay {*}$ring  -max 550.8 [get_ports {eject_valid eject_flit* eject_in_order eject_reserved resv_claim_* event_* occupancy_*}]
set_output_delay {*}$ring  -min 0     [get_ports {eject_* resv_claim_* event_* occupancy_*}]

# =============================================================================
# Top interface on aclk
# =============================================================================

# config_throttle is launched by pclk at the top, and every pclk edge is an
# aclk edge, so it is timed against aclk. The segment places each stop's
# throttle register under the stop's pin, as it does the credit registers:
# from the sideband in the middle of the south edge it reached the pins 476
# to 552 ps after their aclk pin (R20), and its paths to the inject queues'
# clock gates missed by 67 ps after the tree stage of run R23.
set_input_delay  {*}$agent -max 400    [get_ports {config_stop_id* config_enable config_lap_limit* config_tag_wait*}]
set_input_delay  {*}$agent -max 150    [get_ports config_throttle]
set_input_delay  {*}$agent -max 400    [get_ports agent_reset]
set_input_delay  {*}$agent -min 0      [get_ports {config_* agent_reset}]
set_output_delay {*}$agent -max 1413.6 [get_ports release_credit]
set_output_delay {*}$agent -min 0      [get_ports release_credit]

# =============================================================================
# Egress half-0 stage into aclk
# =============================================================================

# The stage that holds half 0 of a released packet loads only in ring cycles
# with aclk_phase 0, which end on no aclk edge (stop_egress asserts that
# aclk_phase is 1 at every aclk edge). It never changes at the aclk edge that
# writes it into the FIFO, so its hold is checked one ring cycle earlier.
set_multicycle_path -hold 1 -start \
  -from [get_cells {u_egress.first_data* u_egress.first_parity* u_egress.first_valid*}] \
  -to [get_clocks aclk]

# =============================================================================
# Scan
# =============================================================================

# scan_in reaches only scan inputs of flip-flops, which ignore it while
# scan_en is low. It is bounded as an asynchronous input, and the zero input
# delay only gives the port a clock.
set_input_delay  {*}$ring  0          [get_ports scan_in*]
set_max_delay    888.8 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path   -hold -from [get_ports scan_in*]
