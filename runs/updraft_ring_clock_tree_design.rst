================================================
updraft_ring: the segment's clock tree by design
================================================

1 Cause
=======

R16's flat timing at SS missed the clock targets: rclk skew 178.3 ps, aclk
mean 672.0 ps and pclk mean 666.6 ps under their 678 ps floor, and crossing
pairs at -100.4 and 114.0 ps. Flat timing of R16's final netlist with R15's
stop, register by register, put the spread in the segment's own sinks, not
in the stops: the twenty register files were clocked latest (705.7 to 745.0
ps), hung one or two buffers below register leaves that had been balanced
without them, and the credit registers earliest (566.7 ps). The low aclk and
pclk means came from aiming every point at its target less a shift measured
on R11's route (0 to 46 ps), which R16 did not repeat. The aclk offset was
grown at the leaf end of each stop's aclk point, so a stop's aclk pin
trailed its rclk pin by 35 ps (stop 1) to 83 ps (stop 3).

2 Design
========

The clock stage now builds the tree as follows.

- One delay chain follows the clock mux and feeds the rclk trunk and both
  divider gates, so its variation drops out of every crossing path. The aclk
  offset is a chain after the agent gate, sized against the rclk pins as
  built, and pclk's chain follows the power gate.
- Two identical BUFx12 trunks, rclk and aclk, run from the root to the
  middle of the channel under the stops and split toward each stop. Each
  stop has one branch that drives its pin alone and one that drives the
  segment's own sinks near it, so the four stops' pins lie within 1.9 ps
  (rclk) and 2.7 ps (aclk) of each other.
- Each register file has its own buffer and is balanced to the rclk aim.
- Chains are sized in BUFx2 steps and trimmed to within 2 ps of their aim by
  swapping single buffers to another threshold voltage.
- A stop's point is its pin arrival plus the middle of the stop's Liberty
  tree paths, and the aims take no per-run shift.

The picture shows the tree of the run below over the outline: stops grey,
register files blue, the rclk and aclk trunks dark red and dark blue, the
leaf nets lighter.

.. image:: images/updraft_ring_clock_tree_design.png

3 Results at the placement estimate
===================================

The design was run by hand on R16's placement with R15's views, and timed
flat (``scripts/flat_timing.tcl``: the segment's netlist on its placement
estimate, R15's netlist and SPEF for each stop), functional mode, in ps:

======  =====================  ===================  ======  ==========  ==========
Corner  rclk mean (skew)       aclk mean (skew)     pclk    rclk->aclk  aclk->rclk
======  =====================  ===================  ======  ==========  ==========
SS      618.2 (46.6)           681.2 (37.1)         686.1   94.8        -81.1
TT      457.5 (32.9)           501.5 (27.4)         490.5   68.1        -58.6
FF      366.0 (31.4)           398.8 (22.5)         375.7   53.0        -47.4
======  =====================  ===================  ======  ==========  ==========

Every target is met at the estimate, with thin margins at SS: 6.8 ps on the
rclk mean, 3.2 ps on the aclk mean and 5.2 ps on the worst pair. The flow's
clock stage on the R17 trial build (R17's views, commit ``567775e``) put
the segment's own rclk sinks at a mean of 617.4 ps, aclk 673.9 ps and pclk
686.2 ps, before the stops' registers are counted.

4 What is open
==============

- Only a routed run can confirm these figures: R16's stops moved by -5 to
  +46 ps between the estimate and the route.
- The stop's registers lay 8.7 ps (rclk) and 3.7 ps (aclk) later than its
  Liberty middle on R15; the aims rest on those figures until they are
  measured on the final stop.
- ``scripts/clock_report.tcl`` counts a stop as one register at its clock
  pin, so at the segment it fails by construction (rclk skew 250.8 ps);
  the segment's figures come from flat timing until it adds the stop's
  insertion at the pin.
