# =============================================================================
# abstract.tcl : LEF and one-corner Liberty of the placed stop
# =============================================================================

# Each view is written in a session of its own corner, because with several
# corners loaded the fast view takes the slow clock-to-output delays. Input
# drivers are left out, or every arc would carry the driver's delay.
set ::timing_model_view 1

source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)

# The scan controls are freed, so that the model also carries the shift arcs
# that the segment times in its shift mode, and scan_in keeps its hold check.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ring_stop_$corner $::env(BUILD)/ring_stop_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/ring_stop.lef
}
