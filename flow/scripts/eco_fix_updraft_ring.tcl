# =============================================================================
# eco_fix_updraft_ring.tcl : last repairs on the routed segment
# =============================================================================

# The last full route of the post-route stage moves slack by tens of
# picoseconds (run R12: fast-corner hold +8.0 ps before it, -26.8 ps after
# it, at the register files' write data). Two passes repair the extracted
# route, each with one corner loaded:
#   setup (slow): electrical repair with the scan controls free, since
#     repair_design skips a net under case analysis (R13: the scan_mode net
#     to 465 clock gates at 7.4 ns of slew), then setup repair;
#   hold (fast): hold repair, then, when either pass changed a net, a new
#     global route and a detailed route of every signal net.
# Only added and changed cells are legalized; the others are locked.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_db $::env(INPUT)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_*}

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set pass $::env(PASS)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set changed_file $::env(BUILD)/eco_changed.txt
file mkdir $reports

proc report_slack {stage} {
  global corner
  puts [format "%s %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $stage $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
report_slack "routed $pass"

# =============================================================================
# Repair
# =============================================================================

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A net's pins, to find the nets that a removed or added buffer changed.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
if {$pass eq "setup"} {
  # pclk clocks the power sideband's registers in the middle of the segment
  # and the four throttle registers, which the tree stage puts under the
  # stops' pins, up to 230 um from the pclk root on the leaves of the
  # sideband's own tree. On R24's route the throttle registers ended 16 to
  # 33 ps after the sideband's (flat pclk spread 46.5 ps), and the pclk-to-
  # rclk pairs from them into the stops reached -109.1 ps. The sideband's
  # registers get a delay buffer ahead of their clock pins on each leaf,
  # and the clock trim then takes the pclk root chain earlier by as much, to
  # the pclk aim: the throttle registers move earlier, the mean stays.
  set sideband [dict create]
  foreach pin [all_registers -clock pclk -clock_pins] {
    if {![string match *throttle* [get_full_name $pin]]} {
      dict lappend sideband [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set units [$block getDbUnitsPerMicron]
  dict for {net pins} $sideband {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + double([$box xCenter]) / $units / [llength $pins]}]
      set y [expr {$y + double([$box yCenter]) / $units / [llength $pins]}]
    }
    # One BUFx2. With two of the regular threshold, R26's sideband registers
    # ended near 737 ps after the trim had taken the whole root chain to
    # SLVT, and their pairs from the rclk occupancy registers at 95.2 ps.
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name clock_pclk_sideband_delay -net_name clock_pclk_sideband_delay_net
    puts [format "pclk sideband delay buffers on %s: %d clock pins at (%.1f, %.1f)" $net [llength $pins] $x $y]
  }
  # Supply pins first: global_connect skips a cell marked dont_touch.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match clock_pclk_sideband_delay* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }

  # The tree stage puts each delay chain, and an SRAM's clock buffer with its
  # chain, at one spot, and those cells then draw their current from one
  # stretch of rail: R21's VSS drop peaked at 2.01% (limit 2%) on a stack of
  # five such cells beside stop 2's register files, the SRAM clock buffer
  # clock_rclk_sram7 and four chain buffers. Every stack of three or more
  # clock cells within 2 um across and 0.6 um up and down is spread over the
  # rows around it, two rows apart in turn above and below; the route of
  # every net in the hold pass then connects them.
  set clock_cells {}
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend clock_cells $inst
    }
  }
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set taken [dict create]
  set spread 0
  foreach inst $clock_cells {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set stack [list $inst]
    foreach other $clock_cells {
      if {$other eq $inst || [dict exists $taken [$other getName]]} {
        continue
      }
      lassign [$other getLocation] ox oy
      if {abs($ox - $x) <= 2 * $units && abs($oy - $y) <= 0.6 * $units} {
        lappend stack $other
      }
    }
    if {[llength $stack] < 3} {
      continue
    }
    set index 0
    foreach cell $stack {
      dict set taken [$cell getName] 1
      lassign [$cell getLocation] cx cy
      # 0, +2, -2, +4, -4 ... rows
      set step [expr {(($index + 1) / 2) * 2 * ($index % 2 ? 1 : -1)}]
      $cell setLocation $cx [expr {$cy + $step * $row_height}]
      incr index
    }
    incr spread [llength $stack]
  }
  puts "clock cells spread over rows: $spread"

  # The hold delay cells are for the hold pass only: as wire buffers they
  # drove 36 fF at 0.83 ns of slew (R13b).
  set_dont_use {HB*}
  unset_case_analysis [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  # With no margin, four pins ended 3 to 7 ps over the 320 ps slew limit
  # once their new wires were extracted (R13c).
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
} else {
  # The hold cells of these passes are placed into full rows after the
  # routes, some away from their loads, and nothing checks them for slew at
  # the slow corner before sign-off: 13 of R21's 30 slew misses at SS (up to
  # 393 ps against the 320 ps limit) were hold cells. Stronger hold cells
  # are no answer, since this pass sees no setup at SS: on R26 an HB3xp67
  # (90 ps at SS) behind a reorder-table register left a clock gate's enable
  # 85.4 ps short. The passes take HB1xp67 and hold every slew to 160 ps,
  # half the limit, as slews at FF run about half those at SS.
  set_max_transition 160 [current_design]
  # Flat timing with the stops' netlists and parasitics read hold 9 to 14 ps
  # worse than this stage's timing with the stops' views at two groups of
  # capture pins: the register files' write side (R21: -11.0 ps at FF, from
  # the stops' eject flit registers) and the AXI4-Lite input registers
  # (-6.5 ps), where the segment's sign-off found +3.1 ps. The write clock
  # pins of the register files and the clock pins of the AXI4-Lite
  # registers take 15 ps more hold uncertainty in these passes, so that the
  # repair leaves that margin there only.
  set flat_pins [concat [get_pins *u_macro/wclk] [get_pins u_axi_lite_slave.*/CLK]]
  puts "capture pins with the flat-timing hold margin: [llength $flat_pins]"
  set_clock_uncertainty -hold [expr {10 + 15}] $flat_pins
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5 -verbose
}

# Added and resized cells are legalized, every other one is locked.
proc changed_insts {} {
  global block before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] ||
        [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}
set movable [dict create]
foreach inst [changed_insts] {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The incremental route only gives the repaired nets their parasitics: the
# hold pass then routes every net from scratch. In R26's second hold pass it
# stopped on congestion (GRT-0116) after 7 hold buffers, on the guides that
# the detour step had read back.
global_route -end_incremental -allow_congestion
report_slack "repaired $pass"

# Every net on a cell that this pass added, resized or moved, every net
# whose pins changed, and in the hold pass those of the setup pass too.
set rerouted [dict create]
foreach inst [changed_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set rerouted $name 1
    }
  }
}
if {$pass eq "hold" && [file exists $changed_file]} {
  set channel [open $changed_file]
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
      dict set rerouted $name 1
    }
  }
  close $channel
}
puts "nets to route again: [dict size $rerouted]"

