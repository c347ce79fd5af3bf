# =============================================================================
# eco_clock.tcl : capture clock of the last setup misses on the routed ring_stop
# =============================================================================

# Runs in a session of its own after eco.tcl, whose swaps leave the timer's
# incremental update wrong (a false miss of 807 ps after R25's swaps).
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
set db [ord::get_db]
set block [ord::get_db_block]
report_slack swapped

# =============================================================================
# Capture clock
# =============================================================================

# A path that the swaps leave short, its cells already super-low threshold,
# can take time from its capture register's clock: the register's leaf clock
# buffer takes the next slower flavour (SL, L, R), whose layout is the same.
# A swap stands only where the worst setup slack at the slow corner improves
# and the worst hold slack at the fast corner does not fall. R25's last two
# misses, a ring input into the west lane's in-order decision (-5.6 ps at
# sign-off, -8.1 ps here), came to +1.1 ps here with their leaf taken from L
# to R, and the 15 registers on that leaf keep 145 ps of setup on their
# outputs. A sizing repair of the same path with a route of its 9 changed
# nets was tried first: the router's first pass found 359 violations on wires
# that the repair had not touched and its third stopped on a pin without
# access point (DRT-1231), 50 minutes in.
set flavours {SL L R}
set leaf_swaps 0
for {set round 1} {$round <= 5} {incr round} {
  set setup [worst_slack -max -corner slow]
  if {$setup >= 0} {
    break
  }
  set hold [worst_slack -min -corner fast]
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                      -slack_max 0 -corner slow] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    dict set leaves [[[[$clock_pin getNet] getFirstOutput] getInst] getName] 1
  }
  set changed 0
  foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    set original [$leaf getMaster]
    if {![regexp {^(BUF.*_)(SL|L|R)$} [$original getName] -> stem flavour] ||
        [lsearch $flavours $flavour] == [llength $flavours] - 1} {
      continue
    }
    set twin [$db findMaster $stem[lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]]
    $leaf swapMaster $twin
    set new_setup [worst_slack -max -corner slow]
    set new_hold [worst_slack -min -corner fast]
    if {$new_setup > $setup && $new_hold >= $hold - 0.05} {
      puts [format "capture clock: %s %s -> %s, setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
        $name [$original getName] [$twin getName] $setup $new_setup $hold $new_hold]
      set setup $new_setup
      set hold $new_hold
      incr changed
    } else {
      $leaf swapMaster $original
    }
  }
  incr leaf_swaps $changed
  if {$changed == 0} {
    break
  }
}
puts "leaf clock buffers slowed: $leaf_swaps"
report_slack "capture clock"

write_db $::env(OUTPUT)
