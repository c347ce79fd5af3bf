======================================
updraft_ring: first routed segment
======================================

1 Run
=====

The segment was routed to M7 on the placement and clock tree of
*updraft_ring: clock tree and repair*, on the views of the stop's R08
database, then repaired on its extracted parasitics in one session a corner
and routed again in full (R11). The stop's final database is R10.

.. code-block:: text

   global route route slow  setup WNS  -200.3 ps, hold WNS    -9.6 ps
   repaired route slow      setup WNS   -91.9 ps, hold WNS    12.4 ps
   extracted setup slow     setup WNS   -38.6 ps TNS  -2565.7 ps
   repaired setup slow      setup WNS   -38.6 ps TNS   -350.7 ps
   repaired hold fast       hold  WNS     8.0 ps TNS      0.0 ps
   [INFO DRT-0199]   Number of violations = 24.

The global-route figures include scan inputs timed against rclk, because the
setup passes leave ``scan_en`` free (see the earlier record).

2 Result
========

The first ``signoff run`` of the segment could not read its netlist. The
clock-tree stage names each delay buffer and its output net alike, and
Verilog shares one name space between them:

.. code-block:: text

   ERROR rtl   final.v:141504: ERROR: Cannot add cell `\clock_aclk_delay10011225'
               because a signal with the same name was already created
   FAIL  parasitics  235 of 60075 loaded nets have no or partial parasitics

Lock, size, design, coverage, bench, grid, placement, corners, macros and
LVS passed. Slack (7 of 39 items), electrical (7 of 13) and routing (the 24
router violations, all at the ring pins on the west edge of ``u_stop1``)
failed. The run was stopped, the final stage now renames the 247 nets that
share a cell's name, and a second run was started from the renamed netlist.
Its verdicts are not in this record.

Flat timing across both netlists (``scripts/flat_timing.tcl``) failed at
every corner:

==================================  ================  ================
Figure                              SS                FF
==================================  ================  ================
Setup WNS, func                     -259.6 ps         +154.0 ps
Hold WNS, func                      -86.4 ps          -57.4 ps
rclk mean insertion (565 to 625)    618.8 ps          not judged
aclk mean insertion (678 to 750)    672.4 ps          not judged
pclk mean insertion (678 to 750)    649.4 ps          not judged
rclk skew (100 ps at most)          162.8 ps          104.8 ps
Worst aclk-to-rclk crossing pair    -108.5 ps         within limit
Hold WNS, shift                     -96.2 ps          -61.4 ps
==================================  ================  ================

The shift-mode sessions stop on an empty clock list (a domain error at line
103 of the script), so their clock figures are missing.

3 Diagnosis
===========

The flat-timing figures above and this diagnosis came from a netlist in
which cells and nets shared names, which sta linked wrongly. They are
superseded by the flat timing in *updraft_ring: first full sign-off run*,
where aclk and pclk meet their windows and the stops' aclk pins are 95 to
117 ps after their rclk pins. The text below is kept as it was written.

Routing moved the balance that the clock-tree stage set on placement
estimates. The partitions' rclk pins now arrive at 352 ps against an aim of
390 ps, while the segment's own registers average 682 ps against 612 ps, so
the stops' internal registers sit 88 ps early. That gives the input budgets
of the ring links into stops 0 and 3 (-38.6 ps) and the rclk skew of
162.8 ps. The partition was closed with its rclk and aclk pins aligned,
but the segment places aclk 71 ps after rclk by design and 97 ps after
routing, which breaks hold on the partition's own rclk-to-aclk registers
(-86.4 ps). The scan-input misses come from hold buffers that the segment
put on ``scan_in`` with ``scan_en`` free.

4 Next
======

- Give the partition's SDC the segment's aclk offset (71 ps at SS) as
  clock latency, so that its own hold repair covers its crossing registers.
- Balance the segment's tree on routed wire parasitics (leaf nets on M2 and
  M3, not M5), or add the measured 88 ps ahead of the partitions' pins.
- Name the clock-tree stage's nets apart from its cells, and free
  ``scan_en`` in the hold passes only.
- Clear the 24 spacing violations at ``u_stop1``'s west ring pins.

5 Second run
============

The second run, on the renamed netlist, read it: equivalence, parasitics,
gate-level simulation and power passed. At the end of the session it had
reported these failures, and was still running the DRC deck:

.. code-block:: text

   fail setup/func/SS: -0.080559 ns, g_stop[3].u_reorder_table.search_seq[4] to _54951_/ENA;
        387 of 24219 endpoints miss, by 12.81 ns in all
   fail hold/func/FF: -0.013383 ns, u_stop1/eject_flit[85] to an SRAM's wdata_in[21]
   fail hold/shift/SS: -0.15555 ns, scan_in[33] to u_power_sideband.occupancy[0]/SI
   fail slew/func/SS: 592 pins over; worst u_configuration_reset_sync.stage[0]/D 44.64 ns
   fail constant_output: 16 constant outputs not listed under [[allow]]
   fail unlisted/func: 64 crossings with no [[crossing]] entry (scan_in, scan_out)

The 44.6 ns slew at the configuration reset synchronizer points to an
undriven or unbuffered net there, which the repair passes did not see. It
was not read further in this session.
