# =============================================================================
# post_route.tcl : repair of routed ring_stop on extracted parasitics
# =============================================================================

source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl

# The fast RVT Liberty is a later release whose XOR, XNOR and half-adder arcs
# do not match the slow one's, and OpenSTA warns for each arc.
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
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_*}

# The SPEF is read for each corner, because one read leaves the fast corner
# without it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Shift paths are repaired in functional mode: scan_en is left free, and the
# chain inputs keep their hold check, which functional mode waives.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
      $stage $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
report_slack extracted

# =============================================================================
# Repair
# =============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
# With no margin, R23 ended with 29 pins of one net 0.3 to 21 ps over the
# 320 ps slew limit at FF once the route that follows was extracted, as the
# segment's ECO stage found at SS (R13c); both levels now keep a margin.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose

# A hold cell that the repair puts at the root of a shared input, such as a
# ring header bit, also delays the predecode behind it, which has no setup to
# spare (-67 ps at sign-off in one run). So each register pin that misses
# hold first gets a delay cell of its own, where its own setup can pay for it,
# and the repair only mends what is left.
proc add_hold_cells {margin} {
  global units
  set added 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < 60} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
      -net [get_nets [[$iterm getNet] getName]] -buffer_name hold_cell -net_name hold_net \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr added
  }
  puts "Hold cells at register pins: $added"
}

# The margins cover the new route that follows. With 5 ps each, setup came
# out 10 ps lower and hold 7 ps lower after it, and hold in shift mode is
# another 3 ps lower, because scan_clk's mean arrival covers both trees.
add_hold_cells 12
add_hold_cells 12
repair_timing -hold -hold_margin 12 -max_buffer_percent 40 -verbose
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
detailed_placement
report_slack repaired

# =============================================================================
# Detailed route
# =============================================================================

# Every signal wire is routed again from the updated guides. With only the
# changed nets unrouted, detailed_route stopped 20 minutes in with DRT-1231 (a
# pin without access point) on the scan enable of a flip-flop.
set reports $::env(BUILD)/reports
file mkdir $reports
global_route -end_incremental -congestion_report_file $reports/congestion_post_route.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route \
  -output_drc $reports/post_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
check_antennas -report_file $reports/antenna_post_route.rpt

# =============================================================================
# Fill
# =============================================================================

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
