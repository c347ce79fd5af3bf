# =============================================================================
# pdn_updraft_ring.tcl : segment grid to M7, joined to stops and register files
# =============================================================================

source $::env(FLOW_DIR)/updraft_ring/settings.tcl
read_db $::env(INPUT)

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Segment grid
# =============================================================================

define_pdn_grid -name segment -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid segment -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid segment -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid segment -layer M5 -width 0.12  -spacing 0.072 -pitch $grid_strap_pitch -offset 0.3
# The M6 pairs are set so that one lies in the port strip above the stops
# (centres 116.80 and 117.18 um), where the strip's M5 straps end on it and
# it meets every M7 strap. At an offset of 0.513 no M6 strap reached the
# strip, whose rails were fed only from the channels between the stops, and
# VSS dropped 3.35% above the middle of a stop (run R12).
add_pdn_stripe -grid segment -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_strap_pitch -offset 2.32
add_pdn_stripe -grid segment -layer M7 -width 0.544 -spacing 0.48  -pitch $grid_join_pitch -offset 2.0
add_pdn_connect -grid segment -layers {M1 M2}
add_pdn_connect -grid segment -layers {M2 M5}
add_pdn_connect -grid segment -layers {M5 M6}
add_pdn_connect -grid segment -layers {M6 M7} -cut_pitch {0.34 0.08}

# =============================================================================
# Stops and register files
# =============================================================================

# The M7 straps cross each stop and drop onto its M6 supply pins.
# The core straps stop a halo short of each stop. Ending at its edge, the M6
# VSS strap and the ring wires that reach u_stop1's west pins on M4 broke
# spacing at 24 places.
#
# The port strip's lowest rail, a VSS rail at y = 116.10 um, lies one macro
# halo above the stops. With the full halo on their north side the grid cut
# the strip's M5 straps at the halo's edge, no via stack reached that rail,
# and it was fed only from the channels between the stops: VSS dropped 3.09%
# at a cell on it above u_stop3 (run R13c). A north halo of strip_halo leaves
# room below the rail for the via stack and 0.5 um above the stop's north
# pins for their access on M4.
set strip_halo 0.40
define_pdn_grid -name stops -macro -cells ring_stop -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $strip_halo]
add_pdn_connect -grid stops -layers {M6 M7} -cut_pitch {0.34 0.08}

# Each register file draws its 2 mW through its M4 supply pins, whose middle
# lay 2.9% below the supply with only the core's M5 straps every 5.4 um
# above them. Its own M5 straps, one every 0.96 um and one over its middle,
# join the pins to the core's M6 straps.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset 0.34
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
