# =============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# =============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_mode [$block findNet scan_mode]

# =============================================================================
# Flip-flops by clock domain
# =============================================================================

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [lindex $clocks 0] $inst
}

# One chain per domain first, then each further chain to the domain with the
# longest chains.
set chain_count [dict create]
dict for {domain flops} $domains {
  dict set chain_count $domain 1
}
for {set spare [expr {$scan_chains - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chain_count $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# =============================================================================
# Chain order
# =============================================================================

proc inst_x {inst} { return [lindex [$inst getLocation] 0] }
proc inst_y {inst} { return [lindex [$inst getLocation] 1] }

# Each domain is cut into vertical strips, one a chain, and each strip is
# walked in bands of eight rows, alternately east and west.
set band [expr {8 * 0.27 * $units}]
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $domains $domain]]
  set strips [dict get $chain_count $domain]
  set size [expr {int(ceil(double([llength $flops]) / $strips))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set rows [dict create]
    foreach inst $members {
      dict lappend rows [expr {int([inst_y $inst] / $band)}] $inst
    }
    set order {}
    set westward 0
    foreach row [lsort -integer [dict keys $rows]] {
      set walk [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $rows $row]]
      if {$westward} {
        set walk [lreverse $walk]
      }
      lappend order {*}$walk
      set westward [expr {!$westward}]
    }
    lappend chains [list $domain $order]
  }
}

# =============================================================================
# Stitching
# =============================================================================

set report [open $::env(BUILD)/scan_chains.txt w]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set index $scan_first_port
foreach chain $chains {
  lassign $chain domain order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # scan_out is held at 0 outside shift by a gate on scan_mode. The port's
  # old driver, a tie or a buffer from it, is removed.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  $port connect $net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $net
  set pin [$port getBBox]
  set core [$block getCoreArea]
  $gate setLocation [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}] \
                    [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
  $gate setPlacementStatus PLACED
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set next "NULL"
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }

  puts $report [format "%-3d %-8s %5d  %s  %s" $index $domain [llength $order] \
    [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
  incr index
}
close $report
puts "Stitched [llength $chains] scan chains"
