# =============================================================================
# eco_last_updraft_ring.tcl : last repairs of the routed segment, few routes
# =============================================================================

# The ECO stage before this one routes every signal net again after each of
# its hold passes, and each such route moved hold by up to 25 ps and left
# setup and slew misses that its fast-corner passes did not see (R27: setup
# -44.3 ps on 96 endpoints, hold -3.9 ps, slew over the limit on 80 pins at
# SS, most of them HB1xp67 hold cells of the regular threshold). This stage
# repairs what is left with threshold-voltage swaps, whose three flavours
# share one layout and need no new route, sizes up the few cells that swaps
# cannot help, and routes only the nets of the cells that it sizes or adds.
# Each pass has one corner loaded:
#   slow: first a clock buffer beside each throttle register's clock pin,
#     and for a register far from its leaf a branch of its own from one
#     level up the pclk tree; then setup by swaps and sizing up, then every
#     pin over the slew aim takes a faster flavour of its driver;
#   fast_slew: slew at FF, where input capacitances are higher, by a faster
#     flavour of the driver, or a buffer for the far loads of a net;
#   (the nets of sized and added cells are routed here, in other scripts)
#   slow_swap: setup and slew again on the new route, by swaps only; writes
#     the slack of every cell at the slow corner for the fast pass;
#   fast: each hold miss takes a slower flavour of a cell on its path, one
#     whose slow-corner slack has room for it and that was not taken faster
#     for slew;
#   report (slow, typical or fast): the figures of the result.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

