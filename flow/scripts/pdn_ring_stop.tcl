# =============================================================================
# pdn_ring_stop.tcl : M1 rails to M6 straps, supply pins on M6
# =============================================================================

source $::env(FLOW_DIR)/ring_stop/settings.tcl
read_db $::env(INPUT)

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Grid
# =============================================================================

# The straps stay inside the core, so the pin margin at the edges is free
# for signal pins on M4, M5 and M6.
define_pdn_grid -name stop -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid stop -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stop -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stop -layer M5 -width 0.12  -spacing 0.072 -pitch $grid_strap_pitch -offset 0.3
add_pdn_stripe -grid stop -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_strap_pitch -offset 0.513
add_pdn_connect -grid stop -layers {M1 M2}
add_pdn_connect -grid stop -layers {M2 M5}
add_pdn_connect -grid stop -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
