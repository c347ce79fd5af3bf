======================================
updraft_ring: second routed segment
======================================

1 Run
=====

R12 rebuilt the segment from synthesis on the stop's signed-off R10 views,
with the fixes of *updraft_ring: first full sign-off run*: packed reorder
table arrays and one lap-limit and tag-wait register, a tie cell for each
load, buffers on the segment's own scan_out ports, tree aims corrected by
R11's routed arrivals, hold passes in shift mode, a stop halo in the grid,
M6-to-M7 via arrays at the deck's cut pitch, dense M5 straps over the
register files, and the new ECO stage of threshold-voltage swaps. It ran
at 8 threads, from 15:42 to 18:47, on commit ``c8c9dbc`` (the ECO stage)
and its parents.

2 Stages
========

The slack at each stage is listed in the table below, at the corner of
each pass (setup at SS, hold at FF unless named).

=============================  ===========  ===========  ===============================
Stage                          Setup WNS    Hold WNS     Note
=============================  ===========  ===========  ===============================
Tree, estimate (SS)            -562.0 ps    -65.5 ps     before repair
Repair after the tree (SS)     -26.5 ps     -19.4 ps     area 54,545 um2, 76%
Shift hold passes (SS, FF)                  +6.5, +7.1   1,893 and 2,600 delay cells
Global route, last pass (SS)   -147.7 ps    +4.4 ps      detailed route: 0 violations
Extracted, repaired (SS)       -35.9 ps     +1.2 ps      from -45.0 ps
Extracted, repaired (FF)                    +8.0 ps      from -22.9 ps
Shift, repaired (SS, FF)                    +9.3, +8.0   from -78.5 and -5.0 ps
Routed again (SS)              -190.5 ps    -8.2 ps      0 router violations
ECO                                                      180 cells to SLVT, 2 taken back
=============================  ===========  ===========  ===============================

The tree stage put every partition and tap within 10 ps of its corrected
aim except three points that were late before any chain (``u_stop1`` rclk
by 21 ps, ``u_stop3`` rclk by 13 ps, pclk by 12 ps). The final layout
holds 55,775 cells on 54,738 um2 (76% of the core), 13.0% of them SLVT,
with channels of 8.57 to 8.71 um (``scripts/check_layout.tcl``).

3 Sign-off
==========

The sign-off command ran in two parts side by side, the timing checks in
one and the others in the other, on the R12 layout. Size, design, bench,
coverage, placement, macros, power, mutants, corners, parasitics and goals
passed as well. The timing audit took 87 minutes; sdc, clocks and
exceptions passed, and constrained failed on the 32 scan_out ports that
the stops drive, which the stops' timing views (written in functional
mode) leave without an arc.

==============  ========  ================================================================
Check           Verdict   Figure or first failure
==============  ========  ================================================================
routing         pass      0 router violations (the pending row of R11 was still listed)
drc             pass      149 of 744 windows, no marker outside the stock blocks' rules
lvs, grid       pass
structure       pass
crossings       pass
equiv, gatesim  pass
levels          pass      on the stop's run after the RTL change (SIGNOFF PASS again)
slack           fail      recovery -191.0 ps SS on the reset inputs (8 endpoints); setup
                          -68.2 ps SS, ``scan_in`` maximum delay (50 endpoints); hold
                          -8.2 ps SS, -26.8 ps FF at SRAM write data (89 endpoints);
                          shift hold -3.7 ps SS (2 endpoints, from -155.6 ps)
electrical      fail      8,336 pins over the slew limit, worst 168.8 ns on scan-enable pins
ir              fail      VDD passes, VSS 3.35% at a delay cell in the port strip above
                          ``u_stop3`` (from 10.0% and 10.4%)
rtl             fail      579 of 7,558 registers not paired, all in the slot manager and
                          the reorder table (from 727)
==============  ========  ================================================================

4 Causes
========

The shift passes leave scan_mode free, because the timer passes no clock
through a clock gate whose SE it holds at 1. That also opened the paths
from the reset inputs to the reset synchronizers, which scan_mode holds
released in shift mode, and the pass gave them eight delay cells each.
Their functional maximum delay then failed by 191 ps. The shift passes now
waive hold from the reset inputs.

The setup passes now keep scan_en at 0, and ``repair_design`` skips a net
under case analysis, so the scan-enable net of 7,800 pins was left without
buffers. It now repairs with scan_en free.

The ``scan_in`` inputs need hold delay in shift mode and have a maximum
delay of one rclk period in functional mode. Fifty of them now miss the
second, by up to 68 ps.

The IR drop moved from the register files to the port strip above the
stops, which has no M5 strap of its own. The RTL check still cannot pair
the slot manager's allocation and free-map registers, nor the reorder
table's slot registers (96 bits of each array in every stop), so the
packed arrays did not settle it alone.

After the last full route the worst setup path is the reset inputs' at
-190.5 ps, and the worst rclk path -54.3 ps at a ring input of
``u_stop3``. Fast-corner hold lost 35 ps at the SRAM write data.

5 Flat timing
=============

Flat timing ran on both final netlists at SS and FF in each mode. The
functional SS session was run again after two sessions had written the
same copy of the sequential libraries at once, and the script now writes
one copy a session.

.. code-block:: text

   func  slow    setup WNS   -248.4 ps  TNS    -7758.4 ps
   func  slow    hold  WNS    -68.6 ps  TNS  -173216.1 ps
   func slow aclk          14949    672.8    639.6    708.6     69.0  678 to 750
   func slow pclk             15    697.4    697.2    697.7      0.4  678 to 750
   func slow rclk          29809    635.3    567.8    731.4    163.6  565 to 625
   func slow aclk to rclk        75504     -98.6      24.5  ...
   func slow rclk to aclk         9520     -21.0      78.6  ...
   func  fast    setup WNS    175.4 ps  TNS        0.0 ps
   func  fast    hold  WNS    -41.7 ps  TNS  -113632.9 ps
   func fast rclk          29809    374.2    329.7    432.2    102.5  none
   shift slow    hold  WNS    -68.6 ps  TNS  -173163.4 ps
   shift slow scan_clk      44773    649.0    569.0    732.6    163.6  none

Every crossing pair now lies within 100 ps (138 ps in R11), and pclk in its
window. The rclk mean moved 10 ps above its window and aclk 5 ps below
its own. Three points were late before any chain, and the corrections of
R11 were measured on a tree with other chains. The means need about 15 ps
more between them, which would take the worst aclk-to-rclk pair (the
register file into the stops' credit registers, -98.6 ps) past its limit
unless those register-file registers are aimed early in the aclk window as
the segment's crossing registers are. The hold misses are the stop's own rclk-to-aclk
registers, which still need the offset in the stop's constraints.

6 Not run
=========

The fixes of section 4 are in the scripts but have not been run. The stop
is still closed without the segment's aclk offset (*ring_stop: the
segment's aclk offset*).
