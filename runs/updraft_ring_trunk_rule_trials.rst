=====================================================
updraft_ring: three route trials of the clock trunks
=====================================================

1 Question
==========

On R19 the aclk trunk routed 50 to 60 um longer than its rclk twin on two
nets, with detours on M3 to M5, and reached stop 3's aclk pin 164 ps after
its rclk pin (82 ps at the tree stage's estimate). The trunks' buffers stood
in the same columns, the aclk buffers one row under the rclk ones. The
trials below ask which placement and routing rule lets the two trunks route
alike.

2 Runs
======

Each trial loaded R19's route-stage database before its detailed route (the
placement repaired on the global route), moved the ten aclk trunk buffers
(root, centre, both repeaters, both splits and the four stop ends) 3.0 um
east, legalized, routed globally and in detail at 7 threads, extracted, and
read each stop's clock pin arrival at SS with the segment's constraints and
R18's stop view. Trial B and C gave the 20 trunk nets of both clocks a
non-default rule on M4 to M7.

=====  ==========================  ====================  ====================  ==========
Trial  Rule on the trunk nets      rclk pins, routed     aclk less rclk,       Router
                                   (ps)                  routed (ps)           violations
=====  ==========================  ====================  ====================  ==========
R19    none, one column            414.7 to 433.1        82.0 to 164.0         0
A      none                        420.3 to 456.7        53.7 to 80.2          0
B      double width and spacing    416.6 to 417.5        93.4 to 97.5          9, stalled
                                   (global route)        (global route)
C      double spacing              398.2 to 405.6        85.0 to 93.3          0
=====  ==========================  ====================  ====================  ==========

Trial B stopped converging at 9 violations, all of type "Rect Only" on M4
and M5 at trunk buffer pins (every routing layer of the kit's technology
file is rectangle-only, and a double-width wire meets a pin of single
width); it was stopped. Without a rule (A) the routes still differed: the
rclk trunk now took the detours (its east pins 455 to 457 ps, 35 ps after
its west ones). With double spacing (C) every trunk net of both clocks ran
straight on M4, 157 to 163 um each, for example:

::

    C  clock_rclk_centre_net  M2:1.0 M3:1.0 M4:154.7 M5:2.4
    C  clock_aclk_centre_net  M2:2.4 M3:2.2 M4:154.2 M5:2.1
    C  clock_rclk_east_net    M2:0.3 M3:0.8 M4:156.4 M5:2.9
    C  clock_aclk_east_net    M3:0.7 M4:157.9 M5:3.1
    R19 clock_aclk_east_net   M3:20.3 M4:70.2 M5:45.1 M6:85.5 M7:4.5

The global route of trial C put the pins 92.0 to 98.7 ps apart and the
detailed route 85.0 to 93.3 ps, so the detailed route follows the global
one to within 7 ps.

3 Adopted
=========

The tree stage (``flow/scripts/cts_updraft_ring.tcl``) now places the aclk
trunk's buffers 3.0 um east of their rclk twins (``aclk_trunk_offset`` in
the segment's settings), gives both trunks' 20 nets a double-spacing rule,
and trims the aclk offset chain by threshold-voltage swaps on the
parasitics of a global route, since the placement estimate does not see the
rule. The tree was built so in run R20.
