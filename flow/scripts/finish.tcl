# =============================================================================
# finish.tcl : final database, DEF, netlist and parasitics of ring_stop
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_db $::env(INPUT)
set build $::env(BUILD)

# =============================================================================
# Database, DEF and netlist
# =============================================================================

# These are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# =============================================================================
# Parasitics
# =============================================================================

# ASAP7 has one set of extraction rules, so one SPEF serves every corner. The
# rules hold no via resistance, so each cut layer takes the platform's figure
# from setRC.tcl, in ohms a cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# =============================================================================
# Reports
# =============================================================================

report_design_area
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regexp {^([A-Za-z]+)} $master -> family
  dict incr counts $family
}
puts "cells by family: [lsort -stride 2 -index 0 $counts]"
