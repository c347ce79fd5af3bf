# =============================================================================
# views_updraft_ring.tcl : abstract LEF and one-corner Liberty of the segment
# =============================================================================

# Each Liberty view comes from a session with its own corner alone, because
# with several corners loaded the fast view takes the slow clock-to-output
# delays. The SDC copy that is read here has no input drivers, whose delay
# write_timing_model would add to every arc.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(INPUT)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name updraft_ring_$corner $::env(BUILD)/updraft_ring_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/updraft_ring.lef
}
