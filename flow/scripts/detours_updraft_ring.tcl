# =============================================================================
# detours_updraft_ring.tcl : new route of nets looped around their pins
# =============================================================================

source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/detours.tcl

read_db $::env(INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set reports $::env(BUILD)/reports
file mkdir $reports

remove_fillers
reroute_detours $reports/[file rootname [file tail $::env(OUTPUT)]]_drc.rpt $::env(GUIDES)

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
