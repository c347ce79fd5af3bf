# =============================================================================
# settings.tcl : floorplan, grid, scan and placement targets of ring_stop
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

set die_width           146.88
set die_height          73.44
set core_margin         1.08
set site                asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# Placed cell area over core area, in percent. Routing adds the clock tree and
# repair buffers, which take the partition to its routed 54%.
set utilization_min     40
set utilization_max     50

# =============================================================================
# Pins
# =============================================================================

set pin_layers_vertical_edge    {M4 M6}
set pin_layers_horizontal_edge  {M3 M5}
set pin_depth                   0.3

# Each group is an edge, the start and end of its span along that edge in
# micrometres, and its port patterns in order. Ring pins of one lane sit at the
# same heights on both edges, so that abutted copies line up.
set pin_groups {
  {west  37.80  71.28 {ring_east_in_valid ring_east_in_flit*}}
  {east  37.80  71.28 {ring_east_out_valid ring_east_out_flit*}}
  {east   2.16  35.64 {ring_west_in_valid ring_west_in_flit*}}
  {west   2.16  35.64 {ring_west_out_valid ring_west_out_flit*}}
  {north  2.16  71.28 {agent_in_*}}
  {north 75.60 144.72 {agent_out_*}}
  {south 28.89 117.99 {reorder_expected* eject_* resv_claim_* credit_* rclk aclk
                       ring_reset agent_reset aclk_phase scan_* config_* event_*
                       occupancy_* release_*}}
}

# Width of the strips along the west and east core edges where no cell is
# placed. The ring pins stand about 0.11 um apart there, and port buffers and
# hold cells packed against them left the router short of room for their
# vias.
set pin_keepout         2.16

# Ports placed by another rule, held only to their edge
set pin_edges {}

# Ports that enter on one edge and the renaming that gives their partner on
# the other edge
set abutted_pins {
  ring_east_in_*  {ring_east_in_ ring_east_out_}
  ring_west_in_*  {ring_west_in_ ring_west_out_}
}

# =============================================================================
# Macros
# =============================================================================

set macro_halo          0
set macro_orientations  {}

# =============================================================================
# Routing
# =============================================================================

set min_routing_layer   M2
set max_routing_layer   M6

# =============================================================================
# Power grid
# =============================================================================

set grid_top_layer      M6
set grid_strap_pitch    5.4

# =============================================================================
# Scan
# =============================================================================

set scan_chains         8
set scan_first_port     0

# =============================================================================
# Placement
# =============================================================================

set place_density       0.62
