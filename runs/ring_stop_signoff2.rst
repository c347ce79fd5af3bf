======================================
ring_stop: second sign-off run
======================================

1 Run
=====

The fixes of *ring_stop: first sign-off run* were run from the clock-tree stage
on the same placed partition: hold repair of ``scan_in`` in every session, a
buffer at each ``scan_out`` port, and the new repair stage after routing
(``flow/scripts/post_route.tcl``) with margins of 5 ps. The stages took the
times in the table below, on 8 threads while other jobs shared the machine.

=====================================  ===========
Stage                                  Time
=====================================  ===========
Clock trees and repair                 1.5 min
Global route and repair                6 min
Detailed route                         35 min
Repair on extracted parasitics         4 min
Detailed route of every signal net     35 min
Final database, parasitics and GDS     1 min
Timing views, three corners            2 min
Clock report, 2 modes x 3 corners      2.5 min
Sign-off command                       14 min
=====================================  ===========

The repair stage read the routed SPEF for both corners and found the misses
that sign-off had found, then met them with its margins:

.. code-block:: text

   extracted slow  setup WNS    -4.3 ps TNS      -8.3 ps, hold WNS    -2.8 ps TNS      -2.8 ps
   extracted fast  setup WNS   185.9 ps TNS       0.0 ps, hold WNS    -4.2 ps TNS      -9.2 ps
   [INFO RSZ-0032] Inserted 29 hold buffers.
   repaired slow  setup WNS     5.5 ps TNS       0.0 ps, hold WNS     7.5 ps TNS       0.0 ps
   repaired fast  setup WNS   185.9 ps TNS       0.0 ps, hold WNS     5.0 ps TNS       0.0 ps

2 Result
========

The command ended ``SIGNOFF FAIL``, with 24 checks passed and two failed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row ring_stop:electrical:*: remove the row
   FAIL  slack        28 of 31 items passed
         fail setup/func/SS: -0.004934 ns (at least 0), ring_west_in_flit[297] to
              u_lane_west.slot_in_order$_SDFF_PP0_/D; 4 of 18514 endpoints miss
         fail hold/shift/FF: -0.001982 ns (at least 0), ring_west_in_flit[61] to
              u_lane_west.slot_flit[61]$_DFF_P_/D; 2 of 18514 endpoints miss
   OPEN  record       0 of 1 items passed

The electrical limits, the netlist structure and the bench on both netlists
now pass, and the ``electrical`` failure is only its stale pending row. The
figures of both runs are compared in the table below.

==========================================  ============  ============
Figure                                      First run     Second run
==========================================  ============  ============
Setup WNS, func, SS                         -4.1 ps       -4.9 ps
Setup WNS, func, TT                         +130.8 ps     +129.8 ps
Hold WNS, func, SS                          +3.8 ps       +4.6 ps
Hold WNS, func, FF                          -3.8 ps       +1.1 ps
Hold WNS, shift, SS                         -36.2 ps      +1.7 ps
Hold WNS, shift, FF                         -28.8 ps      -2.0 ps
Misses, summed over modes and corners       43            6
Electrical items that fail                  8             0
Cell area                                   5,440 um2     5,443 um2
Utilization                                 53.9%         53.9%
Wire length                                 304,884 um    305,227 um
Router violations, DRC markers judged       0, 0          0, 0
IR drop (limit 1%)                          0.63%         0.64%
Power                                       16.6 mW       16.6 mW
Mean clock arrival, SS, rclk and aclk       241, 233 ps   242, 233 ps
Clock skew, port skew, clock slew at TT     31, 20, 22    32, 22, 23
==========================================  ============  ============

3 Diagnosis
===========

The new route after the repair moved every path a little. The four predecode
paths from ``ring_west_in_flit[297]`` and ``ring_east_in_flit[297]`` to the
in-order bits came out 10 ps below the repair's figure, and two lane input
registers 7 ps below it at the fast corner. In shift mode the ring inputs are
timed against the mean arrival of ``scan_clk``, which covers both trees and
lies 3 ps earlier than the rclk mean, so hold there is 3 ps tighter than in
functional mode, where the flow repairs it.

4 Fix
=====

The repair stage now works to a setup margin of 15 ps and a hold margin of
12 ps. The figures after that are in *ring_stop: third sign-off run*.
