# =============================================================================
# cts_updraft_ring.tcl : clock trunks, leaf trees and balance of the segment
# =============================================================================

# The tree is built and balanced with the slow corner alone, at which its
# targets are set. Timing repair follows in a session with both corners.
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The platform's clock wire is an average of all layers (51 ohm/um). The
# trunks and leaf trees run on M4 to M7, so they are estimated as M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports

# =============================================================================
# Targets
# =============================================================================

# Mean insertion delay aimed at, from the rclk port at the slow corner (ps).
# The specification's windows are 565 to 625 ps for rclk and 678 to 750 ps
# for aclk and pclk, and a crossing pair may be 100 ps apart at most. Inside
# a partition the aclk tree is 10 ps shorter than the rclk tree, and its
# crossing pairs add up to 21 ps to the 75 ps between its aclk and rclk
# pins that these aims give. The segment's own crossing registers are set apart
# and aimed near each other, rclk late and aclk early in its window. Every
# pclk register crosses, so pclk sits at the early end of its window. The
# credit registers launch early into the partitions and stay within 70 ps of
# the aclk crossing registers that they read.
set aim [dict create \
  rclk           619 \
  rclk_crossing  645 \
  rclk_credit    585 \
  aclk           684 \
  aclk_crossing  655 \
  pclk           685]

# Routed arrival less the placement estimate that the points are balanced
# on (ps), measured on the routed segment of run R11 at the slow corner. A
# partition's figure is the mean of its registers in flat timing, against
# its pin's estimate and the middle of its Liberty tree paths. Each point is
# aimed early by its own figure, and a clock gate behind a tap by the tap's.
set routed_shift [dict create \
  u_stop0/rclk 24.6  u_stop1/rclk 21.2  u_stop2/rclk  7.3  u_stop3/rclk 15.7 \
  u_stop0/aclk 46.2  u_stop1/aclk 37.2  u_stop2/aclk 10.1  u_stop3/aclk 14.8 \
  clock_rclk_registers0/A 18.2 clock_rclk_registers1/A 22.0 \
  clock_rclk_registers2/A  7.5 clock_rclk_registers3/A  4.0 \
  clock_rclk_crossing0/A  18.2 clock_rclk_crossing1/A  24.1 \
  clock_rclk_crossing2/A   8.1 clock_rclk_crossing3/A   2.2 \
  clock_rclk_credit0/A    17.0 clock_rclk_credit1/A    18.9 \
  clock_rclk_credit2/A     0.0 clock_rclk_credit3/A     6.7 \
  clock_rclk_gates0/A     14.6 clock_rclk_gates1/A     14.6 \
  clock_rclk_gates2/A      0.3 clock_rclk_gates3/A      8.3 \
  clock_rclk_crossing_gates0/A 19.5 clock_rclk_crossing_gates1/A 15.1 \
  clock_rclk_crossing_gates2/A  1.7 clock_rclk_crossing_gates3/A  5.1 \
  clock_aclk_registers1/A 25.7 clock_aclk_registers2/A  6.4 \
  clock_aclk_crossing1/A  28.4 clock_aclk_crossing2/A   8.0 \
  clock_aclk_gates1/A     27.9]

set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set sram_buffer  BUFx6f_ASAP7_75t_L

# Insertion delay inside the partition, from its Liberty view: the middle of
# the earliest and latest register behind each clock pin.
proc stop_insertion {liberty pin} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [string first "pin(" $text [expr {$start + 5}]]]
  foreach kind {min max} {
    regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)" \
      $body -> value($kind)
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

set stop_liberty [lsearch -inline [split [string trim $::env(MACRO_LIBS)]] *ring_stop_slow.lib]
set insertion [dict create \
  rclk [stop_insertion $stop_liberty rclk] \
  aclk [stop_insertion $stop_liberty aclk]]
puts [format "partition insertion delay: rclk %.1f ps, aclk %.1f ps" \
  [dict get $insertion rclk] [dict get $insertion aclk]]

# =============================================================================
# Domains and crossing registers
# =============================================================================

# A register behind a divider gate sees rclk and its generated clock. The
# generated clock names its domain.
proc domain {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] > 1} {
    set clocks [lsearch -all -inline -not -exact $clocks rclk]
  }
  return [lindex $clocks 0]
}

