# =============================================================================
# repair_updraft_ring.tcl : setup and hold repair of the segment after the tree
# =============================================================================

source $::env(FLOW_DIR)/updraft_ring/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl

# The fast RVT Liberty is a later release whose XOR, XNOR and half-adder arcs
# differ from the slow one's, and OpenSTA warns for each of them.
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
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $::env(STOP_VIEWS)/ring_stop_$corner.lib
}

read_db $::env(INPUT)

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The smallest delay cell is freed for hold repair, which the register file
# inputs need at every corner.
unset_dont_use {HB1xp67_ASAP7_75t_*}

# scan_en is left free, so that the scan shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design

# A hold buffer ahead of a tight setup path can break it, so setup is
# repaired after each hold pass.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 50 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 50 -verbose

# =============================================================================
# Legalization
# =============================================================================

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
