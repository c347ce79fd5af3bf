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
set unreached {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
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

# =============================================================================
# Crossing pairs
# =============================================================================

# Every launch register that reaches a capture register's data input in
# another domain forms a pair. The skew of a pair is the capture insertion
# less the launch insertion.
set pairs {}
if {$mode eq "func"} {
  foreach pin [dict keys $domain] {
    set capture_clock [dict get $domain $pin]
    regexp {^(.*)/[^/]+$} $pin -> cell
    set data [get_pins -quiet $cell/D]
    if {$data eq ""} {
      continue
    }
    foreach start [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
      set start_name [get_full_name $start]
      if {![dict exists $domain $start_name]} {
        continue
      }
      set launch_clock [dict get $domain $start_name]
      if {$launch_clock eq $capture_clock} {
        continue
      }
      lappend pairs [list [expr {[dict get $latency $pin] - [dict get $latency $start_name]}] \
                          $launch_clock $capture_clock $start_name $pin]
    }
  }
}

puts $summary "\n[format "%-16s %8s %9s %9s  %s" Crossing Pairs Earliest Latest {Worst pair}]"
set by_kind [dict create]
foreach pair $pairs {
  dict lappend by_kind "[lindex $pair 1] to [lindex $pair 2]" $pair
}
foreach kind [lsort [dict keys $by_kind]] {
  set members [lsort -real -index 0 [dict get $by_kind $kind]]
  set earliest [lindex $members 0 0]
  set latest [lindex $members end 0]
  set worst [expr {abs($earliest) > abs($latest) ? [lindex $members 0] : [lindex $members end]}]
  set line [format "%-16s %8d %9.1f %9.1f  %s -> %s (%.1f)" $kind [llength $members] $earliest $latest \
              [lindex $worst 3] [lindex $worst 4] [lindex $worst 0]]
  puts $summary $line
  puts "$mode $corner $line"
  # Only crossings between rclk and a divided clock are held to the limit.
  if {"rclk" in [lrange [lindex $members 0] 1 2] && abs([lindex $worst 0]) > $crossing_limit} {
    lappend failures [format "%s crossing skew %.1f ps over %.0f ps" $kind [lindex $worst 0] $crossing_limit]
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
