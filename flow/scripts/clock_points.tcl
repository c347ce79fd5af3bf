# =============================================================================
# clock_points.tcl : mean clock arrival of each balanced point of the segment
# =============================================================================

# Prints the mean arrival of every point that the clock-tree stage balances,
# either on the clock-tree stage's own placement estimate or on the SPEF of
# a routed database. Comparing the two gives the correction of each aim.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_db $::env(INPUT)
source $platform_dir/setRC.tcl
if {$::env(PARASITICS) eq "estimate"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# =============================================================================
# Points
# =============================================================================

proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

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

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [latency $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set channel [open $::env(REPORT) w]

# Partition clock pins, at the pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_stop"} {
    continue
  }
  foreach name {rclk aclk} {
    puts $channel [format "%s/%s 1 %.1f" [$inst getName] $name [latency [get_pins [$inst getName]/$name]]]
  }
}

# Taps, and the clock gates behind the gate taps
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_(rclk|aclk)_(registers|crossing|credit|gates|crossing_gates)[0-9]+$} $name]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set pins [registers_behind $output]
  if {[llength $pins]} {
    puts $channel [format "%s/A %d %.1f" $name [llength $pins] [mean_of $pins]]
  }
  if {![string match *gates* $name]} {
    continue
  }
  set pending [list $output]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      set master [[$gate getMaster] getName]
      if {[string match ICG* $master]} {
        set behind [registers_behind [[$gate findITerm GCLK] getNet]]
        if {[llength $behind]} {
          puts $channel [format "%s/CLK %d %.1f" [$gate getName] [llength $behind] [mean_of $behind]]
        }
      } elseif {[string match BUF* $master]} {
        lappend pending [[$gate findITerm Y] getNet]
      }
    }
  }
}

# Every pclk register
set pclk_pins {}
foreach pin [all_registers -clock_pins] {
  if {"pclk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend pclk_pins $pin
  }
}
puts $channel [format "pclk %d %.1f" [llength $pclk_pins] [mean_of $pclk_pins]]
close $channel
