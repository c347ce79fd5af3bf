# =============================================================================
# crossing_report.tcl : rclk to divided clock paths by register group
# =============================================================================

set level  $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set report $::env(REPORT)
source $::env(FLOW_DIR)/scripts/libraries.tcl
suppress_message STA 1062

proc fail {message} {
  puts "crossing_report: FAIL $::level $::corner, $message"
  exit 1
}

read_db $::env(INPUT)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "the database holds [$block getName], not $level"
}
if {![file readable $::env(SPEF)]} {
  fail "SPEF $::env(SPEF) cannot be read"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# =============================================================================
# Clock pairs
# =============================================================================

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {"rclk" ni $clocks} {
  fail "rclk is not defined"
}

set pairs {}
foreach {launch capture} {rclk aclk  aclk rclk  rclk pclk  pclk rclk  aclk pclk  pclk aclk} {
  if {$launch in $clocks && $capture in $clocks} {
    lappend pairs [list $launch $capture]
  }
}
if {![llength $pairs]} {
  fail "no divided clock is defined (clocks: $clocks)"
}

# =============================================================================
# Register names
# =============================================================================

set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# Bit and generate indices fold to [*], and so does a number that ends an
# instance name before the hierarchy separator (u_stop0. and u_stop0/).
proc fold {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {([A-Za-z_])[0-9]+(?=[./])} $name {\1*} name
  return $name
}

# A register is named by its instance without the mapped cell suffix, a
# partition macro by its pin, and a scan input keeps its pin so that chain
# crossings stay apart from data.
proc register_group {pin} {
  if {[$pin is_top_level_port]} {
    return [fold [get_full_name $pin]]
  }
  set cell [get_cells -of_objects $pin]
  set pin_name [get_property $pin lib_pin_name]
  if {[get_property $cell ref_name] in $::macros} {
    return [fold "[get_full_name $cell]/$pin_name"]
  }
  set name [get_full_name $cell]
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  if {[regexp {^_[0-9]+_$} $name]} {
    set name [gate_name $cell $name]
  }
  if {$pin_name in {SI SE}} {
    append name /$pin_name
  }
  return [fold $name]
}

# Synthesis names its own clock gates by number only, so such a gate is
# named after the first register on its output.
set gate_names [dict create]
proc gate_name {cell name} {
  if {[dict exists $::gate_names $name]} {
    return [dict get $::gate_names $name]
  }
  set result $name
  set output [get_pins -quiet [get_full_name $cell]/GCLK]
  if {$output ne ""} {
    foreach load [get_fanout -from $output -flat -only_cells -trace_arcs all] {
      if {[regexp {DF|DHL|DLL} [get_property $load ref_name]]} {
        set result "[regsub {\$_[A-Za-z0-9_]+$} [get_full_name $load] {}] gate"
        break
      }
    }
  }
  dict set ::gate_names $name $result
  return $result
}

# The launch of a partition macro is its clock pin, so the data pin is taken
# from the next point of the path.
proc launch_pin {path_end} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    return $start
  }
  if {[get_property [get_cells -of_objects $start] ref_name] ni $::macros} {
    return $start
  }
  set cell [$start instance]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin instance] eq $cell} {
      set start $pin
    }
  }
  return $start
}

# =============================================================================
# Worst path of every endpoint
# =============================================================================

# The relation is read from the path's own report, as the capture edge less
# the launch edge, since a path end gives neither edge time to Tcl.
set path_limit 500000
set edge_line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)}
sta::set_report_path_format full