set pass $::env(PASS)
# The passes ahead of the route edit through the resizer, whose edits reach
# the global router, and set up its layers and wire resistance. The passes
# after the route change flavours in the database alone: with the router's
# incremental state, the resizer's swaps there took the wires off each net
# of a swapped cell (a trial of this stage: 32 nets left open, found by the
# sign-off command's routing and LVS checks).
set routed_passes {slow_swap fast report}
read_db $::env(INPUT)
if {[lsearch -exact $routed_passes $pass] < 0} {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set build $::env(BUILD)
set swaps_file $build/eco_last_swaps.txt
set slack_file $build/eco_last_slack.txt
set nets_file $build/eco_last_nets.txt
set slew_file $build/eco_last_slew.txt

# Signal nets of two pins or more that have no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}
# A routed pass must not leave a net without its wires.
proc check_wires {} {
  global pass routed_passes unrouted_before
  if {[lsearch -exact $routed_passes $pass] >= 0} {
    set after [unrouted_nets]
    puts "signal nets without wires: $unrouted_before before this pass, $after after it"
    if {$after > $unrouted_before} {
      error "the $pass pass left [expr {$after - $unrouted_before}] nets without wires"
    }
  }
}
set unrouted_before [unrouted_nets]

proc report_slack {stage} {
  global corner
  puts [format "%s %-7s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $stage $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# The slew limit of the specification at every corner, in ps, and the aim
# of this stage below it.
set slew_limit 320.0
set slew_aim 305.0

proc slew_misses {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    set dbpin [sta::sta_to_db_pin $pin]
    if {$dbpin eq "NULL" || [[[$dbpin getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  foreach port [get_ports *] {
    set slew [get_property $port slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend misses [list [get_full_name $port] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $misses]
}

# A cell's flavour: the master's name ends in _L, _R or _SL. Faster goes
# R to L to SL, slower SL to L to R.
proc flavour_master {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc swap_flavour {inst direction} {
  global swaps
  set master [[$inst getMaster] getName]
  set name [flavour_master $master $direction]
  if {$name eq ""} {
    return 0
  }
  global pass routed_passes
  if {[lsearch -exact $routed_passes $pass] < 0} {
    replace_cell [get_cells [$inst getName]] $name
  } else {
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
  lappend swaps [list [$inst getName] $master $name]
  return 1
}

# The database instance of a cell named as the timer names it (the
# database escapes the brackets of bus names).
proc db_inst {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    return NULL
  }
  return [sta::sta_to_db_inst $cell]
}

# The clock trees' cells keep their flavours: the tree and clock trim
# stages set them.
proc clock_cell {name} {
  return [expr {[string match clock_* $name] || [string match clkbuf_* $name]}]
}

proc write_swaps {pass} {
  global swaps swaps_file
  set channel [open $swaps_file [expr {$pass eq "slow" ? "w" : "a"}]]
  foreach swap $swaps {
    puts $channel "$pass [join $swap { }]"
  }
  close $channel
  puts "$pass pass: [llength $swaps] threshold-voltage swaps"
}

set swaps {}
report_slack "start $pass"

# =============================================================================
# Slow corner: setup, slew, throttle clock buffers
# =============================================================================

if {$pass eq "slow" || $pass eq "slow_swap"} {
  # An edit by the resizer reaches the global router's callbacks, which need
  # the router's state.
  if {$pass eq "slow"} {
    remove_fillers
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -start_incremental
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  if {$pass eq "slow"} {
    # The scan clock's bypass of the divided clocks' offset chains, ahead of
    # the throttle branches, whose taps then all lie after it.
    source $::env(FLOW_DIR)/scripts/shift_clock_updraft_ring.tcl

    # Throttle registers. The tree stage hangs them on the pclk leaves of the
    # power sideband, whose leaf nets run from the segment's middle rows to
    # the stops' pins and 80 um the other way to the sideband's delay
    # buffers: on R27 the clock slew at TT reached 247.9 ps at throttle[0]
    # and 187.3 ps at throttle[3], 150 um from their leaf buffers, against
    # the limit of 60 ps. A BUFx4 beside each clock pin (R28) set the slew,
    # but at throttle[0] it came 123.8 ps after its leaf buffer at SS, most
    # of it the leaf's 150 um of wire, and flat timing then read the pclk-to-
    # rclk pairs from throttle[0] into stop 0 at -158.7 ps against the
    # target of 100 ps. Each throttle register now leaves its leaf: it is
    # fed through repeaters at most $hop um apart, along the line from a tap
    # on the pclk tree above its leaf, the last one beside the tap's driver,
    # and a BUFx4 beside its clock pin. A branch from one level up the tree
    # (a trial of this stage, R33, for the two far registers) took 150 to
    # 164 ps over about 218 um at SS, with a detour on one repeater net, and
    # left throttle[0] at 790.6 ps (flat pair -141.9 ps), and the two near
    # registers, on their leaves, at 721 to 724 ps, which left flat setup at
    # -2.7 ps from throttle[2] into stop 2's clock gates. The tap is
    # therefore taken as far up the tree and its root delay chain as the
    # branch allows: the latest net whose arrival lies $per_um ps a um of
    # branch length before the aim. The aim, 680 ps at SS, is the stops'
    # earliest rclk registers (598 ps at the midpoint of the early and late
    # arrivals on R28, about 645 ps late) and the pair target of 100 ps,
    # less about 65 ps for the route: the same branches, routed again in
    # another trial (R36), put throttle[3] at 752.0 ps where R35 had 711.4.
    set hop 90.0
    set per_um 0.75
    set throttle_aim 680.0
    set leaf_nets {}
    foreach pin [all_registers -clock pclk -clock_pins] {
      if {![string match *throttle* [get_full_name $pin]]} {
        continue
      }
      set dbpin [sta::sta_to_db_pin $pin]
      set box [$dbpin getBBox]
      set x [expr {double([$box xCenter]) / $units}]
      set y [expr {double([$box yCenter]) / $units}]
      set leaf [[[$dbpin getNet] getFirstOutput] getInst]
      # Up the tree from the leaf, one driver at a time, to the divider's
      # clock gate; the chosen tap is the last net that still leaves the
      # branch its time.
      set tap_net ""
      set driver $leaf
      while {1} {
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
        set up [[$net getFirstOutput] getInst]
        set up_name [$up getName]
        if {![string match clkbuf_* $up_name] && ![string match clock_pclk_delay* $up_name]} {
          break
        }
        lassign [$up getLocation] ux uy
        set length [expr {abs($x - double($ux) / $units) + abs($y - double($uy) / $units)}]
        set arrival [get_property [get_pins -of_objects [get_cells [$up getName]] -filter "direction == output"] arrival_max_rise]
        set tap_net $net
        set tx [expr {double($ux) / $units}]
        set ty [expr {double($uy) / $units}]
        if {$arrival + $per_um * $length <= $throttle_aim} {
          break
        }
        set driver $up
      }
      puts [format "throttle clock %s: leaf %s, fed from %s at (%.1f, %.1f), %.1f ps there, branch %.1f um" \
        [get_full_name $pin] [$leaf getName] [$tap_net getName] $tx $ty $arrival $length]
      # The leaf loses a load and no new cell sits on it: its net is
      # routed again too, or its old branch would stay on the pin.
      lappend leaf_nets [[$dbpin getNet] getName]
      $dbpin disconnect
      $dbpin connect $tap_net
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list $pin] -location [list $x $y] \
        -buffer_name clock_pclk_throttle -net_name clock_pclk_throttle_net
      puts [format "throttle clock buffer for %s at (%.1f, %.1f)" [get_full_name $pin] $x $y]
      # Repeaters from the register back toward the tap, each driving the
      # stage inserted before it, the last one beside the tap's driver, so
      # that a delay buffer of the root chain drives no long wire.
      set length [expr {abs($x - $tx) + abs($y - $ty)}]
      set hops [expr {int(ceil($length / $hop))}]
      set load [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
                  -filter "direction == output"]] -filter "direction == input"]
      for {set i [expr {$hops - 1}]} {$i >= 0} {incr i -1} {
        set rx [expr {$tx + ($x - $tx) * $i / $hops}]
        set ry [expr {$ty + ($y - $ty) * $i / $hops}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $load] -location [list $rx $ry] \
          -buffer_name clock_pclk_throttle_repeater -net_name clock_pclk_throttle_repeater_net
        set load [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] \
                    -filter "direction == output"]] -filter "direction == input"]
        puts [format "throttle clock repeater at (%.1f, %.1f), %d of %d hops" $rx $ry $i $hops]
      }
    }
  }

  # Setup. Swaps and sizing up only: on R27's final database the swaps
  # alone took the slow corner from -44.3 ps to -9.6 ps with 188 swaps, and
  # the rest lies on paths that are SLVT already, from the stops' eject
  # flits into clock gates' enables. A cell sized up is legalized and its
  # nets are routed again; the resizer's buffering, cloning and pin swaps,
  # which change nets, stay out.
  # The pass after the route (slow_swap) swaps flavours by the rounds below
  # only.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  # The aim: flat timing of both levels read setup 4.9 ps worse than this
  # stage, which times the stops through their views, on trial R41 (from a
  # throttle register into a clock gate of stop 2: +0.8 ps flat at SS,
  # +5.7 ps here), with the aim at 5 ps.
  set setup_aim 8.0
  if {$pass eq "slow"} {
    repair_timing -setup -sequence vt_swap,sizeup -setup_margin $setup_aim -skip_last_gasp -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
  }
  set sized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set old [lindex [dict get $before $name] 0]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      lappend swaps [list $name $old $new]
      if {[regsub {_(L|R|SL)$} $old {}] ne [regsub {_(L|R|SL)$} $new {}]} {
        incr sized
      }
    }
  }
  puts "setup repair: [llength $swaps] cells changed, $sized of them sized"
  report_slack "setup repair"
  # What the resizer left: every cell on each missing path takes the next
  # faster flavour, the path's slowest stages first, until the path meets
  # the margin; up to six rounds.
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max [expr {$setup_aim / 1000.0 * 1000.0}]]
    puts "setup round $round: [llength $paths] endpoints under $setup_aim ps"
    if {[llength $paths] == 0} {
      break
    }
    # Every path is read before any swap: a swap updates the timing, and a
    # path found before it may no longer be read.
    set found {}
    foreach path $paths {
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell ne ""} {
            lappend stages [list [get_full_name $cell] [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      set end_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      set gate ""
      if {$end_cell ne "" && [string match ICG* [get_property $end_cell ref_name]]} {
        set gate [get_full_name $end_cell]
      }
      lappend found [list [get_property $path slack] $gate $stages]
    }
    set count 0
    foreach entry $found {
      lassign $entry slack gate stages
      set need [expr {$setup_aim - $slack}]
      # A clock gate's enable: the gate's faster flavour has less setup
      # time (R27: ICGx1 R to SL gave the enables from stop 0's eject flit
      # 293, on paths all SLVT already, from -9.6 to +0.9 ps).
      if {$gate ne ""} {
        set inst [db_inst $gate]
        if {$inst ne "NULL" && ![clock_cell [$inst getName]] && [swap_flavour $inst faster]} {
          set need [expr {$need - 20.0}]
          incr count
        }
      }
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {$need <= 0} {
          break
        }
        lassign $stage name delay
        set inst [db_inst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [clock_cell $name]} {
          continue
        }
        if {[swap_flavour $inst faster]} {
          set need [expr {$need - 0.2 * $delay}]
          incr count
        }
      }
    }
    puts "setup round $round: $count swaps"
    if {$count == 0} {
      break
    }
  }
  report_slack "setup swaps"

  # Slew. The slow corner's misses were R27's HB1xp67 hold cells of the
  # regular threshold, up to 408.7 ps where they drive a register file's
  # write pins from about 22 um away. Each miss takes a faster flavour of
  # the net's driver, up to two steps, and the fast pass then checks hold.
  # The cells taken faster for slew, by this pass and the one before the
  # route, which the fast pass leaves alone.
  set slew_swapped [dict create]
  if {$pass eq "slow_swap" && [file exists $slew_file]} {
    set channel [open $slew_file]
    foreach name [split [read $channel] "\n"] {
      if {$name ne ""} {
        dict set slew_swapped $name 1
      }
    }
    close $channel
  }
  for {set round 0} {$round < 2} {incr round} {
    set misses [slew_misses $slew_aim]
    puts "round $round: [llength $misses] pins over the slew aim of $slew_aim ps"
    set drivers [dict create]
    foreach miss $misses {
      lassign $miss name slew
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      # The stops' and register files' pins have no slew limit in their
      # views; the stop's own sign-off judges what lies behind them.
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach d $driver {
        dict set drivers [get_full_name [get_cells -of_objects $d]] [format "%s %.1f" $name $slew]
      }
    }
    dict for {name why} $drivers {
      set inst [db_inst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [clock_cell $name]} {
        puts "slew: no swap for the driver $name ($why)"
        continue
      }
      if {[swap_flavour $inst faster]} {
        dict set slew_swapped $name 1
        puts "slew: $name to [[$inst getMaster] getName] ($why)"
      } else {
        puts "slew: $name is the fastest flavour ($why)"
      }
    }
  }
  set channel [open $slew_file w]
  puts $channel [join [dict keys $slew_swapped] "\n"]
  close $channel
  set misses [slew_misses $slew_limit]
  puts "pins over the slew limit of $slew_limit ps after the swaps: [llength $misses]"
  foreach miss [lrange $misses 0 19] {
    puts "  slew miss [lindex $miss 0] [format %.1f [lindex $miss 1]] ps"
  }
  report_slack "slew swaps"

  if {$pass eq "slow"} {
    # New and sized cells are legalized, every other one is locked. Their
    # nets, and the nets of any cell that legalization moved, are routed
    # again; a change of flavour alone keeps the route.
    proc base_master {name} {
      return [regsub {_(L|R|SL)$} $name {}]
    }
    set movable [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] ||
          [base_master [lindex [dict get $before $name] 0]] ne [base_master [[$inst getMaster] getName]]} {
        dict set movable $name 1
      }
    }
    global_connect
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
    set nets [dict create]
    foreach net $leaf_nets {
      dict set nets $net 1
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && ![dict exists $movable $name] &&
          [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} {
        continue
      }
      lassign [$inst getLocation] x y
      puts [format "changed %s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] 1
        }
      }
    }
    set channel [open $nets_file w]
    puts $channel [join [dict keys $nets] "\n"]
    close $channel
    puts "nets to route again: [dict size $nets]"
  }
  write_swaps $pass

  # The slow corner's worst slack at every cell, for the fast pass, and the
  # cells swapped for slew, which the fast pass leaves alone.
  set channel [open $slack_file w]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq "ring_stop"} {
      continue
    }
    set worst ""
    # Every pin: a flip-flop's data pins carry its setup time, which a
    # slower flavour changes too.
    foreach pin [get_pins -quiet -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < 1e10 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      set name [get_full_name $cell]
      puts $channel [list $name $worst [dict exists $slew_swapped $name]]
    }
  }
  close $channel
  report_slack "end $pass"
  check_wires
  write_db $::env(OUTPUT)
  exit
}

