=================================================
Both levels rebuilt from the committed flow
=================================================

1 Runs
======

Both levels were rebuilt by ``make`` from an empty build folder on commit
``4566a40``, at 8 threads, the stop first (R15, from 08:56 to 10:26) and the
segment on the stop's new views (R16, from 10:26). The flow of both levels
is the one that built the stop's R10 and the segment's R14; the segment's
ECO stage ran from its make target as committed, with no step by hand.

2 Stop: R15
===========

A full ``signoff run`` (4 jobs) of R15 ended:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 258 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ring_stop: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The ECO stage swapped the same 14 cells to SLVT as in R10, and the record
check passes against R10's figures, but the two layouts are not identical:

================================  ============  ============
Figure                            R10           R15
================================  ============  ============
Setup WNS, func, SS               +2.0 ps       +0.2 ps
Hold WNS, worst (shift, FF)       +2.0 ps       +3.6 ps
Cell area                         5,516 um2     5,515 um2
================================  ============  ============

``runs/signoff.csv`` now holds R15's figures for the stop.

3 Segment: R16
==============

The segment's stages ran from make as committed up to the repair after
routing. Its last repair pass, shift-mode hold at FF, added 2,012 hold
buffers (extracted hold WNS -15.0 ps, TNS -4,811.9 ps in shift mode), and
legalization moved cells by 42,039 um in all (up to 26.2 um, wire length
+8%). The incremental global route of the moved nets then ran single
threaded for 56 minutes without an end, and the run was stopped. Since the
route pass that follows routes every signal net again from new guides, the
last repair pass now leaves its changes to it (commit ``4dcef20``); the
pass and the route pass were run again with the committed script from the
third pass's database.

=============================  ===========  ===========  ===============================
Stage                          Setup WNS    Hold WNS     Note
=============================  ===========  ===========  ===============================
Global route, first pass (SS)  -144.2 ps    -13.7 ps     TNS -26,022 ps
Global route, last pass (SS)   -202.6 ps    -12.9 ps     after repair, TNS -4,938 ps
Extracted, repaired (SS)       -28.5 ps     -11.4 ps     TNS -168.7 ps
Extracted, repaired (FF)                    +8.0 ps
Shift, repaired (SS)                        +8.0 ps
Shift, extracted (FF)                       -15.0 ps     2,012 hold buffers
=============================  ===========  ===========  ===============================


4 Ring inputs into the end stops
================================

R14 put its setup miss down to the trunk wire to the stop pins (*updraft_ring:
fourth routed segment*, section 3). The rebuild shows a cause that comes
first: at the slow corner alone, the ring input ports into the end stops
have no window between setup and hold, before any delay cell is added.

The paths below were timed in OpenROAD on R16's routed database with its own
extraction (``route.odb`` and ``route.spef``, before the repair after
routing), one corner a session, with the segment's functional SDC. The
script and its logs stay outside the project.

.. code-block:: text

   ring_west_in_flit[302] -> u_stop3/ring_west_in_flit[302]
                     reference (mean) + input   stop pin clock   stop arc   slack
     SS hold          583.6 +   0.0 + 32.5       456.3 + 10.0    162.8      -13.0 ps
     SS setup         686.8 + 311.0 + 34.4       384.9 - 27.0    212.4       +2.2 ps
     FF hold          348.6 +   0.0 + 18.7       268.2 + 10.0     90.7       -1.6 ps

At SS the sum of the two slacks is -10.8 ps, so no delay at the segment can
meet both. The sum is the period (888.8 ps) less the input budget (311
ps), the stop's setup and hold arcs at its pin (375.2 ps), the two
uncertainties (37 ps), and the spread between early and late clock arrival
that the 5% derates give on both clock paths: 103.2 ps on the port
budgets' reference (about 635 ps from the rclk port) and 71.4 ps on the
stop pin (about 420 ps). The timer gives no reconvergence credit between
the reference pin and the stop pin, although both hang on the same root and
trunk.

The stop alone, timed on R15 with its own SDC (input budget 0 to 341 ps on
these ports), has little room on the same inputs:

.. code-block:: text

   ring_west_in_*  setup +21.2 ps (u_lane_west.slot_general_in_order, SS)
                   hold  +19.2 ps SS, +7.4 ps FF (u_lane_west.slot_flit[*])
   ring_east_in_*  setup +12.6 ps (u_lane_east.slot_in_order, SS)
                   hold  +19.6 ps SS, +12.1 ps FF (u_lane_east.slot_flit[*])

Each ring input bit reaches a slot register through its input buffer alone
(65 ps at SS) and the in-order decision through about 437 ps of logic, so
the stop's arcs at the pin are wide, and the stop's budget of 0 to 341 ps
leaves about 35 ps between them. At the segment the derates on the 400 ps
of clock path ahead of the stop pin, and the input buffer, take more than
that. The window can only be widened inside the stop, where the short
branch to the slot register can be given hold delay without slowing the
in-order branch: the stop's ring input budget needs a minimum below 0 (the
segment's figures above call for about -70 ps) and some more room on its
maximum. A trial of the first is in section 6.

5 Sign-off of R16
=================

Not yet run: the segment's route pass, ECO stage and final database were
still running when this record was written.

