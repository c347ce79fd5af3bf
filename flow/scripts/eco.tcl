# =============================================================================
# eco.tcl : threshold-voltage swaps on the routed ring_stop
# =============================================================================

# A cell of another threshold voltage has the same layout, so the swaps need
# no new routing. They mend the last setup misses that the new route of the
# repair stage leaves.
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
}

read_db $::env(INPUT)
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack routed

# =============================================================================
# Capture cells
# =============================================================================

# A clock gate or register that captures a path within the margin takes its
# super-low-threshold twin, whose setup time is shorter. On R17 the injection
# queues' gates missed by up to 18.2 ps at the slow corner, behind a decision
# path that was all super-low-threshold already, and their twins met with
# 12.6 ps; on R18 two lane registers behind the in-order decision missed by
# 2.8 ps. A register is swapped only where its own outputs keep the margin of
# hold, and the registers behind a swapped gate see their clock a few ps
# earlier, which the timing session after this stage checks.
set db [ord::get_db]
set margin 10.0
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $margin -corner slow] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    lappend endpoints [[sta::sta_to_db_pin $pin] getInst]
  }
}
set captures {}
foreach inst $endpoints {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+_ASAP7_75t_)(L|R)$} $master -> stem]} {
    lappend captures $inst [$db findMaster ${stem}SL]
  } elseif {[regexp {^(SDFHx[0-9]_ASAP7_75t_)(L|R)$} $master -> stem]} {
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[get_property $outputs slack_min] >= $margin} {
      lappend captures $inst [$db findMaster ${stem}SL]
    }
  }
}
foreach {inst twin} $captures {
  $inst swapMaster $twin
}
puts "capture cells swapped to SLVT: [expr {[llength $captures] / 2}]"

# =============================================================================
# Swaps
# =============================================================================

# Every low- or regular-threshold cell on a path within the margin takes its
# super-low-threshold twin, until no such path is left or nothing changes. A
# cell whose output has less than the margin of hold slack is left alone.
# Registers and the clock tree, whose buffers the paths also list, keep
# their cells.
set swapped 0
# R23's rounds swapped 20, 4, 4, 4 and 2 cells and stopped at a limit of
# five with two endpoints 9.3 ps short at sign-off, so the rounds run until
# nothing changes, up to 15.
for {set round 1} {$round <= 15} {incr round} {

  # The cells are collected first, because a timing query ends the paths.
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin -corner slow] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK" &&
          ![[$inst getMaster] isSequential]} {
        dict set candidates $inst 1
      }
    }
  }

  # Every hold slack is read before the first swap of the round.
  set swaps {}
  foreach inst [dict keys $candidates] {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {$twin ne "NULL" && [get_property $outputs slack_min] >= $margin} {
      lappend swaps $inst $twin
    }
  }
  set changed 0
  foreach {inst twin} $swaps {
    $inst swapMaster $twin
    incr changed
  }
  incr swapped $changed
  puts "swap round $round: $changed cells"
  if {$changed == 0} {
    break
  }
}
puts "cells swapped to SLVT: $swapped"

# The swapped database is timed again in a session of its own, because the
# incremental update after swapMaster reported a false miss of 727 ps here.
write_db $::env(OUTPUT)
