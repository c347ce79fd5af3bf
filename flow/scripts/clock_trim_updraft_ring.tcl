# =============================================================================
# clock_trim_updraft_ring.tcl : each stop's aclk pin set from its rclk pin
# =============================================================================

# Each stop's crossing pairs follow the distance between its two clock pins.
# On R20's route that distance ran from 76.6 to 92.8 ps at the slow corner,
# and stop 2's worst pair reached -103.5 ps, though the global route, on
# which the tree stage trims the aclk offset, had put all four within 80 to
# 85 ps. So the last routed database is trimmed once more, on its extracted
# parasitics at the slow corner: the aclk trunk's buffers take the
# threshold voltage of a neighbouring flavour (SL, L, R), which has the same
# layout and needs no new route, one swap at a time, as long as a swap
# brings the four distances closer to the aim. The rclk trunk is left alone,
# since its pins time the ring between the stops.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set aim $aclk_pin_apart
set stops [lsort [lmap cell [get_cells -filter "ref_name == ring_stop" *] {get_full_name $cell}]]

proc apart {stop} {
  return [expr {[get_property [get_pins $stop/aclk] arrival_max_rise] -
                [get_property [get_pins $stop/rclk] arrival_max_rise]}]
}

proc cost {} {
  global stops aim
  set sum 0.0
  foreach stop $stops {
    set sum [expr {$sum + pow([apart $stop] - $aim, 2)}]
  }
  return $sum
}

proc report {stage} {
  global stops corner
  foreach stop $stops {
    puts [format "%s: %s %-5s rclk pin %6.1f ps, aclk pin %6.1f ps, apart %5.1f ps" $stage $stop $corner \
      [get_property [get_pins $stop/rclk] arrival_max_rise] [get_property [get_pins $stop/aclk] arrival_max_rise] \
      [apart $stop]]
  }
}
report "before the trim"

# The aclk trunk from its root buffer to each stop's pin buffer
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_aclk_(root|centre|west_repeater|west|east_repeater|east|stop[0-3]|stop[0-3]_pin)$} \
         [$inst getName]]} {
    lappend buffers $inst
  }
}
# The tree stage marks its buffers dont_touch against timing repair; the
# mark is lifted for the swaps and set again after them.
foreach inst $buffers {
  $inst setDoNotTouch 0
}
set flavours {SL L R}
set swaps 0
while {1} {
  set best_cost [cost]
  set best {}
  foreach inst $buffers {
    set original [$inst getMaster]
    if {![regexp {^(.*_)(SL|L|R)$} [$original getName] -> stem flavour]} {
      continue
    }
    set index [lsearch $flavours $flavour]
    foreach step {-1 1} {
      set next [expr {$index + $step}]
      if {$next < 0 || $next >= [llength $flavours]} {
        continue
      }
      set twin [$db findMaster $stem[lindex $flavours $next]]
      $inst swapMaster $twin
      set trial [cost]
      $inst swapMaster $original
      if {$trial < $best_cost - 1.0} {
        set best_cost $trial
        set best [list $inst $twin]
      }
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best inst twin
  puts [format "swap %s %s -> %s" [$inst getName] [[$inst getMaster] getName] [$twin getName]]
  $inst swapMaster $twin
  incr swaps
}
foreach inst $buffers {
  $inst setDoNotTouch 1
}
puts "aclk trunk swaps: $swaps"
report "after the trim"
puts [format "after the trim: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $::env(OUTPUT)
