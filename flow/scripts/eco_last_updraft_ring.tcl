# =============================================================================
# eco_last_updraft_ring.tcl : last repairs of the routed segment, few routes
# =============================================================================

# The ECO stage before this one routes every signal net again after each of
# its hold passes, and each such route moved hold by up to 25 ps and left
# setup and slew misses that its fast-corner passes did not see (R27: setup
# -44.3 ps on 96 endpoints, hold -3.9 ps, slew over the limit on 80 pins at
# SS, most of them HB1xp67 hold cells of the regular threshold). This stage
# repairs what is left with threshold-voltage swaps, whose three flavours
# share one layout and need no new route, and routes only the nets of the
# few cells that it adds. Each pass has one corner loaded:
#   slow: setup by threshold-voltage swaps only, then every pin over the
#     slew aim takes a faster flavour of its driver, then a repeater on each
#     long pclk branch to a throttle register; writes the slack of every
#     cell's output at the slow corner for the fast pass;
#   fast: each hold miss takes a slower flavour of a cell on its path, one
#     whose slow-corner slack has room for it and that the slow pass did not
#     swap for slew;
#   report (slow, typical or fast): the figures of the result.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_db $::env(INPUT)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set pass $::env(PASS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set build $::env(BUILD)
set swaps_file $build/eco_last_swaps.txt
set slack_file $build/eco_last_slack.txt
set nets_file $build/eco_last_nets.txt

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
  replace_cell [get_cells [$inst getName]] $name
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
# Slow corner: setup, slew, throttle repeaters
# =============================================================================

if {$pass eq "slow"} {
  # An edit by the resizer reaches the global router's callbacks, which need
  # the router's state.
  remove_fillers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Setup. Swaps and sizing up only: on R27's final database the swaps
  # alone took the slow corner from -44.3 ps to -9.6 ps with 188 swaps, and
  # the rest lies on paths that are SLVT already, from the stops' eject
  # flits into clock gates' enables. A cell sized up is legalized and its
  # nets are routed again; the resizer's buffering, cloning and pin swaps,
  # which change nets, stay out.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  repair_timing -setup -sequence vt_swap,sizeup -setup_margin 5 -skip_last_gasp -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
  set sized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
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
                 -slack_max [expr {5.0 / 1000.0 * 1000.0}]]
    puts "setup round $round: [llength $paths] endpoints under 5 ps"
    if {[llength $paths] == 0} {
      break
    }
    set count 0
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
      set need [expr {5.0 - [get_property $path slack]}]
      # A clock gate's enable: the gate's faster flavour has less setup
      # time (R27: ICGx1 R to SL gave the enables from stop 0's eject flit
      # 293, on paths all SLVT already, from -9.6 to +0.9 ps).
      set end_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {$end_cell ne "" && [string match ICG* [get_property $end_cell ref_name]]} {
        set inst [sta::sta_to_db_inst $end_cell]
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
  set slew_swapped [dict create]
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
  set misses [slew_misses $slew_limit]
  puts "pins over the slew limit of $slew_limit ps after the swaps: [llength $misses]"
  foreach miss [lrange $misses 0 19] {
    puts "  slew miss [lindex $miss 0] [format %.1f [lindex $miss 1]] ps"
  }
  report_slack "slew swaps"

  # Throttle registers. The tree stage hangs them on the pclk leaves of the
  # power sideband, whose buffers stand near the segment's middle rows, and
  # R27's branches ran about 150 um to throttle[0] and throttle[3] under the
  # stops' pins: clock slew 247.9 and 187.3 ps at TT against the limit of
  # 60 ps. A BUFx12 repeater halfway along each branch over 60 um splits its
  # wire; only the leaf net and the new net are routed again.
  set repeaters {}
  foreach pin [all_registers -clock pclk -clock_pins] {
    if {![string match *throttle* [get_full_name $pin]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set dbox [[sta::sta_to_db_pin $driver] getBBox]
    set lbox [[sta::sta_to_db_pin $pin] getBBox]
    set dx [expr {double([$dbox xCenter]) / $units}]
    set dy [expr {double([$dbox yCenter]) / $units}]
    set lx [expr {double([$lbox xCenter]) / $units}]
    set ly [expr {double([$lbox yCenter]) / $units}]
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance < 60} {
      puts [format "throttle clock branch %s: %.1f um, kept" [get_full_name $pin] $distance]
      continue
    }
    set x [expr {($dx + $lx) / 2}]
    set y [expr {($dy + $ly) / 2}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
      -buffer_name clock_pclk_throttle_repeater -net_name clock_pclk_throttle_repeater_net
    puts [format "throttle clock branch %s: %.1f um from %s, repeater at (%.1f, %.1f)" \
      [get_full_name $pin] $distance [get_full_name $driver] $x $y]
    lappend repeaters [get_full_name $pin]
  }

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
  write_swaps slow

  # The slow corner's worst slack at every cell, for the fast pass, and the
  # cells swapped for slew, which the fast pass leaves alone.
  set channel [open $slack_file w]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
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
  write_db $::env(OUTPUT)
  exit
}

# =============================================================================
# Fast corner: hold by slower flavours
# =============================================================================

if {$pass eq "fast"} {
  global_route -start_incremental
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
  set hold_aim 2.0
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max [expr {$hold_aim / 1000.0 * 1000.0}]]
    puts "round $round: [llength $paths] hold endpoints under $hold_aim ps"
    if {[llength $paths] == 0} {
      break
    }
    foreach path $paths {
      set done 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $cell]
        if {[[$inst getMaster] isBlock] || [clock_cell $name] ||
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
            [[$inst getMaster] getName] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] $slack]
          set done 1
          break
        }
      }
      if {!$done} {
        puts "hold: no cell to swap for [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  write_swaps fast
  report_slack "end $pass"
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
