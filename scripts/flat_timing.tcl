# =============================================================================
# flat_timing.tcl : flat timing and clock figures across both levels
# =============================================================================

# One mode and one corner a session, because with several corners loaded a
# generated clock's latency mixes them. Run from the project's root in sta.
# The session exits with 1 when setup or hold slack is negative or a clock
# figure misses its limit.

set mode   $::env(MODE)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set reports $::env(REPORTS)
set prefix $reports/${mode}_$corner
file mkdir $reports
suppress_msg 1212

foreach name {TOP_NETLIST TOP_SPEF STOP_NETLIST STOP_SPEF} {
  if {![file readable $::env($name)]} {
    puts "flat_timing: FAIL, $name $::env($name) cannot be read"
    exit 1
  }
}

# =============================================================================
# Libraries, netlists and parasitics
# =============================================================================

# The clock gate's CLK-to-GCLK arc is conditional on ENA or SE in the
# platform's Liberty, and the timer stops the clock there when scan_mode holds
# SE at 1, so that 34,428 registers had no clock arrival in shift mode. A
# copy of each sequential library without that condition is read instead.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
file mkdir $reports/liberty_${mode}_$corner
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                      OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
  set name asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  set channel [open $platform_dir/lib/NLDM/$name]
  set text [read $channel]
  close $channel
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    puts "flat_timing: FAIL, no clock gate condition found in $name"
    exit 1
  }
  set channel [open $reports/liberty_${mode}_$corner/$name w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $reports/liberty_${mode}_$corner/$name
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# The partition is read as its netlist, not its Liberty view, so that its own
# tree and registers are timed.
read_verilog $::env(STOP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design updraft_ring

set stops [lsort [lmap cell [get_cells -filter "ref_name == ring_stop" *] {get_full_name $cell}]]
read_spef $::env(TOP_SPEF)
foreach stop $stops {
  read_spef -path $stop $::env(STOP_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/updraft_ring/$mode.sdc
set_propagated_clock [all_clocks]

# The partition's own exception, for each copy: its egress half-0 stage loads
# only in ring cycles that end on no aclk edge (the partition's functional
# constraints give the reason and the assertion behind it).
if {$mode eq "func"} {
  foreach stop $stops {
    set_multicycle_path -hold 1 -start \
      -from [get_cells "$stop/u_egress.first_data* $stop/u_egress.first_parity* $stop/u_egress.first_valid*"] \
      -to [get_clocks aclk]
  }
}

# In shift mode scan_en is held at 1 by the mode's case analysis, and every
# scan flip-flop (SDFH) then takes SI: its Liberty function, next_state
# "(!D * !SE) + (!D * !SI) + (SE * !SI)" of the inverted state, reduces to
# !SI when SE is 1, whatever D holds. The kit's Liberty puts no SE
# condition on the D pin's setup and hold arcs, so the timer checks them all
# the same, and in the segment the functional paths from a stop's rclk
# registers into its aclk registers (the aclk pin 84 ps later) then showed
# as shift-mode hold misses (R21: -71.7 ps at SS, u_egress.first_data to
# the egress entries). Those D checks are set false in shift mode; the scan
# links (SI) and every other register stay timed.
if {$mode eq "shift"} {
  set scan_d [get_pins -hierarchical -filter "lib_pin_name == D" *]
  set scan_d [lsearch -all -inline -glob [lmap pin $scan_d {
    expr {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
  }] *]
  puts "shift mode: D pins of scan flip-flops set false: [llength $scan_d]"
  set_false_path -to $scan_d
}

# =============================================================================
# Setup and hold
# =============================================================================

set failures {}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > ${prefix}_electrical.rpt

foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  puts [format "%-5s %-7s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $corner $check $worst $total]
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps" $check $worst]
  }
}

# =============================================================================
# Clock figures
# =============================================================================

# Insertion delay at each register from the rclk port, between the early and
# late arrival of the rising edge (ps). Every domain counts the partitions'
# registers with the segment's own.
set latency [dict create]
set domain [dict create]
set register_pins [dict create]
set unreached {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  dict set register_pins [get_full_name $pin] 1
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    continue
  }

  # Behind a divider gate the generated clock names the domain.
  if {[llength $clocks] > 1} {
    set clocks [lsearch -all -inline -not -exact $clocks rclk]
  }
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]

  # A clock that the timer stops on the way leaves an infinite arrival.
  if {[catch {expr {($late + $early) / 2.0}} value] || abs($value) > 1e6} {
    lappend unreached $name
    continue
  }
  dict set latency $name $value
  dict set domain $name [lindex $clocks 0]
}
if {[llength $unreached]} {
  lappend failures [format "%d registers with no clock arrival, first %s" [llength $unreached] [lindex $unreached 0]]
}

# Every pin with a setup or hold check captures, clock-gate enables and macro
# inputs as well as register inputs, at the clock pin that its check relates
# to. Register clock pins keep their own figures above.
set checks_of [dict create]
set kind_of [dict create]
set unparsed {}
foreach pin [sta::endpoints] {
  if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set clock_pins [lsort -unique [lmap edge [get_timing_edges -to $pin] {
    expr {[$edge role] in {setup hold} ? [get_full_name [$edge from_pin]] : [continue]}
  }]]
  if {[llength $clock_pins] == 0} {
    continue
  } elseif {[llength $clock_pins] > 1} {
    lappend unparsed [get_full_name $pin]
    continue
  }
  set clock_pin [lindex $clock_pins 0]
  dict lappend checks_of $clock_pin $pin
  if {![dict exists $kind_of $clock_pin]} {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      dict set kind_of $clock_pin "clock gate"
    } elseif {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
      dict set kind_of $clock_pin macro
    } elseif {[dict exists $register_pins $clock_pin]} {
      dict set kind_of $clock_pin register
    } else {
      dict set kind_of $clock_pin $ref
    }
  }
}
if {[llength $unparsed]} {
  lappend failures [format "%d check pins related to more than one clock pin, first %s" [llength $unparsed] [lindex $unparsed 0]]
}
if {![dict size $checks_of]} {
  lappend failures "no capture pin found"
}

# A capture point other than a register takes its domain and insertion from
# its clock pin alike.
set point_latency $latency
set point_domain $domain
set unclocked {}
foreach pin [dict keys $checks_of] {
  if {[dict exists $domain $pin]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
  if {[llength $clocks] > 1} {
    set clocks [lsearch -all -inline -not -exact $clocks rclk]
  }
  set late [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  if {[llength $clocks] == 0 || [catch {expr {($late + $early) / 2.0}} value] || abs($value) > 1e6} {
    lappend unclocked $pin
    continue
  }
  dict set point_latency $pin $value
  dict set point_domain $pin [lindex $clocks 0]
}
if {[llength $unclocked]} {
  lappend failures [format "%d capture points with no clock arrival, first %s" [llength $unclocked] [lindex $unclocked 0]]
}

# Slow-corner targets of the mean (ps) and the skew limits at every corner
set aims {rclk {595 0.05} aclk {714 0.05} pclk {714 0.05}}
set skew_limit 100.0
set crossing_limit 100.0

set summary [open ${prefix}_clocks.txt w]
puts $summary "Clock figures, mode $mode, corner $corner (ps)\n"
puts $summary [format "%-9s %9s %8s %8s %8s %8s  %s" Domain Registers Mean Minimum Maximum Skew Window]
set by_clock [dict create]
dict for {pin clock} $domain {
  dict lappend by_clock $clock [dict get $latency $pin]
}
foreach clock [lsort [dict keys $by_clock]] {
  set values [dict get $by_clock $clock]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set skew [expr {$maximum - $minimum}]
  set window "none"
  if {$mode eq "func" && [dict exists $aims $clock]} {
    lassign [dict get $aims $clock] target tolerance
    set low [expr {$target * (1 - $tolerance)}]
    set high [expr {$target * (1 + $tolerance)}]
    if {$corner eq "slow"} {
      set window [format "%.0f to %.0f" $low $high]
      if {$mean < $low || $mean > $high} {
        lappend failures [format "%s mean insertion %.1f ps outside %s ps" $clock $mean $window]
      }
    }
  }
  # Skew within each domain in both modes: in shift mode the scan clock is
  # one domain over every register.
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }
  set line [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f  %s" $clock [llength $values] $mean $minimum $maximum $skew $window]
  puts $summary $line
  puts "$mode $corner $line"
}

# Capture points by domain and kind
puts $summary "\n[format "%-9s %-10s %9s %8s %8s" Domain Capture Points Minimum Maximum]"
set by_point [dict create]
dict for {pin value} $point_latency {
  if {[dict exists $kind_of $pin]} {
    dict lappend by_point [list [dict get $point_domain $pin] [dict get $kind_of $pin]] $value
  }
}
foreach group [lsort [dict keys $by_point]] {
  set values [dict get $by_point $group]
  set line [format "%-9s %-10s %9d %8.1f %8.1f" {*}$group [llength $values] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $summary $line
  puts "$mode $corner $line"
}

# =============================================================================
# Crossing pairs
# =============================================================================

# Every launch register or macro that reaches a check pin of a capture point in
# another domain forms a pair. The skew of a pair is the capture insertion
# less the launch insertion.
set pairs {}
if {$mode eq "func"} {
  dict for {capture data_pins} $checks_of {
    if {![dict exists $point_domain $capture]} {
      continue
    }
    set capture_clock [dict get $point_domain $capture]
    foreach start [get_fanin -to $data_pins -startpoints_only -flat -trace_arcs enabled] {
      set start_name [get_full_name $start]
      if {![dict exists $point_domain $start_name]} {
        continue
      }
      set launch_clock [dict get $point_domain $start_name]
      if {$launch_clock eq $capture_clock} {
        continue
      }
      lappend pairs [list [expr {[dict get $point_latency $capture] - [dict get $point_latency $start_name]}] \
                          $launch_clock $capture_clock $start_name $capture [dict get $kind_of $capture]]
    }
  }
}

puts $summary "\n[format "%-16s %-10s %8s %9s %9s  %s" Crossing Capture Pairs Earliest Latest {Worst pair}]"
set by_group [dict create]
foreach pair $pairs {
  dict lappend by_group [list "[lindex $pair 1] to [lindex $pair 2]" [lindex $pair 5]] $pair
}
foreach group [lsort [dict keys $by_group]] {
  set members [lsort -real -index 0 [dict get $by_group $group]]
  set earliest [lindex $members 0 0]
  set latest [lindex $members end 0]
  set worst [expr {abs($earliest) > abs($latest) ? [lindex $members 0] : [lindex $members end]}]
  set line [format "%-16s %-10s %8d %9.1f %9.1f  %s -> %s (%.1f)" {*}$group [llength $members] $earliest $latest \
              [lindex $worst 3] [lindex $worst 4] [lindex $worst 0]]
  puts $summary $line
  puts "$mode $corner $line"
  # Only crossings between rclk and a divided clock are held to the limit.
  if {"rclk" in [lrange [lindex $members 0] 1 2] && abs([lindex $worst 0]) > $crossing_limit} {
    lappend failures [format "%s crossing skew at a %s %.1f ps over %.0f ps" {*}$group [lindex $worst 0] $crossing_limit]
  }
}

puts $summary "\nEvery pair: capture less launch insertion, launch and capture clock pins (ps)"
foreach pair [lsort -real -index 0 $pairs] {
  puts $summary [format "%8.1f  %s  %s" [lindex $pair 0] [lindex $pair 3] [lindex $pair 4]]
}
close $summary

# =============================================================================
# Verdict
# =============================================================================

if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_timing: FAIL $mode $corner, $failure"
  }
  exit 1
}
puts "flat_timing: PASS $mode $corner"
