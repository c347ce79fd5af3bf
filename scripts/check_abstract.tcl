# =============================================================================
# check_abstract.tcl : segment Liberty abstract against flat port timing
# =============================================================================

# Run from the project's root in sta, one corner a session. The flat figures
# come from write_timing_model on both netlists with their SPEF, so that the
# two sides define setup, hold and clock-to-output alike. That writer leaves
# out every port timed to a clock generated inside the block, so a port with
# slack in the flat design and no arc in the abstract counts as a miss.

set corner       $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set liberty      $::env(LIBERTY)
set report       $::env(REPORT)
set tolerance    [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 10.0}]
suppress_msg 1212
fconfigure stdout -buffering line

proc fail {message} {
  puts "check_abstract: FAIL, $message"
  exit 1
}

foreach name {LIBERTY TOP_NETLIST TOP_SPEF STOP_NETLIST STOP_SPEF SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name cannot be read"
  }
}

# =============================================================================
# Liberty arcs
# =============================================================================

# {port {figure {related_pin table}}}, with figures setup_rise to output_fall,
# times in ps and loads in fF. Constraints are scalars for each data edge at
# the port, and clock-to-output tables are indexed by the port's load.
proc read_arcs {path} {
  set kinds {
    setup_rising {rise_constraint setup_rise fall_constraint setup_fall}
    hold_rising  {rise_constraint hold_rise  fall_constraint hold_fall}
    rising_edge  {cell_rise output_rise      cell_fall output_fall}
  }
  set arcs [dict create]
  set groups {}
  set time_scale 0
  set load_scale 0
  set pin ""
  set table ""
  set group [dict create]

  set channel [open $path]
  if {[gets $channel line] < 0 || ![regexp {^\s*library\s*\(} $line]} {
    fail "$path does not open with a library group"
  }
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
      set time_scale [expr {$unit eq "ps" ? 1.0 : 1000.0}]
    } elseif {[regexp -nocase {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)} $line -> unit]} {
      set load_scale [expr {[string tolower $unit] eq "ff" ? 1.0 : 1000.0}]
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      lappend groups [list $pin $group]
      set group [dict create]
      set pin $name
      set table ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      lappend groups [list $pin $group]
      set group [dict create]
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      dict set group related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
      dict set group type $type
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table]} {
      if {$table ni {rise_constraint fall_constraint cell_rise cell_fall}} {
        set table ""
      }
    } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> values]} {
      dict set group $table index [split [string map {" " ""} $values] ,]
    } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]+)"\s*\)} $line -> values]} {
      dict set group $table values [split [string map {" " ""} $values] ,]
    }
  }
  lappend groups [list $pin $group]
  close $channel

  if {$time_scale == 0 || $load_scale == 0} {
    fail "$path gives no time unit of 1ps or 1ns, or no load unit of 1fF or 1pF"
  }
  foreach entry $groups {
    lassign $entry pin group
    if {$pin eq "" || ![dict exists $group type] || ![dict exists $kinds [dict get $group type]]} {
      continue
    }
    foreach {table figure} [dict get $kinds [dict get $group type]] {
      if {![dict exists $group $table values]} {
        continue
      }
      set values {}
      foreach value [dict get $group $table values] {
        if {![string is double -strict $value]} {
          fail "$path, $pin $figure reads $value"
        }
        lappend values [expr {$value * $time_scale}]
      }
      set index {}
      if {[dict exists $group $table index]} {
        foreach value [dict get $group $table index] {
          lappend index [expr {$value * $load_scale}]
        }
      }
      if {[string match output_* $figure] ? [llength $index] != [llength $values] || [llength $values] < 2
                                            : [llength $values] != 1} {
        fail "$path, $pin $figure has a table of the wrong shape"
      }
      set related [expr {[dict exists $group related] ? [dict get $group related] : ""}]
      dict set arcs $pin $figure [list $related [dict create index $index values $values]]
    }
  }
  if {[dict size $arcs] == 0} {
    fail "$path holds no setup, hold or clock-to-output arc"
  }
  return $arcs
}

