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

# =============================================================================
# Root chain
# =============================================================================

# Flat timing of R26 read the aclk mean 0.1 ps under its window (678.2
# against 678.3 ps) with the rclk mean at 617.4 ps, 7.6 ps inside its upper
# bound. The root chain ahead of the divider gates moves every clock alike,
# so its buffers step to slower flavours, one at a time, until the stops'
# rclk pins arrive 5 ps later.
proc rclk_pin_mean {} {
  global stops
  set sum 0.0
  foreach stop $stops {
    set sum [expr {$sum + [get_property [get_pins $stop/rclk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $stops]}]
}
set root_chain {}
foreach inst [$block getInsts] {
  if {[string match clock_root_delay* [$inst getName]]} {
    lappend root_chain $inst
    $inst setDoNotTouch 0
  }
}
set root_target [expr {[rclk_pin_mean] + 5.0}]
puts [format "root chain: %d buffers, stop rclk pins at %.1f ps, aim %.1f ps" [llength $root_chain] \
  [rclk_pin_mean] $root_target]
set root_swaps 0
while {[rclk_pin_mean] < $root_target - 0.5} {
  set best {}
  set best_error [expr {abs([rclk_pin_mean] - $root_target)}]
  foreach inst $root_chain {
    set original [$inst getMaster]
    if {![regexp {^(.*_)(SL|L|R)$} [$original getName] -> stem flavour] || $flavour eq "R"} {
      continue
    }
    set twin [$db findMaster $stem[expr {$flavour eq "SL" ? "L" : "R"}]]
    $inst swapMaster $twin
    set trial [expr {abs([rclk_pin_mean] - $root_target)}]
    $inst swapMaster $original
    if {$trial < $best_error - 0.1} {
      set best_error $trial
      set best [list $inst $twin]
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best inst twin
  puts [format "swap %s %s -> %s" [$inst getName] [[$inst getMaster] getName] [$twin getName]]
  $inst swapMaster $twin
  incr root_swaps
}
foreach inst $root_chain {
  $inst setDoNotTouch 1
}
puts [format "root chain swaps: %d, stop rclk pins at %.1f ps" $root_swaps [rclk_pin_mean]]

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

# =============================================================================
# pclk root chain
# =============================================================================

# The ECO's setup pass put a delay buffer ahead of the power sideband's
# registers on each pclk leaf, so that the root chain can be taken earlier
# and the throttle registers under the stops' pins with it. The chain's
# buffers step through the flavours as above until the mean of the pclk
# registers lies within 1 ps of its aim. The aim is 6 ps above the window's
# low end (678 ps), since flat timing read R21's pclk mean 2.5 ps from the
# segment's own figure.
set pclk_pins [all_registers -clock pclk -clock_pins]
# A register's insertion delay as scripts/clock_report.tcl reads it: its rising
# clock arrival midway between the early and late derated values, from the
# clock's edge (pclk's first rising edge lies at 0).
proc insertion_delay {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 -
                1e12 * [[sta::find_clock pclk] time rise]}]
}
proc pclk_mean {} {
  global pclk_pins
  set sum 0.0
  foreach pin $pclk_pins {
    set sum [expr {$sum + [insertion_delay $pin]}]
  }
  return [expr {$sum / [llength $pclk_pins]}]
}
proc pclk_report {stage} {
  global pclk_pins corner
  set arrivals [lmap pin $pclk_pins {insertion_delay $pin}]
  puts [format "%s: pclk %-5s %d registers, mean %6.1f ps, from %6.1f to %6.1f ps" $stage $corner \
    [llength $arrivals] [pclk_mean] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach pin $pclk_pins {
    if {[string match *throttle* [get_full_name $pin]]} {
      puts [format "%s: %s %6.1f ps" $stage [get_full_name $pin] [insertion_delay $pin]]
    }
  }
}
set pclk_aim 684.0
set chain {}
foreach inst [$block getInsts] {
  if {[string match clock_pclk_delay* [$inst getName]]} {
    lappend chain $inst
    $inst setDoNotTouch 0
  }
}
pclk_report "before the pclk trim"
set pclk_swaps 0
while {abs([pclk_mean] - $pclk_aim) > 1.0} {
  set error [expr {[pclk_mean] - $pclk_aim}]
  set best {}
  set best_error [expr {abs($error)}]
  foreach inst $chain {
    set original [$inst getMaster]
    if {![regexp {^(.*_)(SL|L|R)$} [$original getName] -> stem flavour]} {
      continue
    }
    # Faster (R to L to SL) when late, slower when early
    set next [lindex $flavours [expr {[lsearch $flavours $flavour] + ($error > 0 ? -1 : 1)}]]
    if {$next eq "" || [lsearch $flavours $flavour] + ($error > 0 ? -1 : 1) < 0} {
      continue
    }
    set twin [$db findMaster $stem$next]
    $inst swapMaster $twin
    set trial [expr {abs([pclk_mean] - $pclk_aim)}]
    $inst swapMaster $original
    if {$trial < $best_error - 0.2} {
      set best_error $trial
      set best [list $inst $twin]
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best inst twin
  puts [format "swap %s %s -> %s" [$inst getName] [[$inst getMaster] getName] [$twin getName]]
  $inst swapMaster $twin
  incr pclk_swaps
}
foreach inst $chain {
  $inst setDoNotTouch 1
}
puts "pclk chain swaps: $pclk_swaps"
pclk_report "after the pclk trim"
puts [format "after the trim: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $::env(OUTPUT)
