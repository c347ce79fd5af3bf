# =============================================================================
# eco_flat_updraft_ring.tcl : threshold-voltage swaps that flat timing asks for
# =============================================================================

# The segment's stages time the stops through their Liberty views; the
# project's flat timing (scripts/flat_timing.tcl) reads both levels' netlists
# and parasitics. On the last ECO stage's result of run R48 the two differed:
#
#   views, last ECO stage's report at SS   setup +8.8 ps
#   flat timing, func mode at SS           setup -23.5 ps, 3 endpoints, from
#     g_stop[3].u_slot_manager.credit_resv_ready through the stop's credit
#     input into u_stop3/u_lane_east.out_flit_q[2] (and [180]; stop 0 -4.5 ps)
#   flat timing, func mode at SS           rclk mean insertion 627.8 ps,
#     2.8 ps over its window (specification, section 8)
#
# The credit path runs 604 ps inside the stop. A view carries that as a
# setup check on the stop's input pin, and the segment's 5% cell derate acts
# on delay arcs, not on check arcs, so the view leaves out most of the late
# derate of those 604 ps; that reading matches the size of the gap but was
# not measured on its own.
#
# Each swap below changes a cell's flavour only. The three flavours of a
# cell share one layout, so no wire changes and no route is needed. The
# figures are from trial swaps in flat timing (sta, both netlists, one
# corner a session) on R48's last ECO stage:
#
#   credit_resv_ready of each stop, SDFHx1 L -> SL (clock-to-output):
#     SS setup -23.5 -> -4.4 ps; FF hold 5.4 -> 4.7 ps
#   clock_rclk_delay3617583, the first delay buffer of stop 3's credit
#     branch, BUFx2 R -> L (the branch launches those registers 8 ps earlier):
#     SS setup -4.4 -> +4.0 ps; FF hold 4.7 -> 2.1 ps (credit_resv_ready into
#     credit_resv_valid's scan input, both in the segment)
#   clock_rclk_root, BUFx12 L -> SL (rclk only; aclk and pclk are taken
#     ahead of it): rclk mean 627.8 -> 622.4 ps at SS, aclk 694.1 and pclk
#     695.1 ps unchanged; SS hold 15.8 -> 17.0 ps, TT hold 12.6 -> 11.2 ps
#
# The swaps are named for R48's database. A cell that is missing or not of
# the expected master stops the stage, since a rebuilt database needs its
# own reading of flat timing.

read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

set swaps {
  {g_stop[0].u_slot_manager.credit_resv_ready$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}
  {g_stop[1].u_slot_manager.credit_resv_ready$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}
  {g_stop[2].u_slot_manager.credit_resv_ready$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}
  {g_stop[3].u_slot_manager.credit_resv_ready$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}
  {clock_rclk_delay3617583 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
  {clock_rclk_root BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL}
}

foreach swap $swaps {
  lassign $swap name expected new
  # The database keeps the netlist's escaped brackets in a cell's name.
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    puts "eco_flat: FAIL, no cell $name"
    exit 1
  }
  set master [[$inst getMaster] getName]
  if {$master ne $expected} {
    puts "eco_flat: FAIL, $name is $master, not $expected"
    exit 1
  }
  set twin [$db findMaster $new]
  if {$twin eq "NULL"} {
    puts "eco_flat: FAIL, no master $new"
    exit 1
  }
  # The tree stage marks clock buffers dont_touch; the mark is kept.
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $touch
  puts "eco_flat: $name $expected -> $new"
}
puts "eco_flat: [llength $swaps] swaps"
write_db $::env(OUTPUT)