# A path that starts or ends at a stop's pins is timed in this stage through
# the stop's view, and flat timing, with the stops' netlists and parasitics,
# reads its hold worse. On R35's layout at FF, with the views of the same
# stop, the gap was 20.4 to 21.1 ps from agent1_in_data into stop 1's
# ingress, 14.9 ps from stop 1's event_packet_in into a register of the
# register file block, and 8.2 to 8.6 ps on ring flit inputs (R35 aimed 8 ps
# higher at a stop's pins and left flat hold at -1.8 ps). Taken to the hold
# aim plus 22 ps, they left flat hold at FF at +0.7 ps on R37 and +0.1 ps on
# trial R41, both on agent1_in_data into stop 1; they are now taken to the
# hold aim plus 26 ps.
proc stop_boundary_aim {} {
  global hold_aim
  return [expr {$hold_aim + 26.0}]
}
proc at_stop {pin} {
  if {[catch {get_cells -quiet -of_objects $pin} cell]} {
    return 0
  }
  return [expr {$cell ne "" && [get_property $cell ref_name] eq "ring_stop"}]
}
# The register files' write pins, which register_file_hold takes care of
proc at_register_file {pin} {
  if {[catch {get_cells -quiet -of_objects $pin} cell]} {
    return 0
  }
  return [expr {$cell ne "" && [get_property $cell ref_name] eq "fakeregfile_64x64"}]
}

