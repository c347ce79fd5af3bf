# =============================================================================
# finish_updraft_ring.tcl : final database, DEF, netlist and parasitics
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build $::env(BUILD)
read_db $::env(INPUT)

# A Verilog netlist shares one name space between cells and nets, so any net
# that is named like a cell takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"

# A port buffer takes the port onto a net of its own, and the net that it
# buffers keeps the port's name. Written out, the two would read as one net
# (R13: the 32 gated scan_out ports as loops with two drivers each), so such
# a net takes a suffix too.
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from ports: $renamed"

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

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# The rules hold no via resistance, so each cut layer takes the platform's
# figure from setRC.tcl, in ohms a cut, as in the route stage.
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
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  regexp {^([A-Za-z]+)} [[$inst getMaster] getName] -> family
  dict incr counts $family
}
puts "cells by family: [lsort -stride 2 -index 0 $counts]"
