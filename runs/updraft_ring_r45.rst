==========================================================================
updraft_ring R45: slot manager regions, tried on the placed stop's views
==========================================================================

1 Run
=====

R45 is a trial of the segment's placement on the views of the placed stop of
commit ``bff0acf`` (the stop of R44 up to its placement), in a build folder
of its own at 4 threads, to find why the credit loop of *Clean build 1* ran
long. It was built by ``make ring_stop-abstract updraft_ring-route`` on
``0242cba`` (the stop's mended injection and the segment's first margin
for a lowered CREDIT_LIMIT) and stopped in the tree stage, then placed again
on ``1e52535`` and with the change of ``0702246``; each placement was read
by ``report_checks`` and by a global route in a session of its own
(``set_global_routing_layer_adjustment`` 0.25, as the flow's stages set it).
Its layouts are not kept, and no stage after the tree was run.

2 The credit loop at placement
==============================

The worst placement path (slow corner, ideal clocks) was stop 0's credit
loop, from the credit register ``credit_resv_ready`` through the stop's
``eject_take`` pin back to ``credit_any``::

    credit_resv_ready/QN -> u_stop0/credit_resv_ready   241.7 ps  (two BUFx10, 135 ps slew)
    u_stop0 (view arc)                                  253.2 ps
    u_stop0/eject_take -> credit_any/D                  468.3 ps
    slack                                              -150.6 ps

The credit registers lay in their region under the stop's credit pins (x
80.8 um), but the logic that ``eject_take`` selects lay with the rest of the
slot manager's registers, at x 215 to 290 um, under stop 1. The mean x (um) of
each slot manager's registers, and of its stop's ``credit_any`` pin:

=====  ===================  ===============  ==========================
Stop   ``credit_any`` pin   Without region   With region (``0702246``)
=====  ===================  ===============  ==========================
0      80.5                 214.6            83.5
1      236.0                240.2            232.0
2      391.5                332.2            394.1
3      547.0                372.6            541.2
=====  ===================  ===============  ==========================

Global placement drew stops 0 and 3 toward the register file in the middle
(x 302.7 um), 130 to 175 um from their pins, which gave the loop about 420 um
of wire. *Clean build 1*'s worst paths were the same loops of stops 3 and 0,
after the route had made them longer still.

3 Regions
=========

Each slot manager's registers outside the credit region now lie in an
inclusive region under the credit region, from the core's bottom edge up to
it, 30 um wide about the stop's credit pins (``flow/scripts/place.tcl``).
The first version reached to 2 um from the third register file bank's pin
edge, and the tree stage's global route then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

with every overflow in the rows beside stop 0's and stop 2's third banks (x
92 to 93 um and 405.8 to 406.9 um), where the eject flit nets enter the
banks. Clipped 8 um short of every bank, the regions are 19.5 um wide:

=========================  ===========  =========  ==========  =========  ========
Placement                  Worst slack  TNS (ps)   HPWL (um)   GR wire    Overflow
=========================  ===========  =========  ==========  =========  ========
No region                  -150.6 ps    -7,466     355,215     506,597    0
Region, 30 um              -110.4 ps    -3,686     404,675     (stopped)  yes
Region, 8 um clear         -107.6 ps    -4,835     396,633     550,069    0
=========================  ===========  =========  ==========  =========  ========

The global routes end with no overflow after 11 extra iterations, both
without regions and with the clipped ones. With the regions the worst path
is no longer the credit loop but the limit in force of stop 3's slot manager
(``used`` to ``inorder_limit``, 15 stages at placement); the regions cost
8.6% of global-route wire. Whether the credit loop then holds through the
route is for the segment built on the routed stop (R46) to show.
