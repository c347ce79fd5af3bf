# =============================================================================
# extract.tcl : parasitics of a routed database
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_db $::env(INPUT)

# The extraction rules hold no via resistance, so each cut layer takes the
# platform's figure from setRC.tcl, in ohms a cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)