set abstract [read_arcs $liberty]

# =============================================================================
# Flat design at one corner
# =============================================================================

set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_verilog $::env(STOP_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design updraft_ring]} {
  fail "updraft_ring does not link"
}
read_spef $::env(TOP_SPEF)
foreach stop [get_cells -filter "ref_name == ring_stop" *] {
  read_spef -path [get_full_name $stop] $::env(STOP_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Ports that the constraints time, with their own delays. A port held by
# case analysis reads a slack of 0 and is left out.
set timed [dict create]
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set timed [get_full_name $port] 1
    }
  }
}
foreach port [all_outputs] {
  foreach property {slack_max_rise slack_max_fall} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set timed [get_full_name $port] 1
    }
  }
}

set model [file rootname $report]_flat.lib
write_timing_model -library_name updraft_ring_flat_$corner $model
set flat [read_arcs $model]

# =============================================================================
# Comparison
# =============================================================================

# Linear in the load index, as the timer reads a one-axis table
proc at_load {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set rows {}
foreach name [lsort -dictionary -unique [concat [dict keys $abstract] [dict keys $flat] [dict keys $timed]]] {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "$name is no port of the flat design"
  }
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]

  if {![dict exists $abstract $name] && ![dict exists $flat $name]} {
    lappend rows [list $name any - - - - - "timed flat, no arc in abstract"]
    continue
  }
  foreach figure {setup_rise setup_fall hold_rise hold_fall output_rise output_fall} {
    lassign {- - - - -} related value clock flat_value difference
    if {[dict exists $abstract $name $figure]} {
      lassign [dict get $abstract $name $figure] related table
      set value [at_load $table $load]
    }
    if {[dict exists $flat $name $figure]} {
      lassign [dict get $flat $name $figure] clock table
      set flat_value [at_load $table $load]
    }
    if {$value eq "-" && $flat_value eq "-"} {
      continue
    }
    if {$value eq "-"} {
      set verdict "no arc in abstract"
    } elseif {$flat_value eq "-"} {
      set verdict "no arc in flat"
    } elseif {$related ne $clock} {
      set verdict "other clock"
    } else {
      set difference [expr {$value - $flat_value}]
      set verdict [expr {abs($difference) > $tolerance ? "over tolerance" : "match"}]
    }
    lappend rows [list $name $figure $related $clock $value $flat_value $difference $verdict]
  }
}

# =============================================================================
# Report
# =============================================================================

proc cell {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

set channel [open $report w]
puts $channel "Abstract [file tail $liberty] against flat timing, corner $corner, tolerance $tolerance ps\n"
puts $channel [format "%-34s %-12s %-8s %-13s %10s %10s %10s  %s" Port Figure Related "Flat related" Abstract Flat Difference Verdict]
set verdicts [dict create]
set worst ""
foreach row $rows {
  lassign $row name figure related clock value flat_value difference verdict
  puts $channel [format "%-34s %-12s %-8s %-13s %10s %10s %10s  %s" $name $figure $related $clock \
                   [cell $value] [cell $flat_value] [cell $difference] $verdict]
  dict incr verdicts $verdict
  if {$difference ne "-" && ($worst eq "" || abs($difference) > abs([lindex $worst 6]))} {
    set worst $row
  }
}
close $channel

if {[llength $rows] == 0} {
  fail "no port has a figure in the abstract or the flat design"
}
set failures 0
dict for {verdict count} $verdicts {
  puts [format "%-8s %-32s %6d" $corner $verdict $count]
  if {$verdict ne "match"} {
    incr failures $count
  }
}
if {$worst ne ""} {
  puts [format "%-8s worst difference %.1f ps, %s %s" $corner [lindex $worst 6] [lindex $worst 0] [lindex $worst 1]]
}
if {$failures} {
  fail "$failures of [llength $rows] port figures differ or stand on one side only at $corner, see $report"
}
puts "check_abstract: PASS $corner, [llength $rows] port figures within $tolerance ps"
