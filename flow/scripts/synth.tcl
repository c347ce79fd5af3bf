# =============================================================================
# synth.tcl : yosys synthesis with inferred clock gates
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# =============================================================================
# Generic synthesis
# =============================================================================

set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# Synthesis merges registers of equal input, so that one copy of a value
# that every instance registers serves them all, wherever it is placed. The
# registers named in SYNTH_KEEP_REGISTERS (wire patterns) are kept one an
# instance: they are marked keep after flattening, ahead of the first merge.
set keep_registers [env_var_or_empty SYNTH_KEEP_REGISTERS]
if {$keep_registers eq ""} {
  synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
} else {
  synth -flatten -top $::env(DESIGN_NAME) -run :coarse {*}$synth_args
  yosys proc
  flatten
  foreach pattern $keep_registers {
    select -set kept w:$pattern %ci1:+\[Q\] t:\$*dff %i
    if {[llength [tee -q -s result.string select -list @kept]] == 0} {
      error "SYNTH_KEEP_REGISTERS: no register drives $pattern"
    }
    setattr -set keep 1 @kept
  }
  tee -o $::env(REPORTS_DIR)/synth_kept.txt select -list t:* a:keep %i
  synth -flatten -top $::env(DESIGN_NAME) -run coarse:fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete {t:$print}
renames -wire
opt -purge

# =============================================================================
# Clock gates
# =============================================================================

# Every group of flip-flops with a common enable gets one gate. The test
# enable is tied low here and tied to scan_mode by the scan stage.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# =============================================================================
# Mapping
# =============================================================================

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# =============================================================================
# Reports and netlist
# =============================================================================

# Hardened blocks are written without parameters, because OpenROAD's netlist
# reader refuses them on a black box. Each is instantiated with its defaults.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $parameter t:$module
  }
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
