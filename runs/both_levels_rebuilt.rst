=================================================
Both levels rebuilt from the committed flow
=================================================

1 Runs
======

Both levels were rebuilt by ``make`` from an empty build folder on commit
``4566a40``, at 8 threads, the stop first (R15, from 08:56 to 10:26) and the
segment on the stop's new views (R16, from 10:26). The flow of both levels
was the one that built the stop's R10 and the segment's R14. The stop ran
from make alone; the segment's run and the steps taken by hand on it are
in section 3.

2 Stop: R15
===========

A full ``signoff run`` (4 jobs) of R15 ended:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 258 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ring_stop: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The ECO stage swapped 14 cells to SLVT, as many as in R10, and the record
check passes against the figures that ``runs/signoff.csv`` held, but the
two layouts are not identical:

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
buffers (extracted shift-mode hold WNS -15.0 ps, TNS -4,811.9 ps), and
legalization moved cells by 42,039 um in all (up to 26.2 um, wire length
+8%). The incremental global route of the moved nets then ran single
threaded for 56 minutes without an end, and the run was stopped. Since the
route pass that follows routes every signal net again from new guides, the
last repair pass now leaves its changes to it (commit ``4dcef20``). With
that change the route pass's global route ended in congestion
(``GRT-0116``), in 12,959 cells of its grid, nearly all on the nets of the
``agent3_in_*`` ports: those inputs' hold cells stand in the 2.7 um port
strip along the north edge, which the pass had filled. Two trials followed
from the third pass's database:

- the same pass at no hold margin added 959 cells; the global route still
  overflowed in 809 cells of its grid, again on ``agent3_in_*``;
- the same pass at no margin with every other cell held in place could not
  place 81 of its cells (``DPL-0036``).

Without the agent inputs, the pass's hold TNS is -320.8 ps of the -4,811.9
ps (WNS still -15.0 ps, on other endpoints), and it added 87 cells and moved
cells by 306 um in all. The flow now leaves the agent inputs out of that
pass (commit ``ff986c8``), and their shift-mode hold misses stay for the
sign-off's list. The pass and the route pass ran by hand with a copy of
the script that differs from the committed one only in the name of its
switch and in one log line; the route pass routed to 0 violations in 17
minutes, and the ECO stage then ran from make.

.. figure:: images/updraft_ring_r16_routed.png

   R16's routed database ahead of the ECO stage (``post_route.odb``):
   partitions grey, register files blue, flip-flops red, logic green,
   buffers orange. Drawn by the flow's ``layout_rects.tcl`` and
   ``layout_picture.py``.

=============================  ===========  ===========  ===============================
Stage                          Setup WNS    Hold WNS     Note
=============================  ===========  ===========  ===============================
Global route, first pass (SS)  -144.2 ps    -13.7 ps     TNS -26,022 ps
Global route, last pass (SS)   -202.6 ps    -12.9 ps     after repair, TNS -4,938 ps
Extracted (SS)                 -81.3 ps     -13.0 ps     TNS -1,276 ps
Extracted, repaired (SS)       -28.5 ps     -11.4 ps     TNS -168.7 ps
Extracted, repaired (FF)                    +8.0 ps      from -21.8 ps, 747 hold cells
Shift, repaired (SS)                        +8.0 ps      from -6.0 ps, 137 hold cells
Shift, repaired (FF)                                     87 hold cells, agent inputs out
Routed again (SS, FF)          -357.4 ps    -15.4 ps     TNS -2,101 ps; 0 violations
ECO, swaps (SS)                                          210 cells to SLVT, none taken back
ECO, setup (SS, estimate)      -10.3 ps                  130 slew misses repaired first
ECO, hold (FF, estimate)                    +5.0 ps      140 hold cells
=============================  ===========  ===========  ===============================

The ECO stage's route of the changed nets then ended at 88 violations after
each of its three rounds, and the stage stopped:

.. code-block:: text

   Viol/Layer          M2     M3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      2      0      8      0
   EOL                  2      4      0      0      0      0      0
   Metal Spacing        2     13      0      0      0      0      0
   Short               24      2      4      0      2      0      1
   eolKeepOut          12     12      0      0      0      0      0
   route round 3: 88 violations
   Error: eco_fix_updraft_ring.tcl, 244 the hold ECO's route ends with 88 violations

