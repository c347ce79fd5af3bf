===========================================
ring_stop R17: first build for the segment
===========================================

1 Run
=====

R17 built the stop from synthesis to GDS and views on the RTL and constraints
of commit ``04c05c5`` and the flow of commit ``2c2d773`` (outline 150.12 x
75.06 um, cell-free strips of 2.16 um along the ring-pin edges, the aclk
offset as a 90 ps rclk-to-aclk hold uncertainty, the half-0 stage's
multicycle hold, and the ring-input budget per field group). Its sign-off run
was stopped once the failures below were read; the checks that had run by
then are listed in section 3.

2 Build
=======

The first placement stopped at ``DPL-0033``: the strips covered the row-end
caps, so ``check_placement`` failed on 540 of them. The strips now start
inside the caps. The placement then passed the floorplan check (45.1% of the
core, no cell on a strip).

======================  ==================  ==================  ==================
Stage                   Setup SS (ps)       Hold FF (ps)        Hold cells added
======================  ==================  ==================  ==================
Tree and repair         -19.1               +4.2                3,134
Global route            -19.3               +0.9                310
Extracted route         -10.7               -9.8
Repaired route          -6.2                +9.1                19
Routed again            -40.7               +2.7
ECO swaps               +12.6               +0.3
======================  ==================  ==================  ==================

The route again of every net after the repair cost 34 ps of setup, on the
injection queues' clock-gate enables behind the direction decision, which was
all super-low-threshold already. The ECO stage's swaps of logic cells alone
left -18.2 ps; its new step swaps a clock gate whose enable misses setup to
its super-low-threshold twin, and the twelve queue gates then met with
+12.6 ps (the flow's own timing of the final database and its SPEF).

Routed utilization was 51.65% of the core (``scripts/check_layout.tcl``,
target 54%), SLVT 6.7% of 30,957 cells. The clock report met every limit at
every corner and mode (SS: rclk mean 235.0 ps, skew 28.0 ps; aclk 232.2 ps,
33.1 ps).

3 Sign-off
==========

::

    PASS  slack        30 of 30 items passed
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 32 pins over; worst u_ingress.g_entry[0].u_gate.u_icg/SE
          0.3915 ns (at most 0.32)
    FAIL  equiv        4 of 5 items passed
          fail registers: 2 of 9239 registers' next states differ from the synthesised
          netlist: u_arbiter.eject_flit_q[151], u_lane_east.out_flit_q[151]
    FAIL  gatesim      12 of 24 items passed
          fail final/test=workload: ... eastbound output: flit of packet 1 from 10 to 15
          half 0 differs from what the agent sent

Placement, structure, size, design, grid, crossings, bench, parasitics,
corners, coverage, LVS, DRC, routing and mutants passed. Power and IR could
not run, since their workload fails on the final netlist. Worst hold was
4.7 ps (func, FF) and 4.3 ps (shift, FF).

4 Diagnosis
===========

Equivalence. The fan-in of ``u_lane_east.out_flit_q[151]`` in netlists
written from each stage's database holds ``u_lane_east.slot_flit[151]``
through placement and ``u_queue_east.g_entry[1].entry[83]`` from the tree
stage on. The tree stage orders each scan chain again by clock leaf, and
joined the chain's new last register to the output gate by moving the pin
that had joined the old one. That pin was a buffer's input, and the buffer
also drove functional loads of the old register, which then read another
register. The chain's last register now keeps its place, so that pin is not
moved.

Slew. The clock gates' test enables and the scan-out gates sit on
``scan_mode``, which functional mode holds at 0. ``repair_design`` passes
over a net that case analysis holds constant, and left it at 392 ps. The
tree and post-route stages now repair design with ``scan_mode`` free.

Utilization. The phase rule and the ring-input minimum on 30 pins left 3,134
hold cells at the tree stage (4,537 in the final layout, by
``scripts/cell_table.tcl``), far fewer than the 7,930 that the trial from
which the outline was taken had at its tree stage, so the core was too large for 54%. The next build uses 146.88 x
73.44 um, sized from R17's 5,571 um2 of cells.
