# =============================================================================
# route_updraft_ring.tcl : global route, repair and detailed route to M7
# =============================================================================

# Like the repair after the tree, each pass loads one corner: setup at the
# slow corner, hold at the fast corner, then setup again at the slow corner
# and the detailed route.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_db $::env(INPUT)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_*}

set pass $::env(PASS)
set reports $::env(BUILD)/reports
file mkdir $reports

proc report_slack {stage} {
  global corner
  puts [format "%s %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $stage $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# =============================================================================
# Global route
# =============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global_route stops on overflow, and the congestion report then shows where.
global_route -congestion_report_file $reports/congestion_$pass.rpt -verbose
estimate_parasitics -global_routing

# The SDC measures the mean clock arrival of the port budgets when it is
# read, so it follows the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$pass eq "hold"} {
  unset_case_analysis [get_ports scan_en]
}
report_slack "global route $pass"

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

switch $pass {
  setup {
    # scan_en is free for the electrical repair, which skips a net under case
    # analysis and left its 7,800 scan-enable pins at a slew of 169 ns.
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
    repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
    repair_timing -setup -setup_margin 10 -repair_tns 50 -skip_buffer_removal -verbose
  }
  hold {
    repair_timing -hold -hold_margin 8 -max_buffer_percent 50 -verbose
  }
  route {
    repair_timing -setup -setup_margin 5 -repair_tns 50 -skip_buffer_removal -verbose
  }
}

# The repaired placement is routed again from the start. An incremental
# route of the thousands of nets that legalization touches ran single
# threaded for over 45 minutes without an end.
detailed_placement
global_route -congestion_report_file $reports/congestion_${pass}_repair.rpt
estimate_parasitics -global_routing
report_slack "repaired $pass"

if {$pass ne "route"} {
  write_db $::env(OUTPUT)
  exit
}
write_db $::env(BUILD)/global_route.odb
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/global_route_setup.rpt

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $::env(BUILD)/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# The ASAP7 technology LEF has no antenna rules, so this only confirms that
# the checker finds nothing.
check_antennas -report_file $reports/antenna.rpt
write_db $::env(BUILD)/detail_route.odb

# =============================================================================
# Fill
# =============================================================================

# Each gap takes fillers of its neighbours' threshold voltage, because the
# placer keeps every implant apart.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

# =============================================================================
# Parasitics for the repair that follows
# =============================================================================

# The extraction rules hold no via resistance, so each cut layer takes the
# platform's figure from setRC.tcl, in ohms a cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/route.spef