# =============================================================================
# Hold at the register files' write pins (fast corner)
# =============================================================================

# Used by the fast pass after the route, and by the fast_slew pass ahead of
# it, so that a miss that swaps cannot mend gets a delay buffer that the
# route then takes in.
proc register_file_hold {} {
  global slack_file room setup_room hold_aim
  set room [dict create]
  set channel [open $slack_file]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      dict set room [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $channel
  # A slower flavour costs up to about 15 ps at the slow corner on a
  # flip-flop's clock-to-output; a cell is taken only with 30 ps of room.
  set setup_room 30.0
  # Flat timing, with the stops' netlists and parasitics, reads hold a few
  # ps worse than this pass does with the stops' views (R28: flat -13.7 ps
  # at FF where the views gave +2.3 ps, at a register file's write data
  # from stop 3's eject flit register; -2.9 ps from a ring input into stop
  # 3). Every endpoint is taken to 6 ps, and the register files' write
  # clocks take 15 ps more hold uncertainty, as in the ECO stage's passes.
  set hold_aim 6.0
  set_clock_uncertainty -hold [expr {10 + 15}] [get_pins *u_macro/wclk]
  # A miss at a register file's data pin straight from a stop's output has
  # no cell to swap (R27's layout after this stage's route: -0.1 ps at a
  # write-data pin of stop 3's bank 1). The register file's clock then comes
  # earlier: the last delay buffers of its clock branch, each of fanout one,
  # take a faster flavour, one at a time and up to eight, while every
  # register file on the branch keeps 15 ps of slow-corner slack for each
  # swap. This comes first, so that the rounds below repair any path from
  # the register files that the earlier clock leaves short.
  set left {}
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max [expr {$hold_aim / 1000.0 * 1000.0}]] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach end_name $ends {
    set end [get_pins $end_name]
    set macro [get_cells -quiet -of_objects $end]
    if {$macro eq "" || [get_property $macro ref_name] ne "fakeregfile_64x64"} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $macro]/wclk]
    set branch [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set sinks [get_pins -of_objects [get_nets -of_objects $branch] -filter "direction == input"]
    set least 1e9
    foreach sink $sinks {
      set name [get_full_name [get_cells -of_objects $sink]]
      if {[dict exists $room $name]} {
        set least [expr {min($least, [lindex [dict get $room $name] 0])}]
      } else {
        set least -1e9
      }
    }
    set driver [get_cells -of_objects $branch]
    set fixed [expr {[get_property [lindex [find_timing_paths -path_delay min -to $end] 0] slack] >= $hold_aim}]
    for {set step 0} {$step < 8 && !$fixed} {incr step} {
      set input [get_pins -of_objects $driver -filter "direction == input"]
      set previous [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      set driver [get_cells -of_objects $previous]
      set inst [sta::sta_to_db_inst $driver]
      if {![string match clock_rclk_delay* [$inst getName]] || $least < 15.0} {
        break
      }
      # The tree's cells are marked dont_touch; the mark stays.
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set swapped [swap_flavour $inst faster]
      $inst setDoNotTouch $touch
      if {$swapped} {
        set least [expr {$least - 15.0}]
        set slack [get_property [lindex [find_timing_paths -path_delay min -to $end] 0] slack]
        puts [format "hold: clock buffer %s to %s for %s, now %.1f ps" [$inst getName] \
          [[$inst getMaster] getName] [get_full_name $end] $slack]
        set fixed [expr {$slack >= $hold_aim}]
      }
    }
    if {!$fixed} {
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $end] 0] slack]
      puts "hold: left $end_name at [format %.1f $slack] ps"
      lappend left [list $end_name $slack]
    }
  }
  return $left
}

