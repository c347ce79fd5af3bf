# =============================================================================
# route_nets_updraft_ring.tcl : new route of the nets that a repair changed
# =============================================================================

# The nets named in the file NETS lose their wires and are routed again on
# the guides of a global route in a session of its own (GUIDES, written by
# detours_updraft_ring.tcl with STEP=guides), every other wire kept. Fails
# if the route keeps a violation.
source $::env(FLOW_DIR)/updraft_ring/settings.tcl
source $::env(FLOW_DIR)/scripts/detours.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
remove_fillers

set reports $::env(BUILD)/reports
file mkdir $reports
set drc_report $reports/[file rootname [file tail $::env(OUTPUT)]]_drc.rpt

set channel [open $::env(NETS)]
set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
foreach net [retry_nets] {
  if {[lsearch -exact $names [$net getName]] < 0} {
    lappend names [$net getName]
  }
}
puts "nets to route: [llength $names]"
if {[llength $names] > 0} {
  read_guides $::env(GUIDES)
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  set count 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set count [llength [regexp -all -inline {violation type:} [read $channel]]]
    close $channel
  }
  puts "route of the named nets: $count violations"
  if {$count > 0} {
    error "the route of the named nets ends with $count violations"
  }
  puts "detoured nets after the route: [llength [find_detours]]"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
