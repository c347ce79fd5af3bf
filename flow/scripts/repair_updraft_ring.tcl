# =============================================================================
# repair_updraft_ring.tcl : setup or hold repair of the segment at one corner
# =============================================================================

# Each pass loads one corner. With the slow and fast corners in one session,
# the divided clocks got the slow corner's latency up to the divider at the
# fast corner too, and hold repair chased misses of up to 121 ps that a
# session with the fast corner alone puts at 57 ps.
suppress_message STA 1111
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/libraries.tcl

read_db $::env(INPUT)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The port budgets count from the mean clock arrival of the built tree, which
# the SDC measures when it is read. Read before the parasitics, it took a
# register 60 ps later than the mean as its reference.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The smallest delay cell is freed for hold repair, which the register file
# inputs need at every corner.
unset_dont_use {HB1xp67_ASAP7_75t_*}

# scan_en is left free in the functional hold pass alone, so that the paths
# along the chains get hold repair at the functional clocks' skew.
if {$::env(PASS) eq "hold"} {
  unset_case_analysis [get_ports scan_en]
}

# With scan_mode held at 1, OpenSTA passes no clock edge through a clock
# gate whose SE it drives, and leaves the registers of the divided clocks
# untimed in shift mode. The shift passes leave it free, and scan_clk,
# the only clock of that mode, still takes the clock mux.
if {$::env(PASS) eq "shift_hold"} {
  unset_case_analysis [get_ports scan_mode]

  # scan_mode holds every reset synchronizer released in shift mode, so the
  # reset inputs take no hold delay there. With scan_mode free, the pass put
  # eight delay cells on them that broke their functional maximum delay.
  set_false_path -hold -from [get_ports rst_*]
}

proc report_slack {stage} {
  global corner
  puts [format "%s %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $stage $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

report_slack before

# =============================================================================
# Repair
# =============================================================================

# At the slow corner setup comes first, then the slow corner's own hold
# misses, then setup again without taking out the new hold buffers. The fast
# pass mends hold alone. The shift passes read the shift-mode SDC, in which
# every input counts from the mean arrival of scan_clk, so inputs that reach
# registers of the divided clocks need hold delay there. The slow pass that
# follows restores setup.
switch $::env(PASS) {
  setup {
    # scan_en is free for the electrical repair, which skips a net under case
    # analysis and left its 7,800 scan-enable pins at a slew of 169 ns.
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
  }
  hold {
    repair_timing -hold -hold_margin 8 -max_buffer_percent 50 -verbose
  }
  shift_hold {
    repair_timing -hold -hold_margin 8 -max_buffer_percent 30 -verbose
  }
}

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
check_placement -verbose
global_connect
write_db $::env(OUTPUT)

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_slack after
set reports $::env(BUILD)/reports
file mkdir $reports
set name $::env(PASS)_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/repair_${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/repair_${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_${name}_electrical.rpt
report_design_area