# =============================================================================
# Fast corner before the route: slew
# =============================================================================

# Input capacitances run higher at FF than at SS, and R27's high-fanout
# nets (89 loads on a BUFx10 SLVT) read up to 333.8 ps at FF against the
# limit of 320 ps while the slow corner stayed under it. Each driver of a
# miss first takes a faster flavour. Where it has none, the far loads that
# still miss get a buffer of their own at their centre: on R27's net the
# wire's resistance set the slew, and the driver sized up to BUFx16f left it
# at 307 ps. New cells are legalized and their nets join the list to route.
if {$pass eq "fast_slew"} {
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set hold_aim 6.0
  # A path at a stop's pins under $tight ps that slower flavours of its
  # segment cells cannot take to the boundary aim, at about $step_gain ps a
  # step at FF, gets a delay buffer at its last pin in the segment: the
  # stop's input pin, or the endpoint. Paths with more slack are left to
  # the swaps of the fast pass, so that no row of buffers fills the pin
  # strips. (R35: 20 of 885 such paths had no cell left to
  # take slower, among them a ring input buffer of regular threshold into
  # stop 3 and an AND3x1 into the register file block's batch counter; a
  # trial that buffered only those, R36, left that ring input at -0.5 ps
  # flat, after a swap of its buffer to the regular threshold.) The cell that
  # drives that pin must keep 40 ps of slow-corner slack. The paths are read
  # before this pass changes anything: after the buffers at the register
  # files' pins, reading path points stopped the timer (a trial of this
  # pass, R36: segmentation fault in Properties::getProperty).
  set boundary_aim [stop_boundary_aim]
  set step_gain 4.0
  # A path at a stop's pins under this slack, which swaps cannot take to
  # the boundary aim, gets a delay buffer. With the aim at 26 ps over the
  # hold aim and this limit at 16 ps (trial R42), the fast pass left 627
  # such paths under the aim, and flat timing read hold at -3.3 ps at FF
  # from stop 1's event_packet_in into the register file block and 0.0 ps
  # on agent1_in_data into stop 1: swaps had run out on them.
  set tight [expr {$boundary_aim - 10.0}]
  set boundary_pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
                  -slack_max [expr {$boundary_aim / 1000.0 * 1000.0}]] {
    set end [get_property $path endpoint]
    if {(![at_stop [get_property $path startpoint]] && ![at_stop $end]) || [at_register_file $end]} {
      continue
    }
    set steps 0
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set ref [get_property $cell ref_name]
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        if {![get_property $pin is_clock] && $ref ne "ring_stop" && ![clock_cell [get_full_name $cell]]} {
          set master $ref
          while {[set master [flavour_master $master slower]] ne ""} {
            incr steps
          }
        }
      } elseif {$direction eq "input" && $last eq ""} {
        # The first input pin at a stop, or else the endpoint, is the pin
        # to buffer.
        if {$ref eq "ring_stop" || [get_full_name $pin] eq [get_full_name $end]} {
          set last $pin
        }
      }
    }
    set slack [get_property $path slack]
    if {$last eq "" || $slack >= $tight || ($boundary_aim - $slack <= $step_gain * $steps)} {
      continue
    }
    dict set boundary_pins [get_full_name $last] [get_property $path slack]
  }
  set misses [slew_misses $slew_aim]
  puts "[llength $misses] pins over the slew aim of $slew_aim ps"
  set drivers [dict create]
  foreach miss $misses {
    lassign $miss name slew
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach d $driver {
      dict set drivers [get_full_name [get_cells -of_objects $d]] [format "%s %.1f" $name $slew]
    }
  }
  dict for {name why} $drivers {
    set inst [db_inst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [clock_cell $name]} {
      puts "slew: no change for the driver $name ($why)"
      continue
    }
    if {[swap_flavour $inst faster]} {
      puts "slew: $name to [[$inst getMaster] getName] ($why)"
    }
  }
  set loads [dict create]
  foreach miss [slew_misses $slew_aim] {
    lassign $miss name slew
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      puts "slew: left $name [format %.1f $slew] ps"
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + double([$box xCenter]) / $units / [llength $pins]}]
      set y [expr {$y + double([$box yCenter]) / $units / [llength $pins]}]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split_net
    puts [format "slew: buffer for %d loads of %s at (%.1f, %.1f)" [llength $pins] $net $x $y]
  }
  # Hold at the register files' write pins, ahead of the route. The clock
  # branch swaps of the fast pass are made here first; a write pin that
  # still misses the aim and that a stop's output drives straight, with no
  # cell between them to take slower, gets a delay buffer beside the pin,
  # or two, if the register file keeps 40 ps of slow-corner slack (R29, a
  # trial of the fast pass alone: stop 3's bank 1 left at -5.3 ps after
  # eight clock swaps, and flat timing -6.3 ps at FF).
  set hold_buffers 0
  foreach entry [register_file_hold] {
    lassign $entry end_name slack
    set pin [get_pins $end_name]
    set macro [get_full_name [get_cells -of_objects $pin]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![[$driver_inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $room $macro] || [lindex [dict get $room $macro] 0] < 40.0} {
      puts "hold: no buffer for $end_name, slow-corner slack of $macro under 40 ps"
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {double([$box xCenter]) / $units}]
    set y [expr {double([$box yCenter]) / $units}]
    for {set i 0} {$i < 2 && $slack < $hold_aim} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_register_file -net_name hold_register_file_net
      incr hold_buffers
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
      puts [format "hold: delay buffer for %s, now %.1f ps" $end_name $slack]
    }
  }
  puts "hold: $hold_buffers delay buffers at the register files' write pins"
  set boundary_buffers 0
  dict for {name slack} $boundary_pins {
    set pin [get_pins $name]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set driver_name [get_full_name $driver]
    if {![dict exists $room $driver_name] || [lindex [dict get $room $driver_name] 0] < 40.0} {
      puts [format "hold: no buffer at %s (%.1f ps), slow-corner slack of its driver under 40 ps" $name $slack]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {double([$box xCenter]) / $units}]
    set y [expr {double([$box yCenter]) / $units}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y] \
      -buffer_name hold_stop_pin -net_name hold_stop_pin_net
    incr boundary_buffers
    puts [format "hold: delay buffer at %s (%.1f ps)" $name $slack]
  }
  puts "hold: $boundary_buffers delay buffers at paths at the stops' pins"
  global_connect
  set movable [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set movable [$inst getName] 1
    }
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
  set channel [open $nets_file a]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $movable $name] && [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} {
      continue
    }
    puts "changed $name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        puts $channel [$net getName]
      }
    }
  }
  close $channel
  # The new nets have no parasitics yet: the pass after the route reads them.
  set misses [slew_misses $slew_limit]
  puts "pins over the slew limit of $slew_limit ps after the changes, new nets without wires: [llength $misses]"
  write_swaps $pass
  report_slack "end $pass"
  check_wires
  write_db $::env(OUTPUT)
  exit
}

