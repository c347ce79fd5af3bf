=================================================================
ring_stop R44: the stop on the mended injection RTL, from scratch
=================================================================

1 Run
=====

R44 is the stop of commit ``bff0acf``, whose room test counts a slot freed
by an eject (specification, section 15), built by ``make`` at 8 threads in
an empty build folder on a new machine, with no earlier stage to reuse::

    make ring_stop-signoff ring_stop-views FLOW_THREADS=8

started at 19:57 UTC on 2026-12-27. The checkout was brought to later
commits while the run went on; none of them changes an input of a stop
stage before the views (the later commits change the segment's RTL and
placement, the bench, the documents and the project's report scripts), and
the stop's placement, whose script ``1e52535`` and ``0702246`` change for
the segment only, was not run again (``make -o`` on ``placed.odb`` for the
later targets). The views (``flow/scripts/views.tcl`` of ``24b44ca``) are
written without the stop's derates. Stage end times (UTC)::

    synthesis, floorplan, grid, scan   19:59 to 20:00
    placement                          20:02
    clock tree and repair              20:04
    route                              21:51
    post-route                         23:24
    ECO, final database, GDS           23:28 to 23:29
    sign-off (first run)               23:59
    views at SS, TT and FF             23:31 to 23:35 (4 threads)

The route and post-route stages took 1 hour 47 minutes and 1 hour 33
minutes, against 45 and 46 minutes for R26 in *Clean build 1*, with the
machine shared by the segment trial R45 and bench runs.

2 Timing through the flow
=========================

The flow's own timing, at each stage's end (slow setup, fast hold)::

    clock tree        setup WNS    +5.9 ps  hold WNS  +3.6 ps
    post-route        setup WNS   +15.4 ps  hold WNS +12.0 ps  (before its last route)
    ECO, as routed    setup WNS   -37.6 ps  hold WNS  +5.7 ps  TNS -241.4 ps
    ECO, swapped      setup WNS   +14.3 ps  hold WNS  +5.7 ps  (15 capture cells, then 56 cells to SLVT)
    capture clock     no leaf clock buffer slowed

The post-route stage's full route lost 53 ps of setup, which the ECO
stage's Vt swaps took back, as on R26.

3 Sign-off
==========

The first run, by ``make`` in the project's own checkout on ``e197902``::

    SIGNOFF FAIL ring_stop (not signed off): 27 passed; failed: record
    FAIL  record  31 of 32 items passed
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them):
          bench_lowered_limit_drain_cycles

The record check failed only on the new figure of the bench's clamp run.
Every other check passed: lock, placement, size, design, structure, grid,
crossings, bench, equivalence, parasitics, electrical, corners, slack,
coverage, RTL, LVS, power, gate simulation, routing, mutants, IR drop, DRC,
clocks, the constraint audits and goals. Its figures:

=====================  ===========  ===========
Figure                 R26          R44
=====================  ===========  ===========
Setup slack (SS)       +1.2 ps      +14.2 ps
Hold slack             +2.6 ps      +1.0 ps
Utilisation            54.12%       54.25%
IR drop (VDD)          0.45%        0.47%
Power                  16.55 mW     16.45 mW
Cell area              5,548.0 um2  5,561.2 um2
Wire length            322,797 um   321,678 um
=====================  ===========  ===========

The second run, ``signoff run signoff/ring_stop.toml --record -j 4`` in the
same checkout (started on ``e197902``; the checkout moved to ``1593ffe``
while it ran, which changes no input of the stop's design or layout), wrote
31 figures to ``runs/signoff.csv`` and ended::

    SIGNOFF PASS ring_stop: 27 passed; not applicable: frozen, macros, antenna,
                 rebuilt, levels, faults, record

with the same setup and hold slack as the first run. It took 46 minutes at
4 jobs beside the segment's build.

4 Layout and clocks
===================

``scripts/check_layout.tcl``: utilization 53.91% of 10,316 um2 (target
54%), SLVT 6.0% of 30,868 cells; PASS. ``make ring_stop-clock-report``
with the report of ``e197902``, which counts every capture pin of a
crossing path, clock-gate enables among them (at 2 threads, after the
sign-off run): the register pairs are within the stop's share, and the
pairs captured at clock gates are not, at every corner in both modes::

    FAIL 132 pairs aclk to rclk at a clock gate are more than 40 ps apart, worst -124.8 ps
    FAIL 4 pairs rclk to aclk at a clock gate are more than 40 ps apart, worst -142.9 ps
    clock_report: 2 limits missed, mode func, corner slow

====================  ======  ========  ========  ========
Worst pair (ps)       Pairs   SS        TT        FF
====================  ======  ========  ========  ========
aclk to rclk, gates   132     -124.8    -89.0     -68.5
rclk to aclk, gates   4       -142.9    -106.3    -85.7
====================  ======  ========  ========  ========

The 132 aclk-to-rclk pairs end on the inject queues' entry gates, launched
from the ingress buffer's destination fields, count and read pointer; the
four rclk-to-aclk pairs end on the egress entry gates, launched from
``first_valid``. The gates' clock pins lie 93 to 186 ps into the tree at
SS, the registers' 224 to 259 ps. The miss stands in ``signoff/pending``
(``stop_clock_gate_pairs``); it is not mended.

``scripts/crossing_report.tcl`` on the final layout (functional mode, 2
threads): PASS at SS and FF, 12,068 path ends in 58 groups, none with
negative slack (worst setup 102.3 ps rclk to aclk and 18.1 ps aclk to
rclk, worst hold 100.1 and 46.9 ps, at SS). The scan shift simulation of
the final netlist (``scripts/scan_shift_sim.sh --netlist
ring_stop=final.v ring_stop``): PASS, all eight chains (three of 1,166
to 1,167 flip-flops on aclk, five of 1,151 on rclk), and ``scan_out`` 0
with ``scan_mode`` low.

.. image:: images/ring_stop_r44_final.png
