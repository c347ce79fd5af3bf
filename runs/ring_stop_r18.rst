=====================================
ring_stop R18: the stop at 54% again
=====================================

1 Run
=====

R18 rebuilt the stop by ``make`` from synthesis, with the fixes of R17
(*ring_stop R17: first build for the segment*): the outline of 146.88 x
73.44 um sized from R17's cell area, the tree stage keeping each scan
chain's last register in place, and ``scan_mode`` repaired for slew with its
case analysis lifted. Flow of commit ``640ed8a`` with the ECO stage change
described below.

2 Build
=======

======================  ==================  ==================  ==================
Stage                   Setup SS (ps)       Hold FF (ps)        Hold cells added
======================  ==================  ==================  ==================
Tree and repair         +3.8                +3.9                3,469
Global route            -19.2               -11.7               118
Extracted route         -14.9               -12.0
Repaired route          +4.0                +12.0               18
Routed again            -79.6               +4.8
ECO swaps               +9.0                +3.9
======================  ==================  ==================  ==================

The route of every net again after the repair once more cost most of the
setup: -79.6 ps, on the ring inputs' in-order decision and the queue gates.
The ECO stage's swaps of logic cells and clock gates left two lane
registers behind the in-order decision at -2.8 ps (``ring_west_in_flit[292]``
to ``u_lane_west.slot_general_in_order``, an input buffer driving 33.9 fF).
The stage now also swaps a capture register within 10 ps of setup to its
super-low-threshold twin, where its own outputs keep 10 ps of hold: 22
capture cells and 40 logic cells, and the final database met with +9.0 ps
at SS and +3.9 ps of hold at FF (the flow's own timing of the final
database and its SPEF).

Routed utilization is 54.00% of the core (``scripts/check_layout.tcl``:
PASS), SLVT 6.9% of 30,935 cells. The clock report met every limit at every
corner and mode; at SS rclk has a mean of 237.0 ps and a skew of 37.6 ps,
aclk 230.8 ps and 33.1 ps, and the worst crossing pair is 28.6 ps.

The clock report (``make ring_stop-clock-report``) gave these figures, the
same in both modes, in ps; a pair is capture less launch, worst of each
direction over 18,476 (aclk to rclk) and 1,164 (rclk to aclk) register
pairs:

======  ================  ================  ===========  ===========
Corner  rclk mean, skew   aclk mean, skew   aclk->rclk   rclk->aclk
======  ================  ================  ===========  ===========
SS      237.0, 37.6       230.8, 33.1       28.6         -30.3
TT      174.0, 24.9       167.5, 26.3       21.9         -23.3
FF      138.9, 17.8       132.1, 23.5       17.8         -19.5
======  ================  ================  ===========  ===========

The crossing report (``scripts/crossing_report.tcl``) on the final layout
counts every crossing path group of specification section 16, with the 90
ps rclk-to-aclk hold uncertainty of the constraints:

::

    Crossing report, ring_stop, corner slow (ps)
    Crossing      Groups Endpoints  Worst setup   Worst hold Setup<0  Hold<0
    rclk>aclk         12      2336        129.5         89.3       0       0
    aclk>rclk         57      7364         10.8         39.6       0       0

    Crossing report, ring_stop, corner fast (ps)
    rclk>aclk         12      2336        371.5          3.2       0       0
    aclk>rclk         57      7364        206.5         14.4       0       0

The half-0 stage's groups (``u_egress.first_data``, ``first_parity`` and
``first_valid`` into the FIFO) have a hold relation of -888.8 ps and 845 ps
or more of hold at SS; ``release_flit`` into the FIFO keeps its relation of
0 and met with 89.3 ps at SS and the margin above at FF.

.. image:: images/ring_stop_r18_final.png

The picture shows the routed stop: flip-flops red, logic green, buffers
orange. The strips along the west and east edges hold no cell.

3 Sign-off
==========

The sign-off run with ``--record`` (its figures are in ``runs/signoff.csv``)
ended as follows.

::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 0.43986 % (at most 1), drop/VSS 0.33714 % (at most 1)
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS ring_stop: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

Setup slack was +7.6 ps and hold slack +3.2 ps over every corner and mode,
the die area 10,786.9 um2 against the goal of 11,270 um2, and the cell area
5,570.6 um2. Equivalence, the RTL check and gate-level simulation, which
failed on R17, passed.
