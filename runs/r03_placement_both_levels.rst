================================================
R03 Placement of both levels and the RTL changes
================================================

Both levels were placed at the slow corner with scan flip-flops, clock
gates, 5% OCV, the specification's uncertainties and ideal clocks. The stop
met its register paths within the goal of -44 ps, but two kinds of path
missed, and the segment missed on one loop. The results are given in the
table below.

===============  ============  ===========  ===========  ===========
Level            Utilization   rclk WNS     All WNS      pclk WNS
===============  ============  ===========  ===========  ===========
ring_stop        47.8%         -21.5 ps     -288.4 ps    none
updraft_ring     73.6%         -103.5 ps    -103.5 ps    -7.2 ps
===============  ============  ===========  ===========  ===========

The paths and the changes that followed are these.

- ``ring_reset`` to ``ring_east_out_valid`` (-288.4 ps). The link valid was
  gated by the reset, a feed-through that no pair of port budgets can meet.
  The valid is now cleared at the first edge of the ring reset.
- ``credit_resv_ready`` through the stop to ``eject_take`` and on to the
  free slot map (-103.5 ps). Synthesis folded ``eject_take`` into the
  lowest-free-slot search. The next allocation is now found for both
  outcomes from registers, so that ``eject_take`` only selects.
- Slot counts to the occupancy register on pclk (-7.2 ps). The eight-input
  sum is now registered on rclk first.
- 42 unconstrained endpoints at the top, where the stops' constant zero
  field reached the SRAM data pins and the top's ring ports. The top now
  ties that field itself.

The early sign-off run passed on the stop. The placed pictures were not fit
for use, and the figures after these changes come from the next runs.
