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
# Registers and capture points by tree
# =============================================================================

set registers [dict create]
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    dict set registers $inst [get_full_name $pin]
    dict set register_pins [get_full_name $pin] 1
  }
}

# Every pin with a setup or hold check captures, clock-gate enables and
# macro inputs as well as register inputs, and each is taken at the clock pin
# that its check relates to.
set checks_of [dict create]
set kind_of [dict create]
set points [dict create]
set unparsed {}
foreach pin [sta::endpoints] {
  if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set clock_pins {}
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in {setup hold}} {
      lappend clock_pins [$edge from_pin]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] == 0} {
    continue
  } elseif {[llength $clock_pins] > 1} {
    lappend unparsed [get_full_name $pin]
    continue
  }
  set clock_pin [get_full_name [lindex $clock_pins 0]]
  dict lappend checks_of $clock_pin $pin
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    dict set kind_of $clock_pin "clock gate"
  } elseif {[$master isBlock]} {
    dict set kind_of $clock_pin macro
  } elseif {[dict exists $register_pins $clock_pin]} {
    dict set kind_of $clock_pin register
  } else {
    dict set kind_of $clock_pin [$master getName]
  }
  dict set points $inst [get_property [lindex $clock_pins 0] lib_pin_name] $clock_pin
}
set failures {}
if {[llength $unparsed]} {
  lappend failures [format "%d check pins related to more than one clock pin, first %s" [llength $unparsed] \
    [lindex $unparsed 0]]
}
if {![dict size $checks_of]} {
  lappend failures "no capture pin found"
}

# A domain is named by the port or pin at the root of its tree, and a clock
# pin belongs to the first root whose tree reaches it without passing through
# another root. A tree goes on through clock gates and ends at registers and
# macros.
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
      set terminal [[$iterm getMTerm] getName]
      if {[dict exists $points $inst $terminal]} {
        set clock_pin [dict get $points $inst $terminal]
        dict set domain_of $clock_pin $domain
        if {[dict get $kind_of $clock_pin] ne "clock gate"} {
          continue
        }
      } elseif {[dict exists $registers $inst]} {
        set clock_pin [dict get $registers $inst]
        if {[string match */$terminal $clock_pin]} {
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

set unreached [lsort [lmap pin [dict keys $checks_of] {
  expr {[dict exists $domain_of $pin] ? [continue] : $pin}
}]]
if {[llength $unreached]} {
  lappend failures [format "%d capture clock pins on no tree, first %s" [llength $unreached] [lindex $unreached 0]]
}

# =============================================================================
# Insertion delay
# =============================================================================

# The insertion delay of a clock pin is its rising clock arrival midway between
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

# Every register or macro that launches into a capture point of another domain
# through logic, whatever the mode's case analysis, forms a pair with it.
set pairs {}
dict for {capture data_pins} $checks_of {
  if {![dict exists $latency $capture]} {
    continue
  }
  set domain [dict get $domain_of $capture]
  foreach start [get_fanin -to $data_pins -flat -startpoints_only -trace_arcs all] {
    set launch [get_full_name $start]
    if {[dict exists $latency $launch] && [dict get $domain_of $launch] ne $domain} {
      lappend pairs [list $launch $capture \
        [expr {[dict get $latency $capture] - [dict get $latency $launch]}] [dict get $kind_of $capture]]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set summary [list [format "Clock report, mode %s, corner %s (ps)" $mode $corner] ""]
lappend summary [format "%-8s %9s %9s %9s %9s %9s %13s" Domain Registers Mean Minimum Maximum Skew "Mean window"]

foreach domain [dict keys $domain_roots] {
  set values {}
  dict for {pin value} $latency {
    if {[dict exists $register_pins $pin] && [dict get $domain_of $pin] eq $domain} {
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

# Capture points by kind and domain, with their insertion
lappend summary "" [format "%-8s %-10s %7s %9s %9s" Domain Capture Points Minimum Maximum]
set kinds [dict create]
dict for {pin value} $latency {
  if {[dict exists $kind_of $pin]} {
    dict lappend kinds [list [dict get $domain_of $pin] [dict get $kind_of $pin]] $value
  }
}
foreach group [lsort [dict keys $kinds]] {
  set values [dict get $kinds $group]
  lappend summary [format "%-8s %-10s %7d %9.1f %9.1f" {*}$group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Pairs by direction and capture kind, the worst being the one furthest from
# zero
set directions [dict create]
foreach pair $pairs {
  lassign $pair launch capture skew kind
  dict lappend directions [list "[dict get $domain_of $launch] to [dict get $domain_of $capture]" $kind] $pair
}
lappend summary "" [format "%-16s %-10s %7s %9s %9s  %s" Crossing Capture Pairs Earliest Latest "Worst pair"]
foreach group [lsort [dict keys $directions]] {
  set members [dict get $directions $group]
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
    lappend failures [format "%d pairs %s at a %s are more than %s ps apart, worst %.1f ps" $over \
      {*}$group $crossing_limit [lindex $worst 2]]
  }
  lappend summary [format "%-16s %-10s %7d %9.1f %9.1f  %s -> %s (%.1f)" {*}$group [llength $members] \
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
puts $out "Every pair, launch and capture clock pin with capture minus launch insertion (ps)"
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
