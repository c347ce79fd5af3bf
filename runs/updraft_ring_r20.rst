==================================================================
updraft_ring R20: trunks under one rule, and the stops' setup loss
==================================================================

1 Run
=====

R20 is the segment built by ``make`` on the views of the signed-off stop
R18, on commit ``2ca2987`` (the clock trunks of *updraft_ring: three route
trials of the clock trunks*: aclk buffers 3.0 um east of their rclk twins,
a double-spacing rule on both trunks, and the aclk offset trimmed on a
global route), through its route stage. Its post-route stage stopped at
once on a fault of the makefile (the shift-mode hold pass's port list,
quoted whole, ran as a command; fixed in ``1a4d3f9``), and the run was not
taken further: R21 follows it with the changes that this record gives.

2 Stages
========

==================================  ==================  ==================
Stage                               Setup SS (ps)       Hold FF (ps)
==================================  ==================  ==================
Placement (ideal clocks)            -94.0
Tree stage, before repair           -164.2              -61.7 (SS)
Repair after the tree               +9.5                +7.7
Route stage, setup pass             -171.4 to -91.0     +5.9 (SS)
Route stage, hold pass                                  -26.3 to -15.2
Route stage, route pass             -129.9 to -35.9     +11.1 (SS)
Detailed route                      0 violations
==================================  ==================  ==================

Each figure is the loaded corner's worst slack of the segment with the
stop's Liberty view, before and after the pass's repair. The route stage's
setup pass ended at -91.0 ps after its new global route, against -185.9 ps
on R19.

3 Clock pins
============

The tree stage's global route put the stops' rclk pins at 406.8 to 410.0
ps and their aclk pins 76.3 to 84.6 ps later, after the aclk offset chain
had been trimmed (one swap to SL, the mean from 698.3 to 694.3 ps against
an aim of 696.2 ps). On the extracted route, at SS:

======  ============  ============  ==============  =============
Stop    rclk (ps)     aclk (ps)     R20 apart (ps)  R19 apart (ps)
======  ============  ============  ==============  =============
0       403.4         480.0         76.6            82.0
1       403.7         483.1         79.4            92.0
2       390.2         483.0         92.8            130.0
3       391.4         478.2         86.8            164.0
======  ============  ============  ==============  =============

The rclk pins lie within 13.5 ps of each other and the aclk pins within
4.9 ps; the distance varies by 16.2 ps from stop to stop, against 82 ps on
R19. ``flow/scripts/clock_trim_updraft_ring.tcl``, run on this route,
brought the four to 80.6 to 83.5 ps with four threshold-voltage swaps on
the aclk trunk (setup WNS of the segment with the stop's view -6.1 ps,
hold -2.4 ps at SS after them); it is now the ECO stage's last step.

4 Flat timing of the route
==========================

``scripts/flat_timing.tcl`` on the route (netlist written from the route
stage's database, its SPEF, R18's netlist and SPEF in each stop), functional
mode, before any repair after routing:

::

    func  slow    setup WNS    -63.0 ps  TNS   -33428.2 ps
    func  slow    hold  WNS    -11.4 ps  TNS      -41.0 ps
    func slow aclk          14951    654.3    636.3    677.1     40.8  678 to 750
    func slow pclk             17    699.9    699.4    700.4      1.0  678 to 750
    func slow rclk          29831    589.8    566.4    644.0     77.6  565 to 625
    func slow aclk to rclk  74796   -103.5  (stop 2, u_ingress entry to u_queue_east entry)
    func slow pclk to rclk    260   -129.5  (throttle[2] to stop 2's u_lane_east.out_valid)
    func slow rclk to aclk   9488     95.6  (stop 2, u_egress.first_valid to write_select[0])
    func  fast    hold  WNS    -28.2 ps  TNS    -1329.9 ps  (AXI4-Lite inputs at the top)

Both domains' skew is under 100 ps. The means sit 22 ps (rclk) and 24 ps
(aclk) under the tree stage's aims, and pclk 15 ps over its aim, so the
aclk mean misses its window and stop 2's rclk registers lie 129.5 ps before
the pclk throttle registers. The tree stage's aims are now 29 ps later for
rclk and aclk and 14 ps earlier for pclk (commit ``7ba84f0``).

5 The stops' aclk-to-rclk setup
===============================

The flat setup misses are inside the stops, on paths from aclk registers
to rclk registers, worst in stop 2 (``u_ingress.read_pointer`` to
``u_queue_west.g_entry[4].entry[20]``, -63.0 ps). The same path has +50.1
ps in the stop alone (R18's final layout, its own constraints). The flat
path loses 113 ps: the aclk pin's 92.8 ps after the rclk pin, and the 5%
derates on the two trunks from their divergence at the root, which the stop
alone does not see.

The loss is not a fault of the tree. The insertion windows (rclk 565 to 625
ps, aclk 678 to 750 ps) put the mean aclk register at least 53 ps after the
mean rclk register, and most of both lie in the stops, whose own aclk tree
is about 20 ps shorter than their rclk tree; so every stop's aclk pin must
trail its rclk pin by about 73 ps or more. Half 0 of an injected packet is
taken into the inject queue in the ring cycle that begins at the aclk edge
(``start`` requires ``aclk_phase`` 0), so the path from the ingress buffer's
aclk registers to the queue has one ring cycle, and it loses that distance
and the derates.

R18 was closed with a 90 ps hold uncertainty from rclk to aclk for the
offset, and the setup side was left to the segment's flat timing, where
those paths had met on R16 (R15's stop). On R18 alone, the aclk-to-rclk
setup endpoints under a given slack are:

===========  =========
Slack under  Endpoints
===========  =========
30 ps        5
60 ps        43
90 ps        258
120 ps       805
===========  =========

So the stop must be closed with the offset on that side too. Run R22
(*ring_stop R22: a trial of the aclk offset on the setup side*) is a stop
built with a setup uncertainty of 136 ps from aclk to rclk (rclk's own 27
ps and 109 ps for the offset at 84 ps between the pins, with the derates).
R21 is the segment on R18 with the tree and trim changes above; its flat
timing keeps these misses.
