# =============================================================================
# cts.tcl : clock trees and first timing repair of ring_stop
# =============================================================================

source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl

# The fast RVT Liberty is a later release whose XOR, XNOR and half-adder arcs
# do not match the slow one's, and OpenSTA warns for each arc. Sign-off times
# one corner a session and does not meet it.
suppress_message STA 1111

# =============================================================================
# Slow and fast corners
# =============================================================================

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
}

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The platform's clock wire is an average of all layers (51 ohm/um). The tree
# is routed on M4 to M6, so it is estimated as M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The smallest delay cell is freed for hold repair. About 2,000 input ports
# have a minimum input delay of 0 at the mean clock arrival and need 20 to 40
# ps each at the fast corner. HB4xp67, which the repair picks when all delay
# cells are free, adds 150 ps at the slow corner, and on the 400 ps inputs
# that left the clock-gate enables 160 ps short.
unset_dont_use {HB1xp67_ASAP7_75t_*}

# =============================================================================
# Clock trees
# =============================================================================

repair_clock_inverters

# rclk and aclk enter on their own pins and get separate trees. Both are
# built from the same buffer, so their insertion delays match.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# =============================================================================
# Scan chain order
# =============================================================================

# The chains were stitched by location before the tree existed, so most links
# joined registers on different leaf buffers, and about 6,000 of them missed
# hold at the fast corner by up to 36 ps. Each chain keeps its registers and
# ports and is walked again leaf by leaf, with the leaves of one branch
# together. Links on one leaf meet hold without a buffer.

# The register or port that drives a load pin through buffers, and the pin of
# that walk which sits on the source's own net
proc chain_source {load} {
  while {1} {
    set net [$load getNet]
    foreach bterm [$net getBTerms] {
      return [list $bterm $load]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {[$inst findITerm SI] ne "NULL"} {
      return [list $inst $load]
    }
    set load [$inst findITerm A]
  }
}

proc first_seen {keys} {
  set rank [dict create]
  foreach key $keys {
    if {![dict exists $rank $key]} {
      dict set rank $key [dict size $rank]
    }
  }
  return $rank
}

set block [ord::get_db_block]
set next_of [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL"} {
    dict set next_of [lindex [chain_source $scan_input] 0] $inst
  }
}

set scan_mode_net [$block findNet scan_mode]
set report [open $::env(BUILD)/scan_chains_cts.txt w]
for {set index $scan_first_port} {$index < $scan_first_port + $scan_chains} {incr index} {
  set first [dict get $next_of [$block findBTerm "scan_in\[$index\]"]]
  set input_net [[$first findITerm SI] getNet]
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    set gate [$iterm getInst]
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $scan_mode_net} {
      set gate_input $iterm
    }
  }
  set last [lindex [chain_source $gate_input] 0]

  set members [list $first]
  while {[lindex $members end] ne $last} {
    lappend members [dict get $next_of [lindex $members end]]
  }

  set leaves {}
  set branches {}
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    lappend leaves $leaf
    set branch $leaf
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set branch [[[$iterm getInst] findITerm A] getNet]
      }
    }
    lappend branches $branch
  }
  set leaf_rank [first_seen $leaves]
  set branch_rank [first_seen $branches]
  set keyed {}
  foreach inst $members leaf $leaves branch $branches {
    lappend keyed [list [dict get $branch_rank $branch] [dict get $leaf_rank $leaf] $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # The last register keeps its place. The pin that joins it to the chain's
  # output gate can be a buffer that also drives functional loads, and
  # moving that buffer onto another register's output changed the logic of
  # R17's first build (two registers failed equivalence).
  set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]

  set previous $input_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set changes_before 0
  set changes_after 0
  for {set position 1} {$position < [llength $members]} {incr position} {
    set before [lindex $members [expr {$position - 1}]]
    set after [lindex $order [expr {$position - 1}]]
    incr changes_before [expr {[[[lindex $members $position] findITerm CLK] getNet] ne [[$before findITerm CLK] getNet]}]
    incr changes_after [expr {[[[lindex $order $position] findITerm CLK] getNet] ne [[$after findITerm CLK] getNet]}]
  }
  puts $report [format "%-3d %5d registers, %5d leaf changes before, %4d after  %s  %s" $index \
    [llength $order] $changes_before $changes_after \
    [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
}
close $report

estimate_parasitics -placement
detailed_placement
write_db $::env(BUILD)/cts_tree.odb

# =============================================================================
# Timing repair
# =============================================================================

# The SDC is read again so that port budgets count from the mean clock arrival
# of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Shift paths are repaired in functional mode: scan_en is left free, and the
# chain inputs keep their hold check, which functional mode waives.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]

# Each scan_out is driven by its chain's gate, which buffer_ports passed over
# because the gate's output is constant in functional mode.
set units [$block getDbUnitsPerMicron]
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin [$bterm getBBox]
  regexp {\[(\d+)\]} [get_full_name $port] -> index
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name scan_out_buffer_$index -net_name scan_out_$index \
    -location [list [expr {double([$pin xMin]) / $units}] [expr {double([$pin yMin]) / $units}]]
}

# repair_design passes over a net that case analysis holds constant, which
# left scan_mode at 391 ps of slew on the clock gates' test enables (R17's
# first build), so that net is repaired with scan_mode free.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# A hold cell on ring_reset or config_throttle sits ahead of clock-gate enables
# that have little setup slack, so setup is repaired after each hold pass.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(OUTPUT)

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set reports $::env(BUILD)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/cts_hold.rpt
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_design_area
