# =============================================================================
# cell_table.tcl : placed cells of a final layout by kind
# =============================================================================

read_db $::env(INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "cell_table: FAIL $message"
  exit 1
}

# =============================================================================
# Kinds
# =============================================================================

# A cell whose output drives a clock net belongs to the tree, whatever its
# master. Buffers and delay cells named by the hold repair are hold cells,
# and every other buffer or inverter a repair or port buffer.
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macros
  }
  if {$type in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $name]} {
    return taps
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    return fillers
  }
  if {[string match ICG* $name]} {
    return clock_gates
  }
  if {[$master isSequential]} {
    return flip_flops
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return clock_tree
    }
  }
  if {[string match hold* [$inst getName]]} {
    return hold
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffers
  }
  return logic
}

set count [dict create]
set area [dict create]
foreach kind {logic flip_flops clock_gates clock_tree hold buffers taps fillers macros} {
  dict set count $kind 0
  dict set area $kind 0.0
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set kind [kind $inst]
  set master [$inst getMaster]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {[dict get $count flip_flops] == 0} {
  fail "the layout holds no flip-flop"
}

# =============================================================================
# Report
# =============================================================================

set placed 0
puts [format "%-12s %8s %12s" kind cells "area (um2)"]
foreach kind [dict keys $count] {
  puts [format "%-12s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
  if {$kind ni {fillers}} {
    incr placed [dict get $count $kind]
  }
}
puts [format "%-12s %8d" "placed" $placed]