Most of them are shorts on M2 between nets of the stage's new cells and
older nets, between x = 56 and 103 um and y = 26 and 36 um, beside the
register files of stop 0; ten involve VSS. Routing the nets in a violation
again had stopped helping, so the stage was changed to route every signal
net again on the kept global guides once when that happens (commit
``3ad0d46``), and its hold pass was run again by hand with that script
from the setup pass's database. Rounds 1 and 2 ended at 88 violations
again, and the full route of round 3 (25 minutes) at the same 88:

.. code-block:: text

   route round 1: 88 violations
   route round 2: 88 violations
   route round 3: every signal net routed again
   route round 3: 88 violations
   Error: eco_fix_updraft_ring.tcl, 261 the hold ECO's route ends with 88 violations, every net routed again

The change was taken back (commit ``1b159da``), and the cause was first
put down to where the new cells stand. Section 7 shows that the global
route's guides decide it instead, and how the stage routes now.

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
stop pin (about 420 ps). In these reports the timer gives no
reconvergence credit (0.0 ps) between the reference pin and the stop pin,
although both hang on the same root and trunk.

The stop alone, timed on R15 with its own SDC (input budget 0 to 341 ps on
these ports), has little room on the same inputs:

.. code-block:: text

   ring_west_in_*  setup +21.2 ps (u_lane_west.slot_general_in_order, SS)
                   hold  +19.2 ps SS, +7.4 ps FF (u_lane_west.slot_flit[*])
   ring_east_in_*  setup +12.6 ps (u_lane_east.slot_in_order, SS)
                   hold  +19.6 ps SS, +12.1 ps FF (u_lane_east.slot_flit[*])

Each ring input bit reaches a slot register through its input buffer alone
(about 64 ps at SS) and the in-order decision through about 437 ps of logic, so
the stop's arcs at the pin are wide, and the stop's budget of 0 to 341 ps
leaves about 35 ps between them. At the segment the derates on the 400 ps
of clock path ahead of the stop pin, and the input buffer, take more than
that. The window can only be widened inside the stop, where the short
branch to the slot register can be given hold delay without slowing the
in-order branch: the stop's ring input budget needs a minimum below 0 (R16's
-13.0 ps at SS above, and the 56 ps of hold delay that R14's final route
needed at FF, call for about -70 ps) and some more room on its
maximum. A trial of the first is in section 5.

5 Trial: the stop with a ring input minimum of -70 ps
=====================================================

A separate checkout at commit ``4566a40`` rebuilt the stop from synthesis
at 6 threads with one change to its functional SDC:

.. code-block:: text

   set_input_delay  {*}$ring  -min -70   [get_ports {ring_east_in_* ring_west_in_*}]

so that each ring input's short branch, to its slot register, gets about
70 ps more hold delay inside the stop. The tree stage's hold repair added
5,027 hold cells, against 2,249 in R15, and the routed database (before the
repair after routing) reads 55.06% utilization in the project's layout
check, against 53.54% for R15 at the same stage (R15 ends at 54.28%):

.. code-block:: text

   R15    SLVT cells 1475 of 28907, 5.1% (at most 32.0%)
          utilization 53.54% of 10161 um2 (target 54%)
   trial  SLVT cells 1462 of 31547, 4.6% (at most 32.0%)
          utilization 55.06% of 10161 um2 (target 54%)

Its repair after routing started from -84.6 ps of setup at SS on the
extracted route and reached +7.1 ps, and the route that followed had not
converged after 43 passes of the router (4,404 violations in its last
pass), so the trial was stopped there, without a final database or views.

