# =============================================================================
# libraries.tcl : Liberty of cells and macros at one corner
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl

# The slow corner unless a stage names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                      OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}

foreach lib [split [string trim $::env(MACRO_LIBS)]] {
  read_liberty $lib
}
