# =============================================================================
# post_route_updraft_ring.tcl : repair of the routed segment on extracted RC
# =============================================================================

# Each repair pass loads one corner and the routed SPEF, and legalizes its
# changes without routing them. The last pass routes every signal net again
# from new guides.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_db $::env(INPUT)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_*}

set pass $::env(PASS)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

proc report_slack {stage} {
  global corner
  puts [format "%s %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $stage $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# =============================================================================
# Repair
# =============================================================================

if {$pass ne "route"} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # scan_en is left free in the hold pass alone, so that the shift paths get
  # hold repair. In the setup passes it would make the scan inputs rclk paths,
  # which the route stage's repair chased for 455 iterations at -73 ps.
  if {$pass eq "hold"} {
    unset_case_analysis [get_ports scan_en]
  }

  # In the shift pass scan_mode is left free, because OpenSTA passes no clock
  # edge through a clock gate whose SE is held at 1.
  if {$pass eq "shift_hold"} {
    unset_case_analysis [get_ports scan_mode]
    set_false_path -hold -from [get_ports rst_*]
    # The agent inputs' hold cells stand in the port strip along the north
    # edge, which is full. In run R16 the agent inputs held -4,491 of this
    # pass's -4,812 ps of hold TNS, and it added 2,012 hold cells (959 at no
    # margin, of which 81 found no site with the other cells held in place);
    # the global route then overflowed in 12,959 cells of its grid along the
    # strip. Those inputs are left out here, and their misses stay listed.
    if {[info exists ::env(HOLD_SKIP_PORTS)]} {
      set_false_path -hold -from [get_ports $::env(HOLD_SKIP_PORTS)]
      report_slack "without the ports $::env(HOLD_SKIP_PORTS)"
    }
  }
  report_slack "extracted $pass"
  # Each stop's two clock pins, whose distance decides its crossing pairs
  foreach stop [lsort [lmap cell [get_cells -filter "ref_name == ring_stop" *] {get_full_name $cell}]] {
    set rclk [get_property [get_pins $stop/rclk] arrival_max_rise]
    set aclk [get_property [get_pins $stop/aclk] arrival_max_rise]
    puts [format "clock pins %s %-5s: rclk %6.1f ps, aclk %6.1f ps, apart %5.1f ps" $stop $corner $rclk $aclk \
      [expr {$aclk - $rclk}]]
  }

  # The incremental global route gives the changed nets their parasitics.
  remove_fillers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -start_incremental
  switch $pass {
    setup {
      # scan_en is free for the electrical repair, which skips a net under case
      # analysis and left its 7,800 scan-enable pins at a slew of 169 ns.
      unset_case_analysis [get_ports scan_en]
      repair_design
      set_case_analysis 0 [get_ports scan_en]
      repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
      repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
      repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
    }
    hold {
      repair_timing -hold -hold_margin 8 -max_buffer_percent 20 -verbose
    }
    shift_hold {
      repair_timing -hold -hold_margin 8 -max_buffer_percent 20 -verbose
    }
  }
  detailed_placement
  # The last repair pass is followed by the route pass, which routes every
  # signal net again, so its changes are not routed incrementally. In run R16
  # its 2,012 shift-mode hold buffers moved cells by 42,039 um in all, and
  # the incremental global route of the moved nets ran single threaded for
  # 56 minutes without an end.
  if {[info exists ::env(LAST_REPAIR)]} {
    puts "repaired $pass: changes left to the route pass"
  } else {
    global_route -end_incremental
    report_slack "repaired $pass"
  }
  write_db $::env(OUTPUT)
  exit
}

# =============================================================================
# Detailed route
# =============================================================================

# Every signal wire is routed again from new guides, since an incremental
# route of the changed nets stopped in the partition on a pin without access
# point (DRT-1231).
remove_fillers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $reports/congestion_post_route.rpt
write_guides $::env(BUILD)/post_route_global.guide
detailed_route \
  -output_drc $reports/post_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
source $::env(FLOW_DIR)/scripts/detours.tcl
reroute_detours $reports/post_route_detours_drc.rpt $::env(BUILD)/post_route_global.guide
check_antennas -report_file $reports/antenna_post_route.rpt

# =============================================================================
# Fill
# =============================================================================

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
