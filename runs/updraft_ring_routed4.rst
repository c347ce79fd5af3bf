======================================
updraft_ring: fourth routed segment
======================================

1 Run
=====

R14 rebuilt the segment from its grid onward on the stop's R10 layout, with
the fixes that the sign-off of R13c called for (*updraft_ring: third routed
segment*):

- Grid: the stops' grid takes a north halo of 0.40 um instead of 0.54 um,
  so that the port strip's M5 straps reach its lowest rail, a VSS rail at
  y = 116.10 um. On the grid stage's database, 78 via stacks now land on
  that rail above each stop, where R13 had none.
- Register-file clocks: each register file's clock buffer is fed from the
  nearest leaf of the register tree, and beyond 20 um through a trunk buffer
  placed beside the leaf's driver. Six register files take such a buffer
  (76.3, 71.8, 29.5, 28.7, 39.8 and 40.2 um from their leaves), among them
  the two of ``u_stop0`` whose wire had put the 23 register clock pins of a
  leaf at 198 ps of slew at TT.
- ECO stage: the electrical repair works with a margin of 10% on slew and
  capacitance, and a second round of setup and hold repair runs on the
  parasitics extracted from the first round's route. A step that moved
  functional loads ahead of scan delay cells was tried and taken out again
  (section 4).

It ran from 03:58 at 8 threads on commit ``314c7d2`` to the ECO stage, and
from 07:14 on commit ``7c5d3b4`` through the ECO, final database and GDS.

2 Stages
========

The slack at each stage is listed in the table below, as the flow's own
sessions report it (setup at SS, hold at FF unless named).

=============================  ===========  ===========  ===============================
Stage                          Setup WNS    Hold WNS     Note
=============================  ===========  ===========  ===============================
Placement (SS, estimate)       -29.0 ps                  53,392 um2, 74%
Repair after the tree (SS)     -23.1 ps     -20.4 ps     from -664.9 and -80.8 ps
Global route, last pass (SS)   -80.6 ps     -6.5 ps      detailed route: 0 violations
Extracted, repaired (SS)       -46.7 ps                  TNS -354.6 ps
Extracted, repaired (FF)                    +8.0 ps      from -23.8 ps
Shift, repaired (SS, FF)                    +13.8, +8.0
Routed again (SS, FF)          -107.8 ps    -22.2 ps     TNS -9,975 ps
ECO, swaps (SS)                                          410 cells to SLVT, 2 taken back
=============================  ===========  ===========  ===============================

3 Ring inputs into the end stops
================================

After the last full route, the worst setup paths run from the segment's
ring input ports to the stops at either end (``ring_west_in_flit`` into
``u_stop3``, ``ring_east_in_flit`` into ``u_stop0``), through the delay
cells of the hold repair:

.. code-block:: text

   ring_west_in_flit[302] -> u_stop3/ring_west_in_flit[302]
     SS setup: ref 704.7 + input 311.0, 5 delay cells 152.6, pin clock 429.6,
               stop setup 206.1                           slack -86.2 ps
     FF hold:  ref 360.7 + input 0, 5 delay cells 67.8, pin clock 311.9,
               stop hold 94.8                             slack +13.0 ps

The port budgets count from the mean register arrival of the segment (the
reference above), and the stop's timing view from its rclk pin. The path
from the rclk port to each stop's pin runs through about 90 ps of trunk
wire (89.6 ps at SS, 96.9 ps at FF), so the stop's pin lies 275
ps before the reference at SS but only 49 ps before it at FF. The port's
path must then be at most 69.5 ps long at SS and at least 56 ps at FF,
and delay cells, which are 1.9 times slower at SS, cannot do both: a path
of 56 ps at FF takes about 109 ps at SS. R13c had the same paths at -41.3
ps. The remedy lies in the clock tree (trunks to the stop pins that scale
with the cells, on wider or higher wires, or buffered more often) or in a
stop closed with room for earlier ring data, and is for the next run.

4 ECO stage
===========

Two attempts were made at the ECO stage before the one recorded in
section 5.

- With the first version of the stage, the setup pass moved six
  functional loads from behind ``rebuffer24438``, a delay cell whose tree
  also led to a scan input, onto the net of
  ``g_stop[3].u_slot_manager.credit_resv_ready``. Its hold pass, at a
  margin of 15 ps, added 3,261 delay cells, legalization moved cells by up
  to 21.2 um (wire length +2%), and the incremental global route of the
  moved nets was still in maze routing 80 minutes later. It was stopped.
