# =============================================================================
# floorplan_ring_stop.tcl : outline, rows, taps and pins of the stop
# =============================================================================

source $::env(FLOW_DIR)/ring_stop/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $::env(NETLIST)
link_design ring_stop
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# =============================================================================
# Outline and rows
# =============================================================================

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Pins
# =============================================================================

source $::env(FLOW_DIR)/scripts/pins.tcl

suppress_message PPL 70
foreach group $pin_groups {
  lassign $group edge start end patterns
  place_edge_pins [ports_in_order $patterns] $edge $start $end
}
check_all_pins_placed

# =============================================================================
# Taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# =============================================================================
# Pin keep-out
# =============================================================================

# The strips start inside the row-end caps, which a blockage must not cover
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cap [[[ord::get_db] findMaster $tap_cell] getWidth]
set core_left [expr {round($core_margin * $units) + $cap}]
set core_right [expr {round(($die_width - $core_margin) * $units) - $cap}]
set keepout [expr {round($pin_keepout * $units)}]
set bottom [expr {round($core_margin * $units)}]
set top [expr {round(($die_height - $core_margin) * $units)}]
odb::dbBlockage_create $block $core_left $bottom [expr {$core_left + $keepout}] $top
odb::dbBlockage_create $block [expr {$core_right - $keepout}] $bottom $core_right $top

write_db $::env(OUTPUT)
