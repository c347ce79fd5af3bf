# =============================================================================
# check_layout.tcl : routed layout against utilization, channel and Vt targets
# =============================================================================

# Run in openroad on a level's final database. LEVEL names the level. The
# limits can be tightened from the environment to see the check fail.
set level $::env(LEVEL)
if {![file readable $::env(INPUT)]} {
  puts "check_layout: FAIL, $::env(INPUT) cannot be read"
  exit 1
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

set slvt_limit         [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]
set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 54.0}]
set channel_limit      [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 10.0}]

# =============================================================================
# Cells and threshold voltage
# =============================================================================

# Fill and tap cells are left out of every count.
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {$cells == 0} {
  puts "check_layout: FAIL, the database holds no standard cells"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells %d of %d, %.1f%% (at most %.1f%%)" $slvt $cells $share $slvt_limit]
if {$share > $slvt_limit} {
  lappend failures [format "SLVT share %.1f%% over %.1f%%" $share $slvt_limit]
}

# =============================================================================
# Partition utilization
# =============================================================================

# The target is a whole percent, so the check passes when the routed figure
# rounds to it.
if {$level eq "ring_stop"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "utilization %.2f%% of %.0f um2 (target %.0f%%)" $utilization $core_area $utilization_target]
  if {abs($utilization - $utilization_target) >= 0.5} {
    lappend failures [format "utilization %.2f%% does not round to %.0f%%" $utilization $utilization_target]
  }
}

# =============================================================================
# Channels between partitions
# =============================================================================

if {$level eq "updraft_ring"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "ring_stop"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  if {[llength $boxes] != 4} {
    lappend failures "found [llength $boxes] partitions, not 4"
  }
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set width [expr {double([lindex $right 0] - [lindex $left 1]) / $units}]
    puts [format "channel %s to %s: %.2f um (at most %.1f um)" [lindex $left 2] [lindex $right 2] $width $channel_limit]
    if {$width > $channel_limit} {
      lappend failures [format "channel %s to %s is %.2f um" [lindex $left 2] [lindex $right 2] $width]
    }
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_layout: FAIL $level, $failure"
  }
  exit 1
}
puts "check_layout: PASS $level"
