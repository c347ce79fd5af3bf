# =============================================================================
# floorplan_updraft_ring.tcl : outline, stops, register files and pins
# =============================================================================

source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design updraft_ring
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
# Stops and register files
# =============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stop_height [expr {double([[[$block findInst u_stop0] getMaster] getHeight]) / $units}]
set stop_bottom [expr {$die_height - $core_margin - $port_strip - $stop_height}]
set sram_height 28.0
set sram_bottom [expr {$stop_bottom - $sram_gap - $sram_height}]

# Register files by stop and bank, from their instance names
set banks [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_stop\[(\d+)\]\.u_eject_buffer\.g_bank\[(\d+)\]} $name -> stop bank]} {
    dict set banks $stop $bank [$inst getName]
  }
}

for {set stop 0} {$stop < 4} {incr stop} {
  set stop_left [expr {$core_margin + $port_strip + $stop * $stop_pitch}]
  place_macro -macro_name u_stop$stop -location [list $stop_left $stop_bottom] -orientation R0
  foreach {bank offset orientation} $sram_banks {
    place_macro -macro_name [dict get $banks $stop $bank] \
      -location [list [expr {$stop_left + $offset}] $sram_bottom] -orientation $orientation
  }
}

# Rows stop short of every macro, then taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Tie cells
# =============================================================================

# Synthesis leaves one tie cell of each kind for the whole segment, and the
# high one drove 1,293 pins at a slew of 44 ns. Each load gets its own.
set ties [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x} $master -> kind]} {
    dict set ties $master [expr {$kind eq "HI" ? "H" : "L"}]
  }
}
dict for {master port} $ties {
  set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
  repair_tie_fanout $library/$master/$port
}

# The new ties sit on their loads, some of them over the register files, and
# are left for global placement to place.
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# =============================================================================
# Pins
# =============================================================================

source $::env(FLOW_DIR)/scripts/pins.tcl
suppress_message PPL 70

# A port goes on the die edge that faces its stop pin, level with that pin
# and on its layer.
proc place_level_pin {port_name iterm outline} {
  global die_width die_height pin_depth units
  set pin [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [expr {double([$layer getWidth]) / $units}]
  set x [expr {double([$pin xCenter]) / $units}]
  set y [expr {double([$pin yCenter]) / $units}]
  if {[$pin xMin] == [$outline xMin]} {
    set location [list 0 $y]
    set size [list $pin_depth $width]
  } elseif {[$pin xMax] == [$outline xMax]} {
    set location [list $die_width $y]
    set size [list $pin_depth $width]
  } elseif {[$pin yMax] == [$outline yMax]} {
    set location [list $x $die_height]
    set size [list $width $pin_depth]
  } else {
    return
  }
  place_pin -pin_name $port_name -layer [$layer getName] -location $location \
    -pin_size $size -force_to_die_boundary -placed_status
}

# Ports wired straight to a stop pin on the stop's west, east or north edge
foreach stop {u_stop0 u_stop1 u_stop2 u_stop3} {
  set inst [$block findInst $stop]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    place_level_pin [[lindex [$net getBTerms] 0] getName] $iterm [$inst getBBox]
  }
}

# The zero field of the outgoing links is tied at the top, so those ports
# have no stop pin on their net. Each takes the place of the stop pin of the
# same name, so that abutted segments still line up.
foreach {pattern stop} {ring_east_out_flit* u_stop3 ring_west_out_flit* u_stop0} {
  set inst [$block findInst $stop]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] > 0} {
      continue
    }
    place_level_pin [$bterm getName] [$inst findITerm [$bterm getName]] [$inst getBBox]
  }
}

foreach group $pin_groups {
  lassign $group edge start end patterns
  place_edge_pins [ports_in_order $patterns] $edge $start $end
}
check_all_pins_placed

write_db $::env(OUTPUT)
