======================================
updraft_ring: third routed segment
======================================

1 Run
=====

R13 rebuilt the segment from synthesis on the stop's R10 layout, with the
fixes that the sign-off run of R12 called for (*updraft_ring: second routed
segment*):

- RTL (specification section 15): bit 0 of the slot manager's allocation is
  bit 0 of its free map, not a second register with the same next state,
  which synthesis had merged and the RTL check could not pair; the stops'
  ``scan_out`` bits leave the segment through a gate on ``scan_mode``.
- The stop's timing views are written with the scan controls free and with
  the hold check of ``scan_in``, so that they carry the shift arcs: from each
  chain's last flip-flop to ``scan_out``, and the setup and hold of
  ``scan_in``. The views of R12 were written in functional mode and had no
  arc to ``scan_out``.
- The asynchronous inputs (resets and ``scan_in``) take their zero input
  delay at the clock's source rather than at the mean register arrival, so
  that their bound of one ring cycle is the port's own path.
- The electrical repair runs with scan_en free; the shift passes waive hold
  from the reset inputs.
- The grid's M6 pairs are set so that one runs through the port strip above
  the stops.
- A hold ECO stage after the threshold-voltage swaps: delay cells at the
  fast corner on the extracted route, and a route of only their nets, with
  a retry for pins that the router finds without access point and for
  violations against wires that it kept.

It ran from 21:24 at 8 threads on commit ``6af47a3`` to the post-route
stage, and from 23:23 on commit ``fe3af62`` through the ECO, final
database, GDS and views.

2 Stages
========

The slack at each stage is listed in the table below, at the corner of
each pass (setup at SS, hold at FF unless named), as the flow's own
sessions report it.

=============================  ===========  ===========  ===============================
Stage                          Setup WNS    Hold WNS     Note
=============================  ===========  ===========  ===============================
Placement (SS, estimate)       -29.0 ps                  53,392 um2, 74%
Tree, estimate (SS)            -664.9 ps    -67.2 ps     before repair
Repair after the tree (SS)     -27.3 ps     +7.4 (FF)
Shift hold passes (SS, FF)                  +6.5, +7.2
Global route, last pass (SS)   -133.2 ps    -3.3 ps      detailed route: 0 violations
Extracted, repaired (SS)       -21.6 ps     -0.7 ps      from -109.9 ps
Extracted, repaired (FF)                    +8.0 ps      from -50.1 ps
Shift, repaired (SS, FF)                    +10.4, +8.0  from -35.2 and +1.0 ps
Routed again                                0 router violations
ECO, swaps (SS)                                          236 cells to SLVT, none taken back
ECO, hold (FF)                              +10.0 ps     from -22.8 ps; 517 cells added
=============================  ===========  ===========  ===============================

3 Sign-off of R13
=================

The sign-off command ran on the R13 layout in two parts side by side. The
part with the layout checks was stopped during DRC, to free the machine
for the ECO below; the timing audit (sdc, clocks, constrained, exceptions)
was stopped too, since the ECO layouts had audits of their own.

==============  ========  ================================================================
Check           Verdict   Figure or first failure
==============  ========  ================================================================
slack           fail      setup -78.5 ps func SS, ``read_done`` of the reorder table to the
                          slot manager's ``credit_inorder`` (59 endpoints); every hold,
                          recovery and removal item passes (38 of 39 items)
electrical      fail      576 pins over the slew limit, worst 7.4 ns at the clock gates' SE
                          pins on the scan_mode net, which the repair skipped under case
                          analysis; one pin 27.5 fF over 23.0 fF