The hold delay that the segment needs on these inputs has to be paid in
the stop, four times, and the partition is held at 54% utilization: a stop
closed this way needs a larger outline, or the room that the aclk offset
also needs (*ring_stop: the segment's aclk offset*, section 6). That is for
the next stop rebuild, together with the offset; the segment is then
rebuilt on its views. Nothing of this trial is in the project.

6 Sign-off of R16
=================

With the ECO stage of section 7, ``make`` took R16 on from its routed
database at 8 threads: the ECO stage from 17:41 to 18:43, then the final
database, GDS, LEF and the three Liberty views by 18:47. The stage's
figures, each from its own log:

==========================================  ===========  ===========  ============================
Step                                        Setup WNS    Hold WNS     Note
==========================================  ===========  ===========  ============================
Swaps (SS)                                                            210 cells to SLVT
Setup pass (SS, on the post-route SPEF)     -10.3 ps                  from -357.4 ps
Hold pass 1 (FF)                                         +5.0 ps      140 hold cells
Route of every net, first                                             16,560 to 0 violations
Extracted again (FF)                        +171.7 ps    -7.6 ps      TNS -82.5 ps
Hold pass 2 (FF)                                         +5.1 ps      72 hold cells
Route of every net, second                                            16,336 to 0 violations
==========================================  ===========  ===========  ============================

Each route of every net moved hold at FF by about 13 ps, so each round
leaves a miss of its own size behind. The stop's full sign-off output of
R15 was given to the segment's run under the folder name that its
configuration reads (``build/backend/signoff_ring_stop``, a link to R15's
run folder), since this build folder had not kept the make target's own
copy. A full ``signoff run`` (8 jobs) of R16 then ended:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 295 s
         fail slew/func/SS: 49 pins over; worst hold15209/Y 0.4583 ns (at most 0.32), hold14102/Y 0.417 ns (at most 0.32)
         fail slew/func/FF: 2 pins over; worst _53320_/B 0.3212 ns (at most 0.32), place4914/A 0.3209 ns (at most 0.32)
   OPEN  slack        33 of 39 items passed, 296 s
         fail setup/func/SS: -0.099193 ns (at least 0), g_stop[3].u_slot_manager.credit_resv_ready$_SDFFE_PP0P_/QN
              to g_stop[3].u_slot_manager.credit_inorder$_SDFF_PP0_/D; 182 of 24219 endpoints miss, by 2.836 ns in all
         fail hold/func/TT: -0.001913 ns; 3 of 24183 endpoints miss
         fail hold/func/FF: -0.020489 ns, g_stop[3].u_slot_manager.free_map[9]$_SDFF_PP1_/QN
              to g_stop[3].u_slot_manager.allocation_upper[6]$_SDFF_PP0_/SI; 51 of 24183 endpoints miss
         fail hold/shift/SS: -0.010603 ns, scan_in[34] to g_stop[1].u_reorder_table.g_entry[1].entry_source[0]$_DFF_P_/SI
         fail hold/shift/TT: -0.005391 ns; 4 of 24211 endpoints miss
         fail hold/shift/FF: -0.020489 ns; 52 of 24211 endpoints miss
   PASS  routing      6 of 6 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1564 s
   FAIL  clocks       16 of 17 items passed, 3231 s
         fail pending/*: nothing fails under the pending row updraft_ring:clocks: remove the row
   FAIL  record       20 of 25 items passed, 0 s
         fail setup_slack_ns: -0.099193, recorded as -0.080559 (within 0.0178)
   SIGNOFF FAIL updraft_ring (not signed off): 26 passed; failed: clocks, electrical, record; open: slack

The clock check's only failure is the pending row of R13c's clock-pin
slew, which nothing fails any more: the row was removed. The slew misses
are on hold cells and wire buffers that the two routes of every net left
on longer wires, after the setup pass's slew repair; they have a pending
row of their own. The worst setup path runs from stop 3's credit register
at the top level through four wire buffers of the setup pass (two of
them BUFx2 in LVT driving 10 and 20 fF at up to 133 ps of slew) to
``credit_inorder``: it was -10.3 ps in the setup pass's estimate and
-99.2 ps after the two routes. No agent input is among the 52 endpoints
that miss shift-mode hold at FF, so the agent inputs that the last
shift-mode pass of the post-route stage leaves out (section 3) meet hold
in this layout. The record check compared with R14's figures.

With the clock-pin slew row removed and the slew row added to
``signoff/pending``, a second full ``signoff run`` (8 jobs, ``--record``,
which wrote R16's figures to ``runs/signoff.csv``) ended:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 325 s
   OPEN  slack        33 of 39 items passed, 326 s
   PASS  ir           2 of 2 items passed, 723 s
   PASS  drc          3 of 3 items passed, 1668 s
   PASS  clocks       16 of 16 items passed, 3465 s
   SIGNOFF OPEN updraft_ring (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its slack and slew figures are those of the first run, and its static IR
drop is 1.82% on VDD and 1.87% on VSS (2% allowed).

Flat timing of R16 (``make updraft_ring-flat-timing``, each level's final
netlist and SPEF, every mode and corner) fails at every corner:

.. code-block:: text

   func slow rclk          29809    620.1    566.7    745.0    178.3  565 to 625
   func slow aclk          14949    672.0    637.2    706.8     69.5  678 to 750
   func slow pclk             15    666.6    666.3    666.8      0.5  678 to 750
   func slow aclk to rclk        75504    -100.4      48.2  ... (-100.4)
   func slow rclk to aclk         9520     -29.7     114.0  ... (114.0)
   flat_timing: FAIL func slow, setup slack -99.2 ps
   flat_timing: FAIL func slow, hold slack -105.9 ps
   flat_timing: FAIL func typical, hold slack -82.0 ps
   flat_timing: FAIL func fast, hold slack -73.4 ps
   flat_timing: FAIL func fast, rclk skew 127.8 ps over 100 ps

The worst hold is on stop 3's own rclk-to-aclk registers
(``u_egress.first_data`` to ``u_egress.g_entry[1].entry_data``), the
aclk offset that the stop is still closed without. rclk's mean insertion
now lies in its window (620.1 ps), but aclk's (672.0 ps) and pclk's
(666.6 ps) fall 6 and 11 ps under theirs, and rclk's skew (178.3 ps) and
two crossing pairs (-100.4 and 114.0 ps) miss.

.. figure:: images/updraft_ring_r16_final.png

   R16's final database: partitions grey, register files blue, flip-flops
   red, logic green, buffers orange. Drawn by ``make updraft_ring-image``.

7 The ECO stage's route
=======================

Section 3 put the 88 violations down to where the ECO's cells stand. Four
runs of the stage's hold pass by hand, each from R16's setup-pass database
(``eco_fix_setup.odb``) at 8 threads, show that the guides decide it. Each
run repaired hold as the stage does (140 hold cells, 537 nets to route).

==============================================================  ==========
Route after the hold pass                                       Violations
==============================================================  ==========
Changed nets, incremental global route (the stage as it was)    88
Changed nets, hold cells padded by one site on each side,
supply pins connected before the route                          89
Changed nets, new global route of every net                     88
Every signal net, new global route (as the post-route stage)    0
==============================================================  ==========

The first run gave the same 88 violations, net for net, as the stage had
in make. With padding, 52 of them stayed where they were, at cells of the
setup pass, and the rest moved with the hold cells. In every run but the
last the count stopped changing after the router's fourth pass and stayed
there for the 60 passes that followed. The last run began at 16,249
violations and ended at 0 after seven passes, in 13 minutes of detailed
route. Section 3's full route, which kept the incremental global route's
guides, had ended at 88, so the kept guides and the incremental route of
the changed nets each leave the same violations, and only a new global
route with every net routed again clears them. The cause inside the
router was not found.

The stage now routes every signal net again from a new global route when
either of its passes changed a net, and keeps the route when none did.

8 Trial: the stop in a larger outline
=====================================

A separate checkout of commit ``e8e8676`` built the stop from synthesis at
6 threads with the three changes that sections 4 and 5 and *ring_stop:
the segment's aclk offset* call for together:

- the ring inputs' minimum budget at -70 ps (``set_input_delay -min -70``,
  and ``input_ns = [-0.070, 0.341]`` for the sign-off command);
- the segment's aclk offset as a hold uncertainty of 90 ps from rclk to
  aclk;
- an outline of 150.12 x 75.06 um instead of 145.80 x 72.90 um (twice as
  wide as tall, 6.2% more core area), with every pin span scaled to it.

=============================  ==================  ==================
Stage                          Trial               R15
=============================  ==================  ==================
Tree stage, hold cells         7,930               2,249
Tree stage, design area        5,797 um2           5,457 um2
Tree stage, SS setup / hold    -15.2 / +16.0 ps    +4.4 / +9.9 ps
Tree stage, FF hold            +2.9 ps             +3.9 ps
Global route, SS setup         -42.9 ps            -0.4 ps
Route stage, router            0 after 22 passes   0 after 6 passes
Post-route, extracted SS/FF    -46.0 / -5.3 ps     (not compared)
Post-route, repaired SS/FF     +8.5 / +12.0 ps     +10.4 / +12.0 ps
=============================  ==================  ==================

The design area of 5,797 um2 is 53.7% of the larger core, so the
partition's 54% holds in this outline with the hold cells that both
budgets need, and the repair after routing met setup and hold. The route
that follows it did not close. On the post-route stage's kept guides it
stood at 10 violations at its 36th pass, as for at least four passes
before it, and the run was stopped. With a new global route ahead of it (a change to the checkout
only), it reached 6 violations at its 29th pass and 5 at its 50th, all within
x = 3 to 4 um and y = 54 to 55 um: at the west edge, among the
``ring_east_in`` pins and their hold cells. That run was stopped at its
51st pass, without a final database or sign-off run. The next stop build
needs those hold cells spread away from the pins before it can be
adopted, and the segment must then be rebuilt on its views in a wider
floorplan (633.96 x 121.50 um for the same channels). Nothing of this
trial is in the project.
