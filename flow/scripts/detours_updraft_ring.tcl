# =============================================================================
# detours_updraft_ring.tcl : new route of nets looped around their pins
# =============================================================================

# Two sessions. The first routes the database globally from scratch, every
# wire dropped, and writes the guides. The second routes again, on those
# guides, only the nets that the last detailed route looped far around their
# pins. The guides that the post-route stage wrote before its own detailed
# route already held such loops (the credit-loop net of stop 2 around the
# whole stop, R26), and a global route in a session of its own, without the
# stage's timing libraries, gave that net a direct guide.
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/detours.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
remove_fillers

# =============================================================================
# Guides
# =============================================================================

if {$::env(STEP) eq "guides"} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  write_guides $::env(GUIDES)
  exit
}

# =============================================================================
# Route
# =============================================================================

set reports $::env(BUILD)/reports
file mkdir $reports
reroute_detours $reports/[file rootname [file tail $::env(OUTPUT)]]_detours_drc.rpt $::env(GUIDES) [retry_nets]

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
