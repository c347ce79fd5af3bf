# =============================================================================
# check_floorplan.tcl : placed design against its floorplan and scan targets
# =============================================================================

set level $::env(LEVEL)
set project_root [file normalize [file dirname [info script]]/..]
source $project_root/flow/$level/settings.tcl
source $project_root/flow/scripts/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  global units
  return [expr {$value / $units}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# =============================================================================
# Outline and utilization
# =============================================================================

set die [$block getDieArea]
set core [$block getCoreArea]
if {abs([microns [$die dx]] - $die_width) > 0.001 || abs([microns [$die dy]] - $die_height) > 0.001} {
  fail "die is [microns [$die dx]] x [microns [$die dy]] um, the floorplan has $die_width x $die_height"
}
if {abs([microns [$core xMin]] - $core_margin) > 0.001 || abs([microns [$core yMin]] - $core_margin) > 0.001} {
  fail "core margin differs from $core_margin um"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% of %.0f um2 (target %s to %s%%)" $utilization $core_area \
  $utilization_min $utilization_max]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  fail [format "utilization %.1f%% is outside %s to %s%%" $utilization $utilization_min $utilization_max]
}

# =============================================================================
# Keep-outs
# =============================================================================

# Standard cells stay inside the core and off the halo around each macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside 0
set in_halo 0
set halo [expr {round($macro_halo * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr in_halo
    }
  }
}

# Only the members of a fence lie inside it, and all of them do. An inclusive
# region admits other cells too.
set intruders 0
set strays 0
foreach region [$block getRegions] {
  set members [dict create]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  set exclusive [expr {[$region getRegionType] eq "EXCLUSIVE"}]
  foreach fence_box [expr {$exclusive ? [$region getBoundaries] : {}}] {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![$inst isPlaced] || [dict exists $members $inst] || [[$inst getMaster] isBlock] ||
          [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
        continue
      }
      if {[$box xMin] < [$fence_box xMax] && [$fence_box xMin] < [$box xMax] &&
          [$box yMin] < [$fence_box yMax] && [$fence_box yMin] < [$box yMax]} {
        incr intruders
      }
    }
  }
  foreach inst [dict keys $members] {
    set box [$inst getBBox]
    set inside 0
    foreach fence_box [$region getBoundaries] {
      if {[$box xMin] >= [$fence_box xMin] && [$box xMax] <= [$fence_box xMax] &&
          [$box yMin] >= [$fence_box yMin] && [$box yMax] <= [$fence_box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr strays
    }
  }
}

# No cell stands on a full placement blockage, such as a pin keep-out strip
set blocked 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set keep [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] &&
        [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      incr blocked
    }
  }
}
puts "cells outside the core $outside, in macro halos $in_halo, in foreign fences $intruders, outside their own $strays, on blockages $blocked"
if {$blocked} {
  fail "$blocked cells stand on placement blockages"
}
if {$intruders} {
  fail "$intruders cells lie in fences they do not belong to"
}
if {$strays} {
  fail "$strays fenced cells lie outside their fence"
}
if {$outside} {
  fail "$outside cells lie outside the core"
}
if {$in_halo} {
  fail "$in_halo cells lie in the $macro_halo um halo of a macro"
}

# =============================================================================
# Pin sides
# =============================================================================

proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set misplaced 0
foreach group $pin_groups {
  lassign $group edge start end patterns
  set layers [expr {$edge in {west east} ? $pin_layers_vertical_edge : $pin_layers_horizontal_edge}]
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set pin [lindex [$bterm getBPins] 0]
      set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
      set box [$bterm getBBox]
      set along [microns [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]]
      if {[pin_edge $bterm] ne $edge || $layer ni $layers || $along < $start || $along > $end} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "pin [$bterm getName] is on [pin_edge $bterm] $layer at $along um, planned $edge $layers $start to $end um"
        }
      }
    }
  }
}
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {[pin_edge $bterm] ne $edge} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "pin [$bterm getName] is on [pin_edge $bterm], planned $edge"
        }
      }
    }
  }
}
puts "pins off their planned edge, layer or span $misplaced"

