# =============================================================================
# cts_updraft_ring.tcl : clock trunks, leaf trees and balance of the segment
# =============================================================================

# The tree is built and balanced with the slow corner alone, at which its
# targets are set. Timing repair follows in sessions of one corner each.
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
# The partitions hold three quarters of the rclk registers and nearly all of
# the aclk ones, so their pins set the domain means. The windows are 565 to
# 625 ps for rclk and 678 to 750 ps for aclk and pclk. A partition's own
# rclk-to-aclk pairs lie up to 14 ps further apart than its two pins, so its
# aclk pin may trail its rclk pin by 86 ps at most, and the aclk mean can sit
# only about 60 to 70 ps above the rclk mean. The aims below put the
# partitions' registers at about 621 and 682 ps and their pins 78 ps apart.
#
# A partition point counts its pin arrival plus the middle of the Liberty
# tree paths. Flat timing of R15's netlist and parasitics on this tree, at
# the placement estimate, put its registers 8.7 ps (rclk) and 3.7 ps (aclk)
# later than that, so those two aims sit lower by as much.
#
# pclk has no partition register, and its throttle reaches partition rclk
# registers about 20 ps before their mean, so pclk stays near the low end of
# its window. The segment's own crossing registers are aimed toward the
# other domain, and the credit registers early because they launch into the
# partitions' one-cycle eject loop. They also capture from the aclk limit
# registers, which keeps them within about 15 ps of the rclk mean. A trial
# tree on R16's placement had such a pair at -93.7 ps, with a credit tap 8
# ps under an aim of 592 ps.
#
# Flat timing of R20's route (trunks under their rule) put the rclk mean at
# 589.8 ps and the aclk mean at 654.3 ps, 22 and 24 ps under these aims as
# they then stood, and pclk at 699.9 ps, 15 ps over its aim; stop 2's rclk
# registers then lay 129.5 ps before the pclk throttle registers. Every rclk
# and aclk aim is now 29 ps later, and the pclk aim 14 ps earlier, for
# means of about 619 ps (rclk), 683 ps (aclk) and 686 ps (pclk). R21's
# final layout gave 618.9, 683.1 and 673.5 ps: pclk ended 2.5 ps over its
# aim and 4.5 ps under its window, so its aim is 10 ps later again.
set aim [dict create \
  rclk_partition 641 \
  aclk_partition 707 \
  rclk           643 \
  rclk_crossing  659 \
  rclk_credit    629 \
  aclk           712 \
  aclk_crossing  693 \
  pclk           681]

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
# They get a clock tap of their own, aimed a little early. Each stop's
# throttle register (pclk) is moved under its pin too, since the stop is
# closed to a budget of 150 ps on that input; it stays on the pclk tree.
set credit [dict create]
foreach stop [get_cells -filter "ref_name == ring_stop" *] {
  set stop_inst [$block findInst [get_full_name $stop]]
  set below [expr {[[$stop_inst getBBox] yMin] - round(1.5 * $units)}]
  foreach name {credit_any credit_inorder credit_resv_ready config_throttle} {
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
# generated clock on its output. They are moved beside the mux, and the
# offset of each divided clock is a delay chain after its gate.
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
# aclk trunk runs beside the rclk trunk, one row lower and offset along the
# channel, so that the two trunks' pins do not share their access. Below the last split
# each stop has two branches: one that drives its pin alone, and one for the
# segment's own sinks near it. The segment's aclk sinks lie under the two
# middle stops only, and on one shared branch they made those stops' aclk
# pins 13 ps later than the outer ones.
set ends [dict create]
set splits [dict create]
foreach {clock source_net row} [list rclk $rclk_root 0 aclk $aclk_root 1] {
  set y [expr {$channel_y - 0.27 * $row}]
  set dx [expr {$aclk_trunk_offset * $row}]
  set spine [add_buffer clock_${clock}_root $trunk_buffer [expr {$root_x + 2 * $row}] [expr {$root_y + 1.0}] $source_net]
  set trunk [add_buffer clock_${clock}_centre $trunk_buffer [expr {$center_x + $dx}] $y $spine]
  foreach side {west east} pair {{0 1} {2 3}} {
    set middle_x [expr {([lindex $stop_pin_x [lindex $pair 0]] + [lindex $stop_pin_x [lindex $pair 1]]) / 2.0}]
    set repeater [add_buffer clock_${clock}_${side}_repeater $trunk_buffer \
                    [expr {($center_x + $middle_x) / 2.0 + $dx}] $y $trunk]
    set middle [add_buffer clock_${clock}_${side} $trunk_buffer [expr {$middle_x + $dx}] $y $repeater]
    foreach index $pair {
      dict set ends $clock $index \
        [add_buffer clock_${clock}_stop$index $trunk_buffer [expr {[lindex $stop_pin_x $index] + $dx}] $y $middle]
      dict set splits $clock $index $middle
    }
  }
}

# The trunk nets of both clocks take one rule of double width and spacing on
# M4 to M7, so that they route alike. Without it, run R19's aclk trunk took
# 50 to 60 um more wire than its rclk twin on two nets (detours on M3 to M5)
# and reached stop 3's aclk pin 164 ps after its rclk pin, against 82 ps
# at the estimate. With the rule and the offset above, a global route of
# R19's placement put all four stops' pins 93 to 97 ps apart. An earlier
# trial of the rule, with the aclk buffers one row under the rclk ones at
# the same x, did not route clean at their pins.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(rclk|aclk)_(root|centre|west|east|west_repeater|east_repeater|stop[0-3])_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "trunk nets under the double rule: $trunk_nets"

# Branch for the segment's own sinks near a stop, made on first use
proc sink_branch {clock index} {
  global ends splits stop_pin_x channel_y trunk_buffer
  if {![dict exists $ends sinks_$clock $index]} {
    dict set ends sinks_$clock $index [add_buffer clock_${clock}_sinks$index $trunk_buffer \
      [lindex $stop_pin_x $index] [expr {$channel_y - 0.54}] [dict get $splits $clock $index]]
  }
  return [dict get $ends sinks_$clock $index]
}

# =============================================================================
# Taps
# =============================================================================

# Each stop's clock pin has a tap buffer of its own at its trunk end. The
# segment's own registers go to the sink branch of the nearest stop, on up
# to five taps: registers clocked directly, clock gates, the same two for the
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
set register_files [dict create]
foreach clock {rclk aclk} source [list $rclk_root $aclk_root] {
  set sinks [dict create]
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clock_* [$inst getName]] || $inst in [dict values $gates]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
      dict lappend register_files $inst $iterm
      continue
    }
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
               [lindex $stop_pin_x $index] [expr {$channel_y - 1.08}] [sink_branch $clock $index]]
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
# Register file taps
# =============================================================================

