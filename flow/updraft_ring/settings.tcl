# =============================================================================
# settings.tcl : floorplan, grid, scan and placement targets of updraft_ring
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

set die_width           621.00
set die_height          122.58
set core_margin         1.08
set site                asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# Cells, taps and macros over the core area, in percent
set utilization_min     65
set utilization_max     80

# =============================================================================
# Macros
# =============================================================================

# The stops sit in a row along the north edge, west to east. A strip of rows
# between them and the die's west, north and east edges holds the buffers of
# the ring and agent ports.
set port_strip          2.70
set stop_pitch          155.52

# Below each stop its five register files: two mirrored pairs, each facing a
# shared channel, and a fifth facing its own channel. Offsets are from the
# stop's west edge, and the widest channel between the pairs holds the stop's
# slot manager and reorder table under its credit pins. The gap between the
# stops and their register files holds the clock trunks and every route
# along the stops' south pins. At 5.40 um its M2 and M4 were full beside
# each stop's eject pins on a global route of R47, and the router took the
# rclk and aclk trunks to stops 2 and 3 round the north edge (300 ps late).
set sram_gap            8.10
set sram_banks {
  0  22.00  MY
  1  35.36  R0
  2  90.00  MY
  3 103.36  R0
  4 116.72  R0
}

set macro_halo          0.54

# The aclk clock trunk's buffers stand this far east of their rclk twins (um)
set aclk_trunk_offset   3.0

# Distance aimed at between each stop's aclk and rclk pins, routed, at the
# slow corner (ps). On R20 a stop's worst crossing pair lay 10.7 ps beyond
# its pins' distance, and the aclk mean 19.4 ps closer to the rclk mean
# than the pins' mean distance. At 84 ps the pairs stay within about 95 ps
# of the 100 ps limit and the means 64.6 ps apart, the 53 ps that the two
# insertion windows need and some margin.
set aclk_pin_apart      84.0

# Region of each slot manager's credit registers, centred under its stop's
# credit pins, in the rows between the stop and its register files (um)
set credit_region_width  16.0
set credit_region_height 4.32

# Region of the slot manager's other registers, below the credit region and
# between the stop's register file banks, from the core's bottom edge, and
# its clearance from the banks (um)
set slot_region_width     30.0
set slot_region_clearance 8.0
set macro_orientations {
  u_stop*                                 R0
  g_stop*.g_bank?0?*                      MY
  g_stop*.g_bank?1?*                      R0
  g_stop*.g_bank?2?*                      MY
  g_stop*.g_bank?3?*                      R0
  g_stop*.g_bank?4?*                      R0
}

# =============================================================================
# Pins
# =============================================================================

set pin_layers_vertical_edge    {M4 M6}
set pin_layers_horizontal_edge  {M3 M5}
set pin_depth                   0.3

# Ring and agent ports are placed level with the pins of the stop they reach.
# The rest share the middle of the south edge.
set pin_groups {
  {south 260.16 360.16 {axi_* power_* rst_* rclk scan_* clock_phase*}}
}
set pin_edges {
  west  {ring_east_in_* ring_west_out_*}
  east  {ring_west_in_* ring_east_out_*}
  north {agent*}
}
set abutted_pins {
  ring_east_in_*  {ring_east_in_ ring_east_out_}
  ring_west_in_*  {ring_west_in_ ring_west_out_}
}

# =============================================================================
# Routing
# =============================================================================

set min_routing_layer   M2
set max_routing_layer   M7

# =============================================================================
# Power grid
# =============================================================================

set grid_top_layer      M7
set grid_strap_pitch    5.4
set grid_join_pitch     10.8

# =============================================================================
# Scan
# =============================================================================

set scan_chains         4
set scan_first_port     32

# =============================================================================
# Placement
# =============================================================================

set place_density       0.62
