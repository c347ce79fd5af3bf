# =============================================================================
# route.tcl : global and detailed routing of ring_stop on M1 to M6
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_*}

set reports $::env(BUILD)/reports
file mkdir $reports

# =============================================================================
# Global route
# =============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global_route stops with an error on overflow, and the congestion report
# then shows where.
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -repair_tns 100 \
  -max_buffer_percent 40 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "global route %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
    $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
write_db $::env(BUILD)/global_route.odb

# =============================================================================
# Antennas
# =============================================================================

# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# this only confirms that the checker finds nothing.
check_antennas -report_file $reports/antenna.rpt

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $::env(BUILD)/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/antenna_routed.rpt
write_db $::env(BUILD)/detail_route.odb

# =============================================================================
# Fill
# =============================================================================

# Every row is filled around the taps. The placer keeps each threshold
# voltage's implant apart, so each gap takes fillers of its neighbours' kind.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

# =============================================================================
# Parasitics
# =============================================================================

# The extraction rules hold no via resistance, so each cut layer takes the
# platform's figure from setRC.tcl, in ohms a cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/route.spef