proc is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# A register crosses when its data input is reached from a register or a
# partition output of another domain. Both ends of such a pair are marked.
set crossing [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![is_register [get_property $cell ref_name]]} {
    continue
  }
  set capture [domain $pin]
  foreach start [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only -flat -trace_arcs enabled] {
    set launch [domain $start]
    if {$launch eq "" || $launch eq $capture} {
      continue
    }
    dict set crossing [get_full_name $cell] 1
    set start_cell [get_cells -of_objects $start]
    if {[is_register [get_property $start_cell ref_name]]} {
      dict set crossing [get_full_name $start_cell] 1
    }
  }
}
# A partition input counts with the clock of the check that it meets inside
# the partition, and marks the segment's registers that reach it.
foreach stop [get_cells -filter "ref_name == ring_stop" *] {
  foreach pin [get_pins -of_objects $stop -filter "direction == input"] {
    set ends [find_timing_paths -to $pin -path_delay max]
    if {![llength $ends]} {
      continue
    }
    set capture [get_name [[lindex $ends 0] target_clk]]
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      set start_cell [get_cells -of_objects $start]
      set launch [domain $start]
      if {$launch ne "" && $launch ne $capture && [is_register [get_property $start_cell ref_name]]} {
        dict set crossing [get_full_name $start_cell] 1
      }
    }
  }
}
puts "crossing registers of the segment: [dict size $crossing]"

# =============================================================================
# Credit registers
# =============================================================================

# The credit-available registers close the one-cycle eject loop, and the
# partition needs their value about 445 ps after its clock pin at the slow
# corner. Placement left some of them a partition away from their pin, so
# each register and the cells between it and its pin are moved under the pin.
# They get a clock tap of their own, aimed a little early.
set credit [dict create]
foreach stop [get_cells -filter "ref_name == ring_stop" *] {
  set stop_inst [$block findInst [get_full_name $stop]]
  set below [expr {[[$stop_inst getBBox] yMin] - round(1.5 * $units)}]
  foreach name {credit_any credit_inorder credit_resv_ready} {
    set iterm [$stop_inst findITerm $name]
    set x [[$iterm getBBox] xCenter]
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      $inst setLocation $x $below
      $inst setPlacementStatus PLACED
      set master [[$inst getMaster] getName]
      if {[is_register $master]} {
        dict set credit [get_full_name [get_cells [$inst getName]]] 1
        break
      }
      if {![string match BUF* $master] && ![string match INV* $master]} {
        break
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
}
detailed_placement
puts "credit registers moved under their pins: [dict size $credit]"

# =============================================================================
# Output port buffers
# =============================================================================

# The scan stage adds the scan_out gates of the segment's own chains after
# buffer_ports has run, so each output that a gate drives gets a buffer at
# its pin here.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(BUF|TIE)} [$master getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer output_$name]
  set output [odb::dbNet_create $block output_${name}_net]
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2 * $units, [$pin xMin]))}] \
                      [expr {max([$core yMin], min([$core yMax] - 2 * $units, [$pin yMin]))}]
  $buffer setPlacementStatus PLACED
  puts "output buffer for [$bterm getName]"
}

# =============================================================================
# Root
# =============================================================================

# rclk enters in the middle of the south edge and passes the clock mux. The
# divider gates are the ICGx1 cells of u_clock_divider, each known by the
# generated clock on its output. They are moved beside the mux, so that
# aclk and pclk leave the root one gate delay after rclk.
set mux [[lindex [[[$block findBTerm rclk] getNet] getITerms] 0] getInst]
set rclk_root [[$mux findITerm Y] getNet]
set mux_box [$mux getBBox]
set root_x [expr {double([$mux_box xMin]) / $units}]
set root_y [expr {double([$mux_box yMax]) / $units}]

set gates [dict create]
foreach inst [$block getInsts] {
  if {[string match u_clock_divider.* [$inst getName]] && [string match ICGx1* [[$inst getMaster] getName]]} {
    set output [get_full_name [get_pins [$inst getName]/GCLK]]
    foreach clock {aclk pclk} {
      if {[get_full_name [get_property [get_clocks $clock] sources]] eq $output} {
        dict set gates $clock $inst
      }
    }
  }
}
set offset 0
dict for {clock gate} $gates {
  incr offset 2
  $gate setLocation [expr {round(($root_x - $offset) * $units)}] [expr {round($root_y * $units)}]
  $gate setPlacementStatus PLACED
}
set aclk_root [[[dict get $gates aclk] findITerm GCLK] getNet]
set pclk_root [[[dict get $gates pclk] findITerm GCLK] getNet]

# =============================================================================
# Register files off the tree
# =============================================================================

# The tree builder puts register files and partitions on one macro tree that
# runs early of the registers. Their clock pins are taken off here and joined
# to the nearest leaf of the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    foreach name {wclk rclk} {
      set iterm [$inst findITerm $name]
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# =============================================================================
# Trunks
# =============================================================================