set groups [dict create]
set bounded 0
set total 0
foreach pair $pairs {
  lassign $pair launch capture
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      fail "$launch to $capture $check reached the limit of $path_limit endpoints"
    }
    foreach path_end $ends {

      # Asynchronous inputs carry a set_max_delay bound, not an edge relation
      if {[$path_end is_path_delay]} {
        incr bounded
        continue
      }
      incr total

      sta::redirect_string_begin
      sta::report_path_end $path_end
      set text [sta::redirect_string_end]
      set edges [regexp -all -inline -line $edge_line $text]
      if {[llength $edges] != 8} {
        fail "no launch and capture edge in the path to [get_full_name [get_property $path_end endpoint]]:\n$text"
      }
      set relation [format %.1f [expr {[lindex $edges 5] - [lindex $edges 1]}]]
      set slack [expr {[$path_end slack] * 1e12}]
      set endpoint [get_property $path_end endpoint]
      set key [list $launch $capture [register_group [launch_pin $path_end]] [register_group $endpoint]]

      dict update groups $key group {
        dict set group endpoints [get_full_name $endpoint] 1
        if {![dict exists $group $check] || $slack < [dict get $group $check]} {
          dict set group $check $slack
        }
        dict lappend group ${check}_relations $relation
      }
    }
  }
}
if {$total == 0} {
  fail "no path between rclk and a divided clock"
}

# =============================================================================
# Report
# =============================================================================

proc worst {group check} {
  return [expr {[dict exists $group $check] ? [format %.1f [dict get $group $check]] : "-"}]
}

proc relations {group check} {
  if {![dict exists $group ${check}_relations]} {
    return "-"
  }
  return [join [lsort -real -unique [dict get $group ${check}_relations]] /]
}

set table [open $report w]
puts $table [join {launch_clock capture_clock launch_group capture_group endpoints
                   setup_slack_ps hold_slack_ps setup_relation_ps hold_relation_ps} \t]
foreach key [lsort -dictionary [dict keys $groups]] {
  set group [dict get $groups $key]
  puts $table [join [list {*}$key [dict size [dict get $group endpoints]] [worst $group setup] \
                       [worst $group hold] [relations $group setup] [relations $group hold]] \t]
}
close $table

set summary [list "Crossing report, $level, corner $corner (ps)" ""]
lappend summary [format "%-12s %7s %9s %12s %12s %7s %7s" Crossing Groups Endpoints "Worst setup" "Worst hold" \
                   "Setup<0" "Hold<0"]
foreach pair $pairs {
  lassign $pair launch capture
  set count 0
  set endpoints 0
  set setup {}
  set hold {}
  set setup_failing 0
  set hold_failing 0
  dict for {key group} $groups {
    if {[lrange $key 0 1] ne $pair} {
      continue
    }
    incr count
    incr endpoints [dict size [dict get $group endpoints]]
    if {[dict exists $group setup]} {
      lappend setup [dict get $group setup]
      incr setup_failing [expr {[dict get $group setup] < 0}]
    }
    if {[dict exists $group hold]} {
      lappend hold [dict get $group hold]
      incr hold_failing [expr {[dict get $group hold] < 0}]
    }
  }
  set setup [expr {[llength $setup] ? [format %.1f [tcl::mathfunc::min {*}$setup]] : "-"}]
  set hold [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "-"}]
  lappend summary [format "%-12s %7d %9d %12s %12s %7d %7d" "$launch>$capture" $count $endpoints $setup $hold \
                     $setup_failing $hold_failing]
}

lappend summary "" "Groups with negative slack:"
set failing 0
foreach key [lsort -dictionary [dict keys $groups]] {
  set group [dict get $groups $key]
  foreach check {setup hold} {
    if {[dict exists $group $check] && [dict get $group $check] < 0} {
      lappend summary [format "  %-5s %8.1f  %s>%s  %s -> %s (%d endpoints)" $check [dict get $group $check] \
                         {*}$key [dict size [dict get $group endpoints]]]
      incr failing
    }
  }
}
if {!$failing} {
  lappend summary "  none"
}
lappend summary "" "$total path ends in [dict size $groups] groups, $bounded ends under set_max_delay left out."

set out [open [file rootname $report].txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
puts "crossing_report: PASS $level $corner, [dict size $groups] groups in $report"
