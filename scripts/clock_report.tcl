# =============================================================================
# clock_report.tcl : insertion delay, skew and crossing-pair report
# =============================================================================

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source $::env(FLOW_DIR)/scripts/libraries.tcl
suppress_message STA 1062

read_db $::env(INPUT)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, as in shift mode, which would leave its registers without a clock. The
# case analysis on the ports that drive the test enables is lifted, since the
# gate's clock arc does not depend on them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  if {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      catch {unset_case_analysis [get_ports [$port getName]]}
    }
  }
}

# =============================================================================
# Limits in ps
# =============================================================================

# The defaults are the stop partition's share of the segment's targets. The
# segment's rclk and aclk means may lie as little as 53 ps apart (625 and 678
# ps), which leaves 47 ps of the 100 ps crossing limit inside the partition.
# The top adds its trunk to a partition insertion delay of 300 ps at most.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set mode             [setting MODE func]
set domain_roots     [setting CLOCK_DOMAINS {rclk rclk aclk aclk}]
set insertion_window [setting INSERTION_WINDOW {rclk {0 300} aclk {0 300}}]
set skew_limit       [setting SKEW_LIMIT 50]
set crossing_limit   [setting CROSSING_LIMIT 40]
set report_file      [setting REPORT clock_report_${mode}_$corner.txt]

# =============================================================================
# Registers by tree
# =============================================================================

set registers [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    dict set registers $inst [get_full_name $pin]
  }
}

# A domain is named by the port or pin at the root of its tree, and a register
# belongs to the first root whose tree reaches its clock pin without passing
# through another root.
set root_nets [dict create]
dict for {domain root} $domain_roots {
  set port [$block findBTerm $root]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    regexp {^(.*)/([^/]+)$} $root -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  }
  dict set root_nets $net $domain
}

set domain_of [dict create]
dict for {net domain} $root_nets {
  set pending [list $net]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers $inst]} {
        set clock_pin [dict get $registers $inst]
        if {[string match */[[$iterm getMTerm] getName] $clock_pin]} {
          dict set domain_of $clock_pin $domain
        }
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next] &&
            ![dict exists $root_nets $next]} {
          dict set seen $next 1
          lappend pending $next
        }
      }
    }
  }
}

# =============================================================================
# Insertion delay
# =============================================================================

# The insertion delay of a register is its rising clock arrival midway between
# the early and late derated values, as for the mean arrival of port budgets.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc insertion_delay {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

set latency [dict create]
set unclocked {}
dict for {pin domain} $domain_of {
  set value [insertion_delay $pin]
  if {$value eq ""} {
    lappend unclocked $pin
  } else {
    dict set latency $pin $value
  }
}

# =============================================================================
# Crossing pairs
# =============================================================================

# Every register that launches into a register of another domain through
# logic, whatever the mode's case analysis, forms a pair with it.
set pairs {}
dict for {capture domain} $domain_of {
  if {![dict exists $latency $capture]} {
    continue
  }
  set inst [[get_pins $capture] instance]
  set data_pins [get_pins -of_objects $inst -filter "direction == input"]
  foreach start [get_fanin -to $data_pins -flat -startpoints_only -trace_arcs all] {
    set launch [get_full_name $start]
    if {[dict exists $domain_of $launch] && [dict get $domain_of $launch] ne $domain &&
        [dict exists $latency $launch]} {
      lappend pairs [list $launch $capture \
        [expr {[dict get $latency $capture] - [dict get $latency $launch]}]]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set failures {}
set summary [list [format "Clock report, mode %s, corner %s (ps)" $mode $corner] ""]
lappend summary [format "%-8s %9s %9s %9s %9s %9s %13s" Domain Registers Mean Minimum Maximum Skew "Mean window"]

foreach domain [dict keys $domain_roots] {
  set values {}
  dict for {pin value} $latency {
    if {[dict get $domain_of $pin] eq $domain} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    lappend failures "$domain reaches no clocked register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set window "-"
  if {$corner eq "slow" && [dict exists $insertion_window $domain]} {
    lassign [dict get $insertion_window $domain] window_low window_high
    set window "$window_low to $window_high"
    if {$mean < $window_low || $mean > $window_high} {
      lappend failures [format "%s mean insertion %.1f ps is outside %s ps" $domain $mean $window]
    }
  }
  if {$high - $low > $skew_limit} {
    lappend failures [format "%s skew %.1f ps is over %s ps" $domain [expr {$high - $low}] $skew_limit]
  }
  lappend summary [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %13s" $domain [llength $values] \
    $mean $low $high [expr {$high - $low}] $window]
}

# Pairs by direction, the worst being the one furthest from zero
set directions [dict create]
foreach pair $pairs {
  lassign $pair launch capture skew
  dict lappend directions "[dict get $domain_of $launch] to [dict get $domain_of $capture]" $pair
}
lappend summary "" [format "%-16s %7s %9s %9s  %s" Crossing Pairs Earliest Latest "Worst pair"]
dict for {direction members} $directions {
  set skews [lmap pair $members {lindex $pair 2}]
  set worst [lindex $members 0]
  set over 0
  foreach pair $members {
    if {abs([lindex $pair 2]) > abs([lindex $worst 2])} {
      set worst $pair
    }
    if {abs([lindex $pair 2]) > $crossing_limit} {
      incr over
    }
  }
  if {$over} {
    lappend failures [format "%d pairs %s are more than %s ps apart, worst %.1f ps" $over $direction \
      $crossing_limit [lindex $worst 2]]
  }
  lappend summary [format "%-16s %7d %9.1f %9.1f  %s -> %s (%.1f)" $direction [llength $members] \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
    [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
}
if {![llength $pairs]} {
  lappend summary "No crossing pairs."
}
lappend summary "" "Limits: skew $skew_limit ps in each domain, $crossing_limit ps for every crossing pair."

foreach pin $unclocked {
  lappend failures "$pin has no rising clock arrival"
}

set out [open $report_file w]
puts $out [join $summary \n]
puts $out ""
puts $out "Every pair, launch and capture register with capture minus launch insertion (ps)"
foreach pair [lsort -real -index 2 $pairs] {
  puts $out [format "%8.1f  %s  %s" [lindex $pair 2] [lindex $pair 0] [lindex $pair 1]]
}
close $out

# =============================================================================
# Verdict
# =============================================================================

puts [join $summary \n]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock_report: [llength $failures] limits missed, mode $mode, corner $corner"
  exit 1
}
puts "clock_report: every limit met, mode $mode, corner $corner"