proc add_buffer {name master x y input_net} {
  global block units
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Stops west to east, with their clock pins on the channel between the
# partitions and the register files
set stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop"} {
    lappend stops [list [[$inst getBBox] xMin] $inst]
  }
}
set stops [lmap entry [lsort -integer -index 0 $stops] {lindex $entry 1}]
set stop_pin_x [lmap stop $stops {expr {double([[[$stop findITerm rclk] getBBox] xMin]) / $units}}]
set channel_y [expr {double([[[lindex $stops 0] getBBox] yMin]) / $units - $sram_gap / 2.0}]
set center_x [expr {([lindex $stop_pin_x 1] + [lindex $stop_pin_x 2]) / 2.0}]

# Each trunk leaves the root, climbs to the channel and splits twice, so that
# every stop is three buffers and about 230 um of wire from the centre. The
# aclk trunk runs beside the rclk trunk, one row lower.
set ends [dict create]
foreach {clock source_net row} [list rclk $rclk_root 0 aclk $aclk_root 1] {
  set y [expr {$channel_y - 0.27 * $row}]
  set spine [add_buffer clock_${clock}_root $trunk_buffer [expr {$root_x + 2 * $row}] [expr {$root_y + 1.0}] $source_net]
  set trunk [add_buffer clock_${clock}_centre $trunk_buffer $center_x $y $spine]
  foreach side {west east} pair {{0 1} {2 3}} {
    set middle_x [expr {([lindex $stop_pin_x [lindex $pair 0]] + [lindex $stop_pin_x [lindex $pair 1]]) / 2.0}]
    set repeater [add_buffer clock_${clock}_${side}_repeater $trunk_buffer \
                    [expr {($center_x + $middle_x) / 2.0}] $y $trunk]
    set middle [add_buffer clock_${clock}_${side} $trunk_buffer $middle_x $y $repeater]
    foreach index $pair {
      dict set ends $clock $index \
        [add_buffer clock_${clock}_stop$index $trunk_buffer [lindex $stop_pin_x $index] $y $middle]
    }
  }
}

# =============================================================================
# Taps
# =============================================================================

# Each stop's clock pin has a tap buffer of its own at its trunk end. The
# segment's own registers go to the trunk end nearest to them, on up to five
# taps: registers clocked directly, clock gates, the same two for the
# crossing registers, and the credit registers, so that each group can be
# balanced to its own aim.
proc nearest_stop {x} {
  global stop_pin_x
  set best 0
  foreach index {1 2 3} {
    if {abs($x - [lindex $stop_pin_x $index]) < abs($x - [lindex $stop_pin_x $best])} {
      set best $index
    }
  }
  return $best
}

proc gate_crosses {gate} {
  global crossing
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $crossing [get_full_name [get_cells [[$iterm getInst] getName]]]]} {
      return 1
    }
  }
  return 0
}

set taps {}
set stop_pins [dict create]
foreach clock {rclk aclk} source [list $rclk_root $aclk_root] {
  set sinks [dict create]
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clock_* [$inst getName]] || $inst in [dict values $gates]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq "ring_stop"} {
      set index [lsearch $stops $inst]
      set pin_x [expr {double([[$iterm getBBox] xMin]) / $units}]
      set tap [add_buffer clock_${clock}_stop${index}_pin $trunk_buffer $pin_x $channel_y [dict get $ends $clock $index]]
      $iterm disconnect
      $iterm connect $tap
      dict set stop_pins $clock $index $iterm
      continue
    }
    if {[string match ICG* $master]} {
      set kind [expr {[gate_crosses $inst] ? "crossing_gates" : "gates"}]
    } elseif {[dict exists $credit [get_full_name [get_cells [$inst getName]]]]} {
      set kind credit
    } else {
      set kind [expr {[dict exists $crossing [get_full_name [get_cells [$inst getName]]]] ? "crossing" : "registers"}]
    }
    set box [$inst getBBox]
    dict lappend sinks [list [nearest_stop [expr {double([$box xMin]) / $units}]] $kind] $iterm
  }
  dict for {key iterms} $sinks {
    lassign $key index kind
    set tap [add_buffer clock_${clock}_${kind}$index $trunk_buffer \
               [lindex $stop_pin_x $index] [expr {$channel_y - 1.08}] [dict get $ends $clock $index]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap
    }
    set suffix [dict get {registers "" gates "" crossing _crossing crossing_gates _crossing credit _credit} $kind]
    lappend taps [list $tap $clock$suffix]
  }
}

