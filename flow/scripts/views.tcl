# =============================================================================
# views.tcl : abstract LEF and one-corner Liberty of routed ring_stop
# =============================================================================

# Each Liberty view is written in a session with only its own corner loaded,
# because with several corners the fast view takes the slow clock-to-output
# delays. The SDC then leaves out the input drivers, whose delay
# write_timing_model would add to every arc.
set ::timing_model_view 1
set ::clock_tree_built 1

source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(INPUT)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The segment derates every arc of these views by its own 5%, so they are
# written without the stop's derates. Written with them, each
# clock-to-output arc took the late delay, which the segment derated again
# and read hold at the stops' pins up to 21 ps better than flat timing.
unset_timing_derate

# The segment times the stop through these views in both of its modes. The
# scan controls are freed, so that the models also carry the shift arcs: from
# each chain's last flip-flop to scan_out, and the setup and hold of scan_in,
# whose functional-mode hold exception is taken back here.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]

write_timing_model -library_name ring_stop_$corner $::env(BUILD)/ring_stop_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/ring_stop.lef
}
