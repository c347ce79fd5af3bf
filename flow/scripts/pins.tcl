# =============================================================================
# pins.tcl : ordered pin placement along an edge of the die
# =============================================================================

# Ports matching each pattern in turn, buses in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    foreach name [lsort -dictionary $matched] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Nearest track of a layer to a coordinate in micrometres
proc nearest_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set target [expr {round($coordinate * $units)}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {max(0, min($count - 1, round(double($target - $origin) / $step)))}]
  return [expr {double($origin + $index * $step) / $units}]
}

# Spread pins evenly over a span of one edge, alternating the edge's layers
proc place_edge_pins {names edge start end} {
  global pin_layers_vertical_edge pin_layers_horizontal_edge pin_depth
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set right [expr {double([$die xMax]) / $units}]
  set top [expr {double([$die yMax]) / $units}]
  if {$edge in {west east}} {
    set layers $pin_layers_vertical_edge
  } else {
    set layers $pin_layers_horizontal_edge
  }
  set step [expr {double($end - $start) / [llength $names]}]

  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $units}]
    set position [nearest_track $layer_name [expr {$start + ($index + 0.5) * $step}]]
    switch $edge {
      west  { set location [list 0 $position];      set size [list $pin_depth $width] }
      east  { set location [list $right $position]; set size [list $pin_depth $width] }
      south { set location [list $position 0];      set size [list $width $pin_depth] }
      north { set location [list $position $top];   set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Every port must have been given a place
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] ports have no pin, first [lindex $missing 0]"
  }
}