# pclk has only the power sideband's registers, and its tree starts at the
# gate.
lappend taps [list $pclk_root pclk]

# =============================================================================
# Leaf trees
# =============================================================================

# A net behind a clock gate gets a tree only when it is named, so every gated
# net below the taps is listed with them.
set tree_nets [lmap tap $taps {lindex $tap 0}]
set pending $tree_nets
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend tree_nets $gated
      lappend pending $gated
    }
  }
}
puts "leaf trees: [llength $taps] taps, [expr {[llength $tree_nets] - [llength $taps]}] gated nets"

repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -root_buf $trunk_buffer \
  -buf_list [list $trunk_buffer] \
  -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]

# =============================================================================
# Register files on the register tree
# =============================================================================

# Leaf buffers of the direct rclk register taps, by location
set leaves {}
set pending [lmap tap $taps {
  expr {[string match clock_rclk_registers* [[lindex $tap 0] getName]] ? [lindex $tap 0] : [continue]}
}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[is_register $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
  }
}

# A register file's clock pins load about 50 fF, so each register file gets
# a buffer of its own beside its pins, fed from the nearest leaf. A leaf that
# no other register file uses is preferred when it lies within
# sram_leaf_slack of the nearest. The nearest leaves of two register files of
# u_stop0 lie 72 and 76 um away, and that wire on the leaf put the 23
# register clock pins beside its driver at a slew of 198 ps at the typical
# corner (run R13c). Beyond sram_feed_distance a trunk buffer beside the
# leaf's driver takes the long wire off the leaf.
set sram_leaf_slack    10.0
set sram_feed_distance 20.0
set used {}
set index 0
foreach {write_pin read_pin} $sram_pins {
  set box [$write_pin getBBox]
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {(abs($leaf_x - [$box xCenter]) + abs($leaf_y - [$box yCenter])) / double($units)}]
    lappend ranked [list $distance $net $leaf_x $leaf_y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set nearest [lindex $ranked 0 0]
  set chosen [lindex $ranked 0]
  foreach entry $ranked {
    if {[lindex $entry 0] > $nearest + $sram_leaf_slack} {
      break
    }
    if {[lindex $entry 1] ni $used} {
      set chosen $entry
      break
    }
  }
  lassign $chosen distance feed leaf_x leaf_y
  lappend used $feed
  puts [format "register file clock %-44s leaf %-44s %6.1f um" [[$write_pin getInst] getName] \
          [$feed getName] $distance]
  if {$distance > $sram_feed_distance} {
    set feed [add_buffer clock_rclk_sram_feed$index $trunk_buffer \
                [expr {double($leaf_x) / $units}] [expr {double($leaf_y) / $units}] $feed]
  }
  set net [add_buffer clock_rclk_sram$index $sram_buffer \
             [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}] $feed]
  $write_pin connect $net
  $read_pin connect $net
  incr index
}

# =============================================================================
# Balance
# =============================================================================

# Every chain is measured on a legal placement, because legalization moves
# new buffers by up to tens of microns in the full channels.
detailed_placement
estimate_parasitics -placement

# Clock arrival at a pin, between its early and late values (ps)
proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Register clock pins behind a net, through buffers and clock gates
proc registers_behind {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[is_register $master]} {
        lappend found [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $found
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_of $iterm] : [continue]}}]
}

# Each balanced point is a group of load pins that a delay chain drives, the
# register clock pins whose mean arrival it sets, its aim, and the insertion
# delay that lies behind the loads.
set points {}
foreach clock {rclk aclk} {
  dict for {index iterm} [dict get $stop_pins $clock] {
    lappend points [list $clock [list [pin_of $iterm]] [list [pin_of $iterm]] [dict get $insertion $clock]]
  }
}
foreach tap $taps {
  lassign $tap net target
  if {$target eq "pclk"} {
    set loads [input_pins $net]
  } else {
    set loads [list [pin_of [[[$net getFirstOutput] getInst] findITerm A]]]
  }
  lappend points [list $target $loads [registers_behind $net] 0.0]
}

proc point_arrival {point} {
  lassign $point target loads pins offset
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [latency $pin]}]
  }
  return [expr {$total / [llength $pins] + $offset}]
}

proc aim_of {point} {
  global aim routed_shift
  lassign $point target loads
  set label [get_full_name [lindex $loads 0]]
  set shift [expr {[dict exists $routed_shift $label] ? [dict get $routed_shift $label] : 0.0}]
  return [expr {[dict get $aim $target] - $shift}]
}

