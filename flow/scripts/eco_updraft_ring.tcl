# =============================================================================
# eco_updraft_ring.tcl : threshold-voltage swaps on the routed segment
# =============================================================================

# A cell of another threshold voltage has the same layout, so the swaps need
# no new routing. The swap pass loads the slow corner and the check pass the
# fast one, since with both corners in one session the divided clocks mix
# their latencies. The check pass takes back every swap whose cell is left
# with less than the margin of hold slack at the fast corner.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_db $::env(INPUT)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc report_slack {stage} {
  global corner
  puts [format "%s %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $stage $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
report_slack routed
# Each stop's two clock pins, whose distance decides its crossing pairs
foreach stop [lsort [lmap cell [get_cells -filter "ref_name == ring_stop" *] {get_full_name $cell}]] {
  set rclk [get_property [get_pins $stop/rclk] arrival_max_rise]
  set aclk [get_property [get_pins $stop/aclk] arrival_max_rise]
  puts [format "clock pins %s %-5s: rclk %6.1f ps, aclk %6.1f ps, apart %5.1f ps" $stop $corner $rclk $aclk \
    [expr {$aclk - $rclk}]]
}

set db [ord::get_db]
set block [ord::get_db_block]
set margin 10.0
set list_file $::env(BUILD)/eco_swaps.txt

# =============================================================================
# Swaps at the slow corner
# =============================================================================

# Every low- or regular-threshold cell on a path within the margin takes its
# super-low-threshold twin, until no such path is left or nothing changes.
# Registers, clock gates, the clock tree and the hold delay cells keep their
# cells, and so does a cell with less than the margin of hold slack.
if {$::env(PASS) eq "swap"} {
  set swapped {}
  for {set round 1} {$round <= 5} {incr round} {

    # The cells are collected first, because a timing query ends the paths.
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
                        -slack_max $margin] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK" &&
            ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          dict set candidates $inst 1
        }
      }
    }

    set swaps {}
    foreach inst [dict keys $candidates] {
      set master [[$inst getMaster] getName]
      if {[string match HB* $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      if {$twin ne "NULL" && [get_property $outputs slack_min] >= $margin} {
        lappend swaps $inst $twin
      }
    }
    foreach {inst twin} $swaps {
      lappend swapped [list [$inst getName] [[$inst getMaster] getName]]
      $inst swapMaster $twin
    }
    puts "swap round $round: [expr {[llength $swaps] / 2}] cells"
    if {[llength $swaps] == 0} {
      break
    }
  }
  set channel [open $list_file w]
  foreach entry $swapped {
    puts $channel $entry
  }
  close $channel
  puts "cells swapped to SLVT: [llength $swapped]"
  write_db $::env(OUTPUT)
  exit
}

# =============================================================================
# Hold check at the fast corner
# =============================================================================

set channel [open $list_file]
set entries [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
close $channel
# Every hold slack is read before the first swap is taken back.
set restore {}
foreach entry $entries {
  lassign $entry name master
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[get_property $outputs slack_min] < $margin} {
    lappend restore $name $master
  }
}
foreach {name master} $restore {
  [$block findInst $name] swapMaster [$db findMaster $master]
}
puts "swaps taken back for hold at the fast corner: [expr {[llength $restore] / 2}] of [llength $entries]"
write_db $::env(OUTPUT)
