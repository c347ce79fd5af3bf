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
#   hold (fast): hold repair, then the route of every net on a cell that
#     either pass added, resized or moved.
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
global_route -end_incremental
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

# Each of them loses its wires and is routed again.
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# =============================================================================
# Detailed route and fill
# =============================================================================

# The router can stop on a pin beside a new cell that it finds without an
# access point (DRT-1231), on a net that was not touched. That net's wires
# are taken off too, and the route runs again.
proc find_by_name {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {\\ {}} $name]]
  }
  return $found
}

proc take_off_wire {net why} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    puts "$why: net [$net getName] routed again"
    odb::dbWire_destroy [$net getWire]
  }
}

proc route_changed_nets {round} {
  global reports
  for {set attempt 1} {1} {incr attempt} {
    set drt_log $reports/eco_hold_route_${round}_$attempt.log
    utl::teeFileBegin $drt_log
    set failed [catch {
      detailed_route \
        -output_drc $reports/eco_hold_drc.rpt \
        -drc_report_iter_step 10 \
        -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set channel [open $drt_log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt >= 4 || [llength $pins] == 0} {
      error "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [find_by_name Inst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route failed at $pin, an instance that the database does not have"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      take_off_wire [$iterm getNet] "route $round, attempt $attempt: no access point at $pin"
    }
  }
}

# The router keeps the wires of nets that it was not given, so a violation
# between a new wire and an old one can stay to the end. Every signal net in
# a violation is then routed again, up to three rounds.
proc violations {} {
  global reports
  set channel [open $reports/eco_hold_drc.rpt]
  set text [read $channel]
  close $channel
  return $text
}

for {set round 1} {1} {incr round} {
  route_changed_nets $round
  set report [violations]
  set count [llength [regexp -all -inline {violation type:} $report]]
  puts "route round $round: $count violations"
  if {$count == 0} {
    break
  }
  if {$round >= 3} {
    error "the hold ECO's route ends with $count violations"
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    take_off_wire [find_by_name Net $name] "route $round: in a violation"
  }
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