# Lanes that cross the partition leave at the height at which they enter.
foreach {into out_of} $abutted_pins {
  foreach port [get_ports $into] {
    set name [get_full_name $port]
    set partner [$block findBTerm [string map $out_of $name]]
    if {$partner eq "NULL"} {
      fail "$name has no partner on the opposite edge"
      continue
    }
    set box [[$block findBTerm $name] getBBox]
    if {[$box yMin] != [[$partner getBBox] yMin]} {
      fail "$name and [$partner getName] are at different heights"
    }
  }
}

# =============================================================================
# Macro orientation
# =============================================================================

foreach {pattern orientation} $macro_orientations {
  set matched 0
  foreach inst $macros {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      incr matched
      if {[$inst getOrient] ne $orientation} {
        fail "macro [$inst getName] is [$inst getOrient], planned $orientation"
      }
    }
  }
  if {!$matched} {
    fail "no macro matches $pattern"
  }
}
puts "macros [llength $macros]"

# =============================================================================
# Scan
# =============================================================================

set scan_enable [$block findNet scan_en]
set scan_mode [$block findNet scan_mode]
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops [$inst getName]
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      fail "[$inst getName] has its scan enable off scan_en"
    }
  } elseif {[string match ICG* $master]} {
    if {[[$inst findITerm SE] getNet] ne $scan_mode} {
      fail "clock gate [$inst getName] has its test enable off scan_mode"
    }
  }
}
if {$plain} {
  fail "$plain flip-flops were not swapped to scan flip-flops"
}

# Each chain runs from scan_in through SI and QN to a gate on scan_mode that
# drives scan_out, within one clock domain. Buffers may stand on any of its
# nets.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set chained [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [expr {$scan_first_port + $chain}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domains {}
  set length 0
  set port ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [buffered_loads $net] {
      if {[string match *dbBTerm* $load]} {
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        set next [$inst findITerm QN]
        dict set chained [$inst getName] $chain
        foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
          if {[get_name $clock] ni $domains} {
            lappend domains [get_name $clock]
          }
        }
        incr length
      } elseif {$pin eq "A" && [string match AND2* $master] &&
                [[$inst findITerm B] getNet] eq $scan_mode} {
        foreach end [buffered_loads [[$inst findITerm Y] getNet]] {
          if {[string match *dbBTerm* $end]} {
            set port [$end getName]
          }
        }
      }
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  puts "chain $index: $length flops, [join $domains {, }], out to $port"
  if {$port ne "scan_out\[$index\]"} {
    fail "chain $index does not end on scan_out\[$index\] through a gate on scan_mode"
  }
  if {[llength $domains] != 1} {
    fail "chain $index has clock domains [join $domains {, }]"
  }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
puts "scan flops [llength $scan_flops], outside chains $unchained"
if {$unchained} {
  fail "$unchained scan flip-flops are in no chain"
}

# =============================================================================
# Routing layers
# =============================================================================

# The flow's layers must stay under the ceiling in the locked limits.
set limits [open $project_root/signoff/$level.limits.toml]
set ceiling ""
set supply_ceiling ""
foreach line [split [read $limits] \n] {
  regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> ceiling
  regexp {^\s*top_supply_layer\s*=\s*"(\w+)"} $line -> supply_ceiling
}
close $limits
if {[layer_number $max_routing_layer] > [layer_number $ceiling]} {
  fail "signal routing reaches $max_routing_layer above $ceiling"
}
if {[layer_number $grid_top_layer] > [layer_number $supply_ceiling]} {
  fail "power grid reaches $grid_top_layer above $supply_ceiling"
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set routing_level [[$box getTechLayer] getRoutingLevel]
      set limit [layer_number [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_ceiling : $max_routing_layer}]]
      if {$routing_level > $limit} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $supply_ceiling]} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
puts "layers: signals $min_routing_layer to $max_routing_layer, grid to $grid_top_layer, ceiling $ceiling"

# =============================================================================
# Verdict
# =============================================================================

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan checks failed"
}
puts "PASS floorplan, pins, macros, scan and layers"