structure       fail      32 loops and 32 nets with two drivers, all through ``scan_out``
equiv, rtl      fail      the same loops; every register, clock, reset and macro input of
                          the RTL check proved (the slot manager's registers now pair)
crossings       fail      the static entry for the stops' scan_out matched nothing
ir              fail      VSS 3.09% (from 3.35%) at a delay cell on the strip's lowest rail
parasitics,     pass
corners, lvs,
routing, grid,
power, gatesim,
mutants, ...
==============  ========  ================================================================

The loops were a naming fault: a port buffer takes the port onto a net of
its own, and the gate's net that it buffers kept the port's name, so the
written netlist read both as one net. The final stage now renames such a
net. The crossing entry is gone, since the top's gate holds the stops'
scan outputs at 0 in functional mode.

4 ECO on the routed database: R13b and R13c
===========================================

The ECO stage gained two passes after the swaps, in
``flow/scripts/eco_fix_updraft_ring.tcl``: at SS, the electrical repair with
the scan controls free and a setup repair; at FF, a hold repair; then the
route of only the nets that either pass changed, with retries for pins
that the router finds without access (DRT-1231) and for violations against
kept wires. They ran by hand in folders of their own (the scripts
``build/backend_top/r13b/run_eco.sh`` and ``run_gds.sh``, not committed)
on R13's ``eco_check.odb``, while the sign-off of R13 read the flow's
folder. The configuration's ``top_build`` variable points a run at them.

R13b, with a hold margin of 10 ps and the hold delay cells free in the
setup pass, took setup to -384.3 ps: the electrical repair used an
``HB1xp67`` delay cell as a wire buffer on a 36 fF net. R13c bars the delay
cells from the setup pass and repairs hold to 15 ps; it added 64 buffers in
95 nets at SS and 3,157 hold cells at FF, and routed 6,538 nets again to 0
violations. Its layout holds 55,133 um2 of cells (77% of the core).

==============  ========================  ========================  ========================
Check           R13                       R13b                      R13c
==============  ========================  ========================  ========================
setup (SS)      -78.5 ps, 59 endpoints    -384.3 ps, 96 endpoints   -45.3 ps, 27 endpoints
hold (FF)       met                       -3.8 ps, 5 endpoints      -2.6 ps, 2 endpoints
electrical      576 pins, worst 7.4 ns    16 pins, 3 capacitance    4 pins, worst 327.3 ps
==============  ========================  ========================  ========================

Excerpt of R13c's slack and electrical checks:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _38579_/Y 0.3273 ns (at most 0.32)
   OPEN  slack        36 of 39 items passed
         fail setup/func/SS: -0.045302 ns, g_stop[0].u_reorder_table.read_done
              to g_stop[0].u_slot_manager.credit_inorder; 27 of 24219 endpoints miss
         fail hold/func/FF: -0.002639 ns, u_stop0/eject_flit[95] to
              g_stop[0].u_eject_buffer.g_bank[1].u_sram.u_macro/wdata_in[31]; 2 endpoints
   PASS  corners, parasitics

The remaining setup misses start at the reorder table's ``read_done``,
which synthesis also uses for the slot manager's ``freed`` (the two have
the same next state), and whose output carries four delay cells from the
shift-mode hold passes before it fans out to the credit logic.

5 Sign-off of R13b and R13c
===========================

The checks ran in three parts on each ECO layout: slack, electrical,
corners and parasitics; the layout and function checks; and the timing
audit (sdc, clocks, constrained, exceptions). The machine ran both
layouts' runs and the stop's at once, so the times are long.

R13b's layout and function checks: lock, size, structure, design,
coverage, bench, placement, crossings, equiv, grid, macros, gatesim,
routing, power, mutants, lvs, drc and goals pass. The RTL check proved
every item (ports, outputs, registers, clocks, resets, macros, loops) and
failed only on the pending row of R12, which is now removed. ``ir`` fails
(VSS 3.09%, 21.6 mV at ``hold22384``, 524.56 um, 116.1 um), and ``levels``
failed because the stop's report was older than the segment's RTL change;
the stop was signed off again on the current RTL (section 7).