# A register file's two clock pins load about 50 fF. Each register file gets
# a buffer beside its pins, and the five below a stop share a tap on its
# sink branch, so that each can be delayed to the register aim on its own.
# Left to the tree builder, they joined the leaves of the register tree one
# buffer late and ended 85 to 125 ps after the rclk mean on the routed R16.
set sram_taps [dict create]
set sram_points {}
set index 0
dict for {inst iterms} $register_files {
  set box [$inst getBBox]
  set stop [nearest_stop [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
  if {![dict exists $sram_taps $stop]} {
    dict set sram_taps $stop [add_buffer clock_rclk_sram_tap$stop $trunk_buffer \
      [lindex $stop_pin_x $stop] [expr {$channel_y - 2.16}] [sink_branch rclk $stop]]
  }
  set pin_box [[lindex $iterms 0] getBBox]
  set net [add_buffer clock_rclk_sram$index $sram_buffer [expr {double([$pin_box xCenter]) / $units}] \
             [expr {double([$pin_box yCenter]) / $units}] [dict get $sram_taps $stop]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend sram_points [list clock_rclk_sram$index $iterms]
  incr index
}
puts "register files: [llength $sram_points] on [dict size $sram_taps] taps"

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
# clock pins whose mean arrival it sets, its aim, and the insertion delay
# that lies behind them.
set stop_points [dict create rclk {} aclk {}]
foreach clock {rclk aclk} {
  dict for {index iterm} [dict get $stop_pins $clock] {
    dict lappend stop_points $clock \
      [list ${clock}_partition [list [pin_of $iterm]] [list [pin_of $iterm]] [dict get $insertion $clock]]
  }
}

set points {}
foreach tap $taps {
  lassign $tap net target
  if {$target eq "pclk"} {
    set loads [input_pins $net]
  } else {
    set loads [list [pin_of [[[$net getFirstOutput] getInst] findITerm A]]]
  }
  lappend points [list $target $loads [registers_behind $net] 0.0]
}
foreach entry $sram_points {
  lassign $entry name iterms
  lappend points [list rclk [list [get_pins $name/A]] [lmap iterm $iterms {pin_of $iterm}] 0.0]
}

proc point_arrival {point} {
  lassign $point target loads pins offset
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [latency $pin]}]
  }
  return [expr {$total / [llength $pins] + $offset}]
}