# =============================================================================
# Fast corner: hold by slower flavours
# =============================================================================

if {$pass eq "fast"} {
  register_file_hold
  # Paths at a stop's pins go to the boundary aim (see stop_boundary_aim).
  set boundary_aim [stop_boundary_aim]
  for {set round 0} {$round < 6} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max [expr {$boundary_aim / 1000.0 * 1000.0}]] {
      if {[get_property $path slack] < $hold_aim ||
          (([at_stop [get_property $path startpoint]] || [at_stop [get_property $path endpoint]]) &&
           ![at_register_file [get_property $path endpoint]])} {
        lappend paths $path
      }
    }
    puts "round $round: [llength $paths] hold endpoints under $hold_aim ps, or under $boundary_aim ps at a stop"
    if {[llength $paths] == 0} {
      break
    }
    # Every path is read before any swap (see the setup rounds).
    set found {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
          lappend cells [get_full_name $cell]
        }
      }
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
    }
    foreach entry $found {
      lassign $entry end end_slack cells
      set done 0
      foreach name $cells {
        set inst [db_inst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [clock_cell $name] ||
            ![dict exists $room $name]} {
          continue
        }
        lassign [dict get $room $name] slack slew
        if {$slew || $slack < $setup_room} {
          continue
        }
        if {[swap_flavour $inst slower]} {
          dict set room $name [list [expr {$slack - 15.0}] 0]
          puts [format "hold: %s to %s for %s (%.1f ps; slow-corner room %.1f ps)" $name \
            [[$inst getMaster] getName] $end $end_slack $slack]
          set done 1
          break
        }
      }
      if {!$done} {
        puts "hold: no cell to swap for $end"
      }
    }
  }
  write_swaps fast
  set misses [slew_misses $slew_limit]
  puts "pins over the slew limit of $slew_limit ps: [llength $misses]"
  report_slack "end $pass"
  check_wires
  write_db $::env(OUTPUT)
  exit
}

# =============================================================================
# Report
# =============================================================================

report_slack "result"
set misses [slew_misses $slew_limit]
puts "pins over the slew limit of $slew_limit ps: [llength $misses]"
foreach miss [lrange $misses 0 9] {
  puts "  slew miss [lindex $miss 0] [format %.1f [lindex $miss 1]] ps"
}
foreach pin [all_registers -clock pclk -clock_pins] {
  if {[string match *throttle* [get_full_name $pin]]} {
    puts [format "throttle clock pin %s: slew %.1f ps, arrival %.1f ps" [get_full_name $pin] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
}