R13b's timing audit: sdc and exceptions pass; constrained proves every
item (the stops' 32 scan_out ports are constrained now) and failed only on
its pending row of R12, which is now removed; clocks fails on the
clock-pin slew at TT, 198.3 ps against 60 ps on 33 of 7,797 register clock
pins, worst at ``g_stop[0].u_reorder_table.tag_valid[40]`` on a leaf of the
rclk register tree. The check passed on R12; the cause is not yet traced.

R13c's timing audit gave the same verdicts: sdc and exceptions pass,
constrained proves every item, and clocks fails on 34 clock pins at TT
(worst 198.5 ps, the same pin). The leaf net there, a BUFx12 output, drives
23 register clock pins and the clock buffer of an SRAM.

R13c's first run of the layout and function checks passed lock, size,
design, structure, coverage, bench, placement, crossings, equiv and grid,
and then ended without a verdict while the machine was short of memory
(the stop's run lost its router to exit -9 at the same time). It was
started again; its result is in section 8 as it stood when this record was
written.

6 Flat timing
=============

On R13c, flat timing ran in each mode at SS, TT and FF (4 threads a
session, ``build/backend_top/r13c/run_flat.sh``):

.. code-block:: text

   func  slow    setup WNS    -63.8 ps     hold WNS  -91.0 ps
   func slow aclk          14949    674.5    638.7    709.0     70.3  678 to 750
   func slow pclk             15    691.3    690.8    691.5      0.7  678 to 750
   func slow rclk          29809    621.1    571.5    749.1    177.6  565 to 625
   func slow aclk to rclk        75504     -85.7      48.3
   func slow pclk to rclk          260     -95.3     -57.7
   func slow rclk to aclk         9520     -18.9      98.5
   func  typical setup WNS   112.4 ps     hold WNS  -67.5 ps
   func  fast    setup WNS   207.6 ps     hold WNS  -60.2 ps
   func fast rclk          29809    368.2    335.9    461.5    125.6  none
   shift slow / typical / fast   hold WNS  -91.0 / -67.5 / -60.2 ps

The rclk mean is in its window and every crossing pair within 100 ps;
the aclk mean is 3.5 ps under its window, and rclk skew (177.6 ps) comes
from the stops' own trees. Every hold miss is on the stop's own
rclk-to-aclk registers.

Earlier, on R13 before the ECO, the functional SS session alone:

(the other sessions were stopped to free the machine for the ECO)

.. code-block:: text

   func  slow    setup WNS    -94.2 ps  TNS   -23196.8 ps
   func  slow    hold  WNS    -91.6 ps  TNS  -272232.5 ps
   func slow aclk          14949    683.0    647.1    716.9     69.8  678 to 750
   func slow pclk             15    698.5    698.1    698.8      0.8  678 to 750
   func slow rclk          29809    625.9    578.7    753.0    174.3  565 to 625
   func slow aclk to rclk        75504     -86.3      40.9
   func slow pclk to aclk            4     -46.4     -46.1
   func slow pclk to rclk          260     -99.0     -57.6
   func slow rclk to aclk         9520     -16.0      99.2
   func slow rclk to pclk            9      38.5      56.2

On R13, aclk and pclk lay in their window and every crossing pair within
100 ps; the rclk mean was 0.9 ps over its window, and its skew (174.3 ps)
comes from the stops' own trees. The hold misses are the stop's
rclk-to-aclk registers, 23 ps worse than in R12 since the segment now
brings aclk 10 ps later: the stop is still closed without the segment's
aclk offset.

7 Stop
======

The stop's report named the segment's RTL among its inputs, so the
segment's ``levels`` check failed after the RTL change. The stop's R10
layout was signed off again. A first run ended with its routing check's
router killed (exit -9) while the machine ran several sign-off runs at once;
the second run ended in **SIGNOFF PASS** (27 checks passed, the rest not
applicable). The segment's ``levels`` check then passed on R13c.

8 Results since and open items
=============================

- R13c's second run of the layout and function checks passed lock, size,
  structure, coverage, bench, design, placement, crossings, equiv, grid,
  macros, gatesim, power, routing, mutants, lvs, rtl (7 of 7 items), drc,
  levels and goals; ir is open (VSS 3.09%).
- The clock-pin slew of R13b (section 5).
- The grid: the strip's lowest VSS rail (y = 116.1 um) lies below the
  strip's M5 straps, which start at 116.35 um, so the new M6 pair did not
  reach it. The next grid needs the M5 straps down to that rail (a smaller
  stop halo on the north edge).
- Setup: the reorder table's ``read_done`` feeds both the release path and,
  as the slot manager's merged ``freed``, the credit logic, behind four
  shift-mode delay cells. The next run should keep the delay cells off that
  net's credit branch.
- The segment's timing views were written from R13c's final database by
  hand (``views_updraft_ring.tcl``, one corner a session).