proc insert_chain {name count loads} {
  global delay_buffer units chain_buffers
  set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
  set location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location $location \
      -buffer_name ${name}_delay$chain_buffers -net_name ${name}_delay${chain_buffers}_net
    incr chain_buffers
  }
}

# Chains are grown from below their aim, so the rounds round down until the
# last, and the delay of one chain buffer is measured again after each round.
# The first guess of that delay is high on purpose.
set step 25.0
set chain_buffers 0
proc grow_chains {points rounds} {
  global aim step
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    set grown {}
    foreach point $points {
      lassign $point target loads
      set before [point_arrival $point]
      set count [expr {int(floor(([aim_of $point] - $before) / $step + ($round == $rounds ? 0.5 : 0.0)))}]
      set count [expr {min($count, 30)}]
      if {$count > 0} {
        insert_chain clock_[lindex [split $target _] 0] $count $loads
        lappend grown [list $point $before $count]
        incr inserted $count
      }
    }
    if {$inserted == 0} {
      continue
    }
    detailed_placement
    estimate_parasitics -placement
    set gained 0.0
    foreach entry $grown {
      lassign $entry point before count
      set gained [expr {$gained + [point_arrival $point] - $before}]
    }
    set step [expr {$gained / $inserted}]
    puts [format "balance round %d: %d delay buffers, %.1f ps each" $round $inserted $step]
  }
}

# The delay that every point lacks goes into one chain at the root, ahead of
# the divider gates. All trees share it, so that the timer removes its
# variation from every path between them.
set common ""
foreach point $points {
  lassign $point target
  set short [expr {[aim_of $point] - [point_arrival $point]}]
  if {$common eq "" || $short < $common} {
    set common $short
  }
}
set root_loads [input_pins $rclk_root]

# One buffer is measured first, then the rest of the chain follows.
if {$common > $step} {
  set before [point_arrival [lindex $points 0]]
  insert_chain clock_root 1 $root_loads
  detailed_placement
  estimate_parasitics -placement
  set root_step [expr {[point_arrival [lindex $points 0]] - $before}]
  set root_count [expr {int(floor(($common - $root_step) / $root_step))}]
  insert_chain clock_root $root_count $root_loads
  detailed_placement
  estimate_parasitics -placement
  puts [format "root chain: %d delay buffers of %.1f ps for %.1f ps" [expr {$root_count + 1}] $root_step $common]
}

grow_chains $points 4

# The gates of one tap drive leaf trees of different depth. Each gate whose
# registers are early gets a chain of its own ahead of its clock input.
set gate_points {}
foreach tap $taps {
  lassign $tap net target
  if {![string match clock_*gates* [$net getName]]} {
    continue
  }
  set tap_label "[[[$net getFirstOutput] getInst] getName]/A"
  set tap_shift [expr {[dict exists $routed_shift $tap_label] ? [dict get $routed_shift $tap_label] : 0.0}]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set registers [registers_behind [[$inst findITerm GCLK] getNet]]
        if {[llength $registers]} {
          lappend gate_points [list $target [list [pin_of [$inst findITerm CLK]]] $registers 0.0]
          dict set routed_shift "[$inst getName]/CLK" $tap_shift
        }
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
grow_chains $gate_points 3

# =============================================================================
# Balance report
# =============================================================================

foreach point $points {
  lassign $point target loads pins offset
  puts [format "%-14s %-36s %5d registers  mean %6.1f ps  aim %5.1f ps" $target [get_full_name [lindex $loads 0]] \
    [llength $pins] [point_arrival $point] [aim_of $point]]
}

set gate_means [lsort -real [lmap point $gate_points {point_arrival $point}]]
puts [format "gate groups: %d, means %.1f to %.1f ps" [llength $gate_means] [lindex $gate_means 0] [lindex $gate_means end]]

# The segment's own registers by domain, partitions left out
set by_clock [dict create]
foreach pin [all_registers -clock_pins] {
  if {[is_register [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend by_clock [domain $pin] [latency $pin]
  }
}
dict for {clock values} $by_clock {
  puts [format "%-5s %5d segment registers  mean %6.1f ps  minimum %6.1f ps  maximum %6.1f ps" $clock \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# =============================================================================
# Database
# =============================================================================

# The trunks, taps and chains keep their cells through timing repair. Their
# supply pins are connected first, since global_connect skips a cell that is
# marked dont_touch.
global_connect
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
check_placement -verbose
write_db $::env(OUTPUT)
report_clock_latency -clock {rclk aclk pclk} > $reports/cts_latency.rpt