if {$pass eq "setup"} {
  set channel [open $changed_file w]
  puts $channel [join [dict keys $rerouted] "\n"]
  close $channel
  write_db $::env(OUTPUT)
  exit
}

# =============================================================================
# Global and detailed route
# =============================================================================

# Only the nets above changed, but an incremental route of them does not
# close on this segment. In R16 the route of those 537 nets stopped at 88
# violations (shorts and spacing on M2 to M6, each at a new or resized cell
# or on a new net) and stayed at 88 over the router's last 60 passes, and
# again after every net in a violation was routed again. It also stayed at
# 88 when every signal net was routed again on the incremental global
# route's guides, and when only the changed nets were routed on the guides
# of a new global route. Every signal net routed again on the guides of a
# new global route, as the post-route stage does, ended at 0 violations
# (runs/both_levels_rebuilt.rst, section 7). So every signal net loses its
# wires, and the route runs from new guides.
if {[dict size $rerouted] == 0} {
  puts "no net changed: the route is kept"
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -congestion_report_file $reports/congestion_eco.rpt
  write_guides $::env(BUILD)/eco_global.guide
  utl::teeFileBegin $reports/eco_hold_route.log
  detailed_route \
    -output_drc $reports/eco_hold_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
  utl::teeFileEnd
  set channel [open $reports/eco_hold_drc.rpt]
  set count [llength [regexp -all -inline {violation type:} [read $channel]]]
  close $channel
  puts "route: $count violations"
  if {$count > 0} {
    error "the hold ECO's route ends with $count violations"
  }
  source $::env(FLOW_DIR)/scripts/detours.tcl
  puts "detoured nets: [llength [find_detours]]"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