proc mean_arrival {points} {
  return [expr {[tcl::mathop::+ {*}[lmap point $points {point_arrival $point}]] / [llength $points]}]
}

proc aim_of {point} {
  global aim
  return [dict get $aim [lindex $point 0]]
}

proc insert_chain {name count loads} {
  global delay_buffer units chain_buffers
  set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
  set location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
  set inserted {}
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location $location \
      -buffer_name ${name}_delay$chain_buffers -net_name ${name}_delay${chain_buffers}_net
    lappend inserted [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    incr chain_buffers
  }
  return $inserted
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

# A chain of BUFx2 moves a mean in steps of about 18 ps. Its buffers are
# then swapped one at a time to the regular or super-low threshold twin, a
# few ps slower or faster, until the mean lies within 2 ps of its aim.
proc trim_chain {buffers points aim} {
  set db [ord::get_db]
  foreach inst $buffers {
    set error [expr {$aim - [mean_arrival $points]}]
    if {abs($error) < 2.0} {
      break
    }
    set original [$inst getMaster]
    set twin [regsub {_L$} [$original getName] [expr {$error > 0 ? "_R" : "_SL"}]]
    $inst swapMaster [$db findMaster $twin]
    estimate_parasitics -placement
    if {abs($aim - [mean_arrival $points]) >= abs($error)} {
      $inst swapMaster $original
      estimate_parasitics -placement
    }
  }
}

# Chains are grown from below their aim, so the rounds round down until the
# last, and the delay of one chain buffer is measured again after each round.
# The first guess of that delay is high on purpose.
set step 25.0
set chain_buffers 0
proc grow_chains {points rounds} {
  global step
  set chains [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    set grown {}
    foreach point $points {
      lassign $point target loads
      set before [point_arrival $point]
      set count [expr {int(floor(([aim_of $point] - $before) / $step + ($round == $rounds ? 0.5 : 0.0)))}]
      set count [expr {min($count, 30)}]
      if {$count > 0} {
        dict lappend chains [get_full_name [lindex $loads 0]] \
          {*}[insert_chain clock_[lindex [split $target _] 0] $count $loads]
        lappend grown [list $point $before $count]
        incr inserted $count
      }
    }
    if {$inserted == 0} {
      continue
    }
    settle
    set gained 0.0
    foreach entry $grown {
      lassign $entry point before count
      set gained [expr {$gained + [point_arrival $point] - $before}]
    }
    set step [expr {$gained / $inserted}]
    puts [format "balance round %d: %d delay buffers, %.1f ps each" $round $inserted $step]
  }
  return $chains
}

# A chain at a clock root, sized on the mean of the partition pins behind it
# and trimmed to their aim. One buffer is measured first.
proc root_chain {name net points aim} {
  set loads [input_pins $net]
  set before [mean_arrival $points]
  if {$aim - $before < 10.0} {
    puts [format "%s: partition pins %.1f ps, no room under the aim of %.1f ps" $name $before $aim]
    return
  }
  set buffers [insert_chain $name 1 $loads]
  settle
  set unit [expr {[mean_arrival $points] - $before}]
  set count [expr {int(round(($aim - $before) / $unit)) - 1}]
  if {$count > 0} {
    lappend buffers {*}[insert_chain $name $count $loads]
    settle
  }
  trim_chain $buffers $points $aim
  puts [format "%s: %d delay buffers, partition pins from %.1f to %.1f ps, aim %.1f ps" $name \
    [llength $buffers] $before [mean_arrival $points] $aim]
}

# =============================================================================
# Root delay and divided clock offset
# =============================================================================

# The trunks bring all four partitions' pins to one arrival. The delay that
# they lack goes into one chain at the root, ahead of the divider gates, so
# that the timer removes its variation from every path between the domains.
# The aclk offset is a chain between the agent gate and the aclk trunk, and
# the pclk offset the chain that the pclk point grows at its gate.
root_chain clock_root $rclk_root [dict get $stop_points rclk] [dict get $aim rclk_partition]

# The aclk pins are aimed from the rclk pins as built, because the distance
# between the two decides the partitions' crossing pairs.
set aclk_aim [expr {[mean_arrival [dict get $stop_points rclk]] + [dict get $aim aclk_partition] -
                    [dict get $aim rclk_partition]}]
root_chain clock_aclk_offset $aclk_root [dict get $stop_points aclk] $aclk_aim

# =============================================================================
# Segment sinks
# =============================================================================

set chains [grow_chains $points 4]

# pclk and the credit registers each sit behind one short chain, and their
# crossing pairs leave no room for a whole step of it
foreach point $points {
  lassign $point target loads
  set key [get_full_name [lindex $loads 0]]
  if {$target in {pclk rclk_credit} && [dict exists $chains $key]} {
    trim_chain [dict get $chains $key] [list $point] [aim_of $point]
  }
}

# The gates of one tap drive leaf trees of different depth. Each gate whose
# registers are early gets a chain of its own ahead of its clock input.
set gate_points {}
foreach tap $taps {
  lassign $tap net target
  if {![string match clock_*gates* [$net getName]]} {
    continue
  }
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
        }
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
grow_chains $gate_points 3

# =============================================================================
# aclk offset on a global route
# =============================================================================

# The placement estimate does not see the trunks' rule. On R19's placement a
# global route put the aclk pins 93 to 97 ps after the rclk pins, against
# 82 to 85 ps at the estimate. The aclk offset chain is trimmed once more, on
# the parasitics of a global route, by threshold-voltage swaps, which change
# no route: each of its buffers may step one or two flavours either way.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $reports/congestion_cts.rpt
estimate_parasitics -global_routing

proc stop_pin_report {stage} {
  global stop_pins
  foreach index [lsort [dict keys [dict get $stop_pins rclk]]] {
    set rclk [latency [pin_of [dict get $stop_pins rclk $index]]]
    set aclk [latency [pin_of [dict get $stop_pins aclk $index]]]
    puts [format "%s: stop %d rclk pin %6.1f ps, aclk pin %6.1f ps, apart %5.1f ps" $stage $index $rclk $aclk \
      [expr {$aclk - $rclk}]]
  }
}
stop_pin_report "global route, before the trim"

proc trim_flavours {buffers points aim} {
  set db [ord::get_db]
  set flavours {SL L R}
  foreach round {1 2} {
    foreach inst $buffers {
      set error [expr {$aim - [mean_arrival $points]}]
      if {abs($error) < 2.0} {
        return
      }
      set original [$inst getMaster]
      if {![regexp {^(.*_)(SL|L|R)$} [$original getName] -> stem flavour]} {
        continue
      }
      set next [expr {[lsearch $flavours $flavour] + ($error > 0 ? 1 : -1)}]
      if {$next < 0 || $next >= [llength $flavours]} {
        continue
      }
      $inst swapMaster [$db findMaster $stem[lindex $flavours $next]]
      estimate_parasitics -global_routing
      if {abs($aim - [mean_arrival $points]) >= abs($error)} {
        $inst swapMaster $original
        estimate_parasitics -global_routing
      }
    }
  }
}
set offset_chain {}
foreach inst [$block getInsts] {
  if {[string match clock_aclk_offset_delay* [$inst getName]]} {
    lappend offset_chain $inst
  }
}
set aclk_aim [expr {[mean_arrival [dict get $stop_points rclk]] + [dict get $aim aclk_partition] -
                    [dict get $aim rclk_partition]}]
set before [mean_arrival [dict get $stop_points aclk]]
trim_flavours $offset_chain [dict get $stop_points aclk] $aclk_aim
puts [format "aclk offset on the global route: %d buffers, partition pins from %.1f to %.1f ps, aim %.1f ps" \
  [llength $offset_chain] $before [mean_arrival [dict get $stop_points aclk]] $aclk_aim]
stop_pin_report "global route, after the trim"

# =============================================================================
# Balance report
# =============================================================================

foreach clock {rclk aclk} {
  foreach point [dict get $stop_points $clock] {
    lassign $point target loads pins offset
    puts [format "%-14s %-36s pin %6.1f ps  registers %6.1f ps  aim %5.1f ps" $target \
      [get_full_name [lindex $loads 0]] [latency [lindex $loads 0]] [point_arrival $point] [aim_of $point]]
  }
}
foreach point $points {
  lassign $point target loads pins offset
  puts [format "%-14s %-36s %5d pins  mean %6.1f ps  aim %5.1f ps" $target [get_full_name [lindex $loads 0]] \
    [llength $pins] [point_arrival $point] [aim_of $point]]
}

set gate_means [lsort -real [lmap point $gate_points {point_arrival $point}]]
puts [format "gate groups: %d, means %.1f to %.1f ps" [llength $gate_means] [lindex $gate_means 0] [lindex $gate_means end]]

# The segment's own registers and register files by domain
set by_clock [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[is_register $master] || $master eq "fakeregfile_64x64"} {
    dict lappend by_clock [domain $pin] [latency $pin]
  }
}
dict for {clock values} $by_clock {
  puts [format "%-5s %5d segment clock pins  mean %6.1f ps  minimum %6.1f ps  maximum %6.1f ps" $clock \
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
