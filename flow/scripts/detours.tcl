# =============================================================================
# detours.tcl : nets that a full detailed route took far around their pins
# =============================================================================

# On run R24 the post-route stage's route of every net left two nets of stop
# 2's credit loop with 387 and 404 um of wire, mostly on M2 and M3, for pins
# 66 um apart: the router had looped them through the crowded rows under the
# stop's credit pins while it cleared its violations, although the global
# route's guides for both stayed within their pins' box. Their 71 and 86 fF
# cost 1.3 ns of setup. Such nets lose their wires and are routed again on
# their own, with every other wire kept.

# Length of a net's routed wire, in database units
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
        $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) +
                           abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous [lrange $point 0 1]
    }
  }
  return $length
}

# Length of a minimum spanning tree over a net's pins, in database units
proc spanning_length {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  # Prim's algorithm on Manhattan distances
  set inside [lrepeat $count 0]
  set distance [lrepeat $count 1e18]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
        set best $i
      }
    }
    lset inside $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i]} {
        lassign [lindex $points $i] x y
        set d [expr {abs($x - $bx) + abs($y - $by)}]
        if {$d < [lindex $distance $i]} {
          lset distance $i $d
        }
      }
    }
  }
  return [expr {wide($total)}]
}

# Nets of up to 50 pins, clock nets included, whose wire is longer than 1.5
# times the spanning tree of their pins plus 30 um. A spanning tree is never
# shorter than the shortest route, and R21's final layout had one such net
# in 58,000.
proc find_detours {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set detours {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 50} {
      continue
    }
    set tree [spanning_length $net]
    set length [routed_length $net]
    if {$length > 1.5 * $tree + 30 * $units} {
      lappend detours $net
      puts [format "detour: %s, %d pins, %.1f um of wire for a spanning tree of %.1f um" [$net getName] \
        $pins [expr {double($length) / $units}] [expr {double($tree) / $units}]]
    }
  }
  return $detours
}

# Routes the detoured nets again on the global route's own guides, which the
# caller wrote before the detailed route; fails if the route keeps a
# violation. The router writes its detours back into the nets' guides, so a
# route on those repeats them (R26: 122 of 123 came back as long), and an
# incremental global route with the other nets' guides so widened took two
# of them around a stop again. On the guides from before the detailed route,
# 106 of R26's 122 ended within the limit, and the longest of them, a credit
# loop net of stop 2, fell from 388 to 100 um of wire.
proc reroute_detours {drc_report guide_file {extra {}}} {
  set detours [find_detours]
  puts "detoured nets: [llength $detours]"
  foreach net $extra {
    if {[lsearch -exact $detours $net] < 0} {
      lappend detours $net
    }
  }
  if {[llength $detours] == 0} {
    return
  }
  read_guides $guide_file
  foreach net $detours {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  set count 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set count [llength [regexp -all -inline {violation type:} [read $channel]]]
    close $channel
  }
  puts "route of the detoured nets: $count violations"
  if {$count > 0} {
    error "the route of the detoured nets ends with $count violations"
  }
  puts "detoured nets after their new route: [llength [find_detours]]"
}

# The signal nets of the instances that route_retry.sh names in RETRY_INSTS,
# one a line as the router's message gives them: a pin of each had no access
# point in an earlier session, and their nets lose their wires and are
# routed again with the others.
proc retry_nets {} {
  set nets {}
  if {![info exists ::env(RETRY_INSTS)]} {
    return $nets
  }
  set block [ord::get_db_block]
  foreach name [split $::env(RETRY_INSTS) "\n"] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "retry_nets: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
        puts "retry: [$net getName] of $name is routed again"
      }
    }
  }
  return $nets
}