- The hold pass alone, by hand at a margin of 5 ps, added 161 delay cells,
  moved cells by up to 19.6 um with no change in wire length, and routed 955
  nets again to 0 violations. The extracted route then showed setup at
  -202.8 ps: the moved loads left the register's output at 40.5 fF and 526
  ps of slew (238.7 ps of delay), and the setup repair could not buffer that
  net (``RSZ-0075 makeBufferedNet failed``), which had no global route.

The step that moves loads was taken out, and the hold margin of both rounds
set to 5 ps. The stage was then run again from the post-route database.

5 ECO of R14
============

The stage as committed in ``7c5d3b4`` stopped in its second setup pass on
the first round's extracted route:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
                    'rebuffer24481/Y' and net 'net24481' ... found route to 1 pins, expected 2

The second round now repairs hold alone. Its pass was run by hand on the
first round's database with the flow's script and settings
(``build/backend_top/r14b/run_hold2.sh``, not committed), then the final
stages ran from the flow's make targets.

=============================  ===========  ===========  ===============================
Pass                           Setup WNS    Hold WNS     Note
=============================  ===========  ===========  ===============================
Setup, SS (estimate)           -31.9 ps                  from -86.2 ps; 56 buffers in 95 nets
Hold, FF (estimate)                         +5.0 ps      from -22.2 ps; 161 delay cells
Route of changed nets                                    841 nets, 0 violations
Extracted (SS, FF)             -52.2 ps     -11.8 ps
Second hold, FF (estimate)                  +5.1 ps      17 delay cells; 34 nets, 0 violations
=============================  ===========  ===========  ===============================

The final database holds 54,918 um2 of cells (76% of the core), with
12,883 delay cells and 7,789 scan flip-flops.

6 Sign-off of R14
=================

A full ``signoff run`` (8 jobs) ran on the final database at 08:04, beside
the flat timing below. Its verdicts are listed in the table below as they
stood when this record was written.

==============  ========  ================================================================
Check           Verdict   Figure or first failure
==============  ========  ================================================================
slack           open      setup -54.6 ps func SS, ``ring_west_in_flit[302]`` to
                          ``u_stop3`` (49 endpoints, -1.091 ns in all); every hold item
                          met, worst +4.9 ps (shift, FF)
electrical      pass      every slew, capacitance and fanout item; only the R13c pending
                          row failed, and it is removed
ir              pass      both supplies; only the R13c pending row failed, and it is
                          removed
rtl             pass      7 of 7 items
lvs, routing,   pass
power, macros,
gatesim,
corners,
parasitics,
placement,
grid, design,
equiv,
structure,
crossings,
bench,
coverage, size
==============  ========  ================================================================

Excerpt of the run's log:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 310 s
         fail pending/*: nothing fails under the pending row updraft_ring:electrical: remove the row
   OPEN  slack        38 of 39 items passed, 312 s
         fail setup/func/SS: -0.054567 ns (at least 0), ring_west_in_flit[302] to
              u_stop3/ring_west_in_flit[302]; 49 of 24219 endpoints miss, by 1.091 ns in all
   FAIL  ir           2 of 3 items passed, 689 s
         fail pending/*: nothing fails under the pending row updraft_ring:ir: remove the row

7 Flat timing and clock figures
===============================

Flat timing ran in each mode at SS, TT and FF (4 threads a session,
``build/backend_top/r14/run_checks.sh``, not committed):

.. code-block:: text

   func  slow    setup WNS    -79.2 ps     hold WNS  -77.9 ps
   func slow aclk          14949    684.4    636.5    728.7     92.2  678 to 750
   func slow pclk             15    692.4    691.8    692.7      0.8  678 to 750
   func slow rclk          29809    642.0    584.9    801.2    216.3  565 to 625
   func slow aclk to rclk        75504     -76.3      81.9
   func slow pclk to rclk          260     -98.5       3.7
   func slow rclk to aclk         9520     -56.9      89.3
   func  typical setup WNS   103.5 ps     hold WNS  -48.6 ps
   func  fast    setup WNS   198.0 ps     hold WNS  -39.7 ps
   func fast rclk          29809    387.5    343.2    486.8    143.6  none
   shift slow / typical / fast   hold WNS  -77.9 / -48.6 / -39.7 ps

The aclk and pclk means are in their windows now and every crossing pair
lies within 100 ps. The rclk mean is 17 ps over its window and its skew is
216.3 ps, with the latest registers inside the stops (801.2 ps). Every
hold miss is on the stop's own rclk-to-aclk registers, since the stop is
still closed without the segment's aclk offset. The setup miss runs from
the reorder table's ``release_valid`` into a clock gate of ``u_stop3``'s
egress on aclk. The layout check passes at both levels (segment: SLVT
14.2% of 57,392 cells, channels 8.57 to 8.71 um).
