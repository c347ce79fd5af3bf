================================
updraft-ring integration notes
================================

updraft-ring is one four-stop segment of the sixteen-stop ring, delivered as
the hard block ``updraft_ring`` and placed four times on the die. It contains
four copies of the hardened partition ``ring_stop`` (``u_stop0`` to
``u_stop3``, west to east), twenty register files and the shared logic of the
top level. The behaviour at its ports is given in the document *updraft-ring
interface*, and its structure in *updraft-ring specification*.

The segment of the current RTL is run R48. Section 1 gives its outline and
section 3 its flat timing; the run record *updraft_ring R46 to R48* gives
the rest. Other segment figures come from run R43, the segment of release
1.2 on the RTL before its last two mends (2.70 um lower, with its register
files 5.40 um below the stops), unless they name another run; R43 has the
pin plan of R21, whose tables below still name R21 where R43 did not
change them.
The stop of the current RTL is run R44. Each open item is listed with its
figure among the sign-off's pending items. Release 1.1 is the segment's
earlier layout R35, with the same outline, pins and ports.

1 Outline
=========

The stops sit in a row along the north edge, below a 2.70 um strip of rows
for the port buffers, with their register files 8.10 um below them. The
outline is given in the table below.

=============================  ====================
Item                           Value
=============================  ====================
Segment outline                621.00 x 122.58 um
Segment area                   76,122 um2
Stop outline                   146.88 x 73.44 um
Stop pitch                     155.52 um
Channel between stops          8.64 um
Stops, south to north          y = 45.36 to 118.80
Gap to the register files      8.10 um
=============================  ====================

The first stop begins 3.78 um from the west edge. The segment routes signals
on M2 to M7, and its abstract LEF blocks M1 to M7 over the whole outline,
which leaves M8 and M9 to the chip. The sign-off limit on the segment's die
area is 77,030 um2.

2 Pins and abutment
===================

Every pin lies on the die edge, 0.3 um deep. The ring and agent ports are
placed level with the pin of the stop that they reach, and the other ports
share the middle of the south edge. Their places are given in the table
below.

=============================  =====  ===========  ====================  ====================
Ports                          Edge   Layers       Planned span          R21 pin centres
=============================  =====  ===========  ====================  ====================
``ring_east_in_*``             west   M4, M6       y = 80.46 to 113.94   y = 80.46 to 113.87
``ring_west_out_*``            west   M4, M6       y = 44.82 to 78.30    y = 44.84 to 78.20
``ring_east_out_*``            east   M4, M6       as ``ring_east_in``   as ``ring_east_in``
``ring_west_in_*``             east   M4, M6       as ``ring_west_out``  as ``ring_west_out``
``agentN_*`` (1,164 a stop)    north  M3, M5       x = 5.94 to 148.50    x = 5.95 to 148.43
``axi_*``, ``power_*``,        south  M3, M5       x = 260.16 to 360.16  x = 260.40 to 359.92
``rst_*``, ``rclk``,
``scan_*``, ``clock_phase*``
``VDD``, ``VSS``               top    M7           straps, section 6     straps, section 6
=============================  =====  ===========  ====================  ====================

Each ring group of 321 pins runs from south to north in the order ``valid``,
``flit[0]``, ``flit[1]`` up to ``flit[319]``, about 0.107 um apart (0.104 um in
R16, 0.107 um in R21). The layers alternate, so ``valid`` and the odd flit bits are on M4 and
the even flit bits on M6. The agent span in the table is that of stop 0, and
each further stop adds one stop pitch. The ``agentN_in_*`` pins take the west
half of the span and the ``agentN_out_*`` pins the east half. On the south
edge the groups run west to east in the order of the table.

A lane's input and output pins sit at the same height and on the same layer
on the two edges, so a copy's east edge abuts the west edge of the next copy
with every pin on its partner (``ring_east_out_flit[i]`` on
``ring_east_in_flit[i]``, ``ring_west_in_flit[i]`` on
``ring_west_out_flit[i]``). Bits 313 to 319 of the outgoing links are tied low
at the top (the flit's zero field) and still take the place of the stop pin of
the same name. A link that the chip routes rather than abuts must still meet
the budget of section 5.

3 Clocks
========

The block takes ``rclk`` (888.8 ps) at its port and makes ``aclk`` (rclk/2)
and ``pclk`` (rclk/4) by gating it at the root of its own tree, so every
divided edge is an ``rclk`` edge. The divided clocks leave the block only as
``clock_phase[1:0]``, an ``rclk`` output from which the chip finds their
edges. An ``aclk`` edge falls at each ``rclk`` edge that ends a ring cycle
with ``clock_phase[0]`` at 1, and a ``pclk`` edge where ``clock_phase`` is 1.
``scan_clk`` (10 ns) is asynchronous and used in shift mode only.

The chip must bring ``rclk`` to the ports of all four segments at the same
time. The copies have the same tree, so any skew between their ports adds
directly to every ring link. The slow-corner targets, counted from the
``rclk`` port, are listed in the table below with R48's flat timing
(``scripts/flat_timing.tcl``), which counts every capture pin of a crossing
path, clock-gate enables included.

==========================================  ===================  ================
Figure at SS                                Target               R48
==========================================  ===================  ================
Mean insertion, ``rclk``                    595 ps (565 to 625)  622.4 ps
Mean insertion, ``aclk``                    714 ps (678 to 750)  694.2 ps
Mean insertion, ``pclk``                    714 ps (678 to 750)  695.2 ps
Skew within ``rclk``                        100 ps at most       70.5 ps
Skew within ``aclk``                        100 ps at most       39.8 ps
Skew within ``pclk``                        100 ps at most       63.4 ps
Crossing pairs, ``aclk`` to rclk registers  100 ps at most       -89.5 ps
Crossing pairs, rclk to ``aclk`` registers  100 ps at most       93.9 ps
Crossing pairs, ``pclk`` to rclk registers  100 ps at most       -67.5 ps
Crossing pairs, ``aclk`` to rclk gates      100 ps at most       -207.6 ps, missed
Crossing pairs, rclk to ``aclk`` gates      100 ps at most       -61.0 ps
Crossing pairs, ``pclk`` to rclk gates      100 ps at most       -136.5 ps, missed
Skew within ``scan_clk`` (shift)            100 ps at most       85.7 ps
==========================================  ===================  ================

The aclk-to-rclk and pclk-to-rclk pairs captured at clock gates end on the
enables of the inject queues' entry gates, and the rclk-to-aclk ones on the
egress entry gates. The gates' clock pins lie 163.4 to 567.3 ps into the rclk tree at
SS against 588.3 to 658.8 ps for the rclk registers. Two groups miss the
target: aclk to rclk from each stop's ingress buffer (-207.6 ps at SS,
-146.5 ps at TT, -111.7 ps at FF) and pclk to rclk from the power
sideband's throttle registers (-136.5 ps at SS, within it at TT and FF).
These are timed paths with setup and hold met at every corner; the miss is
of the skew target alone, and it is not mended.

In shift mode the scan clock enters at the root clock mux and passes the
same trees, except that a clock mux on ``scan_mode`` in each divided
clock's offset chain takes the clock from ahead of the divider gates, about
49 ps (aclk) and 48 ps (pclk) earlier than in functional mode at SS, so
that the scan clock's registers lie within the 100 ps of one domain
(specification section 8).

Inside the block each stop's ``aclk`` pin trails its ``rclk`` pin by about
84 ps at SS (80.2 to 85.1 ps on R21, 80.9 to 85.0 ps on R27 and R28, 77.0
to 82.4 ps on R48's tree stage before its trim; not measured on R48's final
layout, whose flat-timing stage takes the rclk root buffer about 5 ps
faster),
which the windows require; the stop is closed to that offset, and the
block's last layout step sets it.

The port budgets of section 5 are counted from the mean arrival of their
clock at the segment's registers, not from the ``rclk`` port. Agent,
AXI4-Lite and power logic outside the block must therefore time against an
``aclk`` or ``pclk`` edge that reaches the block's registers about 714 ps
after the ``rclk`` port edge at SS, and ring and reset logic against one that
arrives about 595 ps after it.

4 Resets
========

``rst_ring_n`` asserts every reset of the segment at once, without a clock,
and the ready and valid outputs fall with it. Its release is a timed ``rclk``
input. It must reach the port within 0 to 444 ps after an ``rclk`` edge, as
that edge arrives at the segment's registers, and the first synchronizer
stage then takes it at the next edge, R0. The divider leaves reset after R1,
``clock_phase`` counts 1, 2, 3, 0 from R2, the first ``aclk`` and ``pclk``
edges fall together at R3, and the rest of the ``rclk`` logic leaves reset at
R7. The window allows the chip's reset register and its net to the four
segments up to half a ring cycle.

All four segments must be released on the same ``rclk`` edge. Every divider
of the ring then starts in one phase, so ``clock_phase``, ``aclk`` and
``pclk`` agree in all sixteen stops, and logic that serves more than one
segment sees one agent and one power phase. Every segment also leaves the
ring reset at the same edge. A flit that reaches a segment still in its ring
reset is discarded, so a segment released early could send flits into one
that loses them.

``rst_agent_n`` and ``rst_power_n`` are asynchronous. The agent and power
resets that they give assert two edges of their own clock after the input
falls, release four edges after it rises, and last at least three edges. The minimum low time of each reset input
(*updraft-ring interface*, section 2.2) is given in the table below.

=================  ======================  ========
Input              Minimum low time        In ps
=================  ======================  ========
``rst_ring_n``     4 ring cycles           3,555
``rst_agent_n``    2 agent cycles          3,555
``rst_power_n``    2 power cycles          7,110
=================  ======================  ========

5 Port budgets
==============

The block was closed to the budgets in the table below. Each is the delay
outside the block, counted from the mean arrival of the clock at the segment's
registers. Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the
constraints. The setup uncertainty is 27 ps on ``rclk``, 53 ps on ``aclk``
and 107 ps on ``pclk``, the hold uncertainty 10 ps, and every path carries a
derate of 5% on cells and wires.

====================================  ==========  ==============  ==============  ======
Ports                                 Clock       Input (ps)      Output (ps)     Load
====================================  ==========  ==============  ==============  ======
``ring_*``                            rclk        0 to 311        0 to 311        4 fF
``clock_phase[1:0]``                  rclk                        0 to 311        4 fF
``agentN_*``                          aclk        0 to 711        0 to 711        4 fF
``axi_*``                             aclk        0 to 978        0 to 978        10 fF
``power_*``                           pclk        0 to 1,956      0 to 1,956      10 fF
``rst_ring_n``, release               rclk        0 to 444
``rst_agent_n``, ``rst_power_n``      none        888.8 at most
``scan_in*`` (functional mode)        none        888.8 at most
``scan_out*`` (functional mode)       rclk                        0 to 311        10 fF
Every port (shift mode)               scan_clk    1,000 to 4,000  0 to 4,000      10 fF
====================================  ==========  ==============  ==============  ======

The assertion of ``rst_ring_n`` is not timed. The asynchronous inputs are
bounded from the port to their first register and have no hold check.
``scan_mode`` and ``scan_en`` must be held low in functional use, and
``scan_out`` is then 0.

6 Power
=======

The segment's grid runs from the M1 and M2 rails through M5 and M6 straps
every 5.4 um to M7 straps (0.544 um wide), one of each rail every 10.8 um,
which are the ``VDD`` and ``VSS`` pins of the LEF. The chip must run its
M8 straps, one of each rail every 10.8 um, across the whole outline and drop
vias at every crossing with an M7 strap of the same rail. The sign-off
configuration models each such crossing as an ideal feed point, with rows at
y = 5.4 to 113.4 um over the M7 straps of the outline (x = 3.08 to
619.70 um).

The static IR limit of 3% per rail is shared between the levels, because
their drops add. It is given, with the latest figures, in the table below.
Each register file is taken to draw 2 mW.

=========================  ==========  ======================  ======
Level                      Budget      Drop (VDD, VSS)         Run
=========================  ==========  ======================  ======
``ring_stop``              1%          0.47%, 0.41%            R44
``updraft_ring``           2%          1.86%, 1.89%            R48
=========================  ==========  ======================  ======

The segment's drop is measured from the feed points, so the drop in the
chip's M8 and M9 mesh and its bumps comes on top of these figures and belongs
to the chip's own budget.

7 Register-file timing
======================

The register file ``fakeregfile_64x64`` has a Liberty model at the typical
corner only. Both modes' constraints derate it by 10% (0.90 early, 1.10
late) in place of the 5% of other cells, and that model also serves SS and
FF. Every figure that rests on it is an estimate: setup and hold through the
ejection buffers at every corner, and the IR drop, which uses 2 mW a macro.
The platform has no layout of the macro, so it is an empty cell in the
segment's GDS.

8 Hand-off views
================

``make handoff`` builds both levels to GDS and views, the segment on the
routed stop's views, and writes the hand-off to ``build/handoff/``. Its
content is listed in the table below, where LEVEL is ``updraft_ring`` or
``ring_stop``.

=============================  ==================================================
File                           Content
=============================  ==================================================
``LEVEL.gds``                  Final layout. The segment's includes the stops
``LEVEL.lef``                  Abstract LEF of the routed layout, with every
                               used layer blocked
``LEVEL_slow.lib``             Liberty timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``          Liberty timing model at TT
``LEVEL_fast.lib``             Liberty timing model at FF
``LEVEL.v``                    Final netlist
``LEVEL.spef``                 Parasitics of the final route
``LEVEL.func.sdc``             Constraints of functional mode
``LEVEL.shift.sdc``            Constraints of scan shift mode
=============================  ==================================================

Each Liberty model is written in a session with only its own corner loaded,
because with several corners loaded the fast model took the slow
clock-to-output delays. The stop's models carry the functional and shift
arcs. The segment's are written from its functional constraints, and R21's
carry arcs only on the ports timed to ``rclk``. Its agent, AXI4-Lite and
power ports are timed to clocks generated inside the block and have no arcs,
so the chip times them by their budgets or flat. Each level has
one SPEF, extracted with the platform's single set of rules, which serves
every corner; the 5% wire derates of the constraints stand for the spread
of wire resistance and capacitance. Each Liberty model carries a comment in
its header on whether it rests on the typical-only register-file model. The
segment's models are checked against flat timing of both levels' netlists
and SPEF at each corner (``scripts/check_abstract.tcl``, 10 ps tolerance),
with reports in ``abstract_check/``; the check fails while ports have no arc.
The SDC files source the sign-off command's Tcl helpers, whose
``at_mean_arrival`` picks the reference pin of each budget, so a timer that
reads them needs that command installed or those pins set by hand. The run
records stay in the repository.

9 Checks left to chip integration
=================================

The following checks belong to the assembled chip and have not been run.

- Flat timing of the ring links between neighbouring segments, abutted or
  routed, with each segment's netlist and SPEF at SS and FF, including the
  skew between the segments' ``rclk`` ports.
- Timing of the agent, AXI4-Lite and power ports against the chip's logic,
  on the phase given by ``clock_phase``.
- The ``rst_ring_n`` distribution: one release edge in all four segments, in
  the 0 to 444 ps window at every corner, and the minimum low times of
  section 4.
- DRC and LVS of the assembled chip, with the register file's real layout
  in place of its empty cell and the abutted ring pins.
- Static IR drop of the chip with its real bumps and M8 and M9 mesh,
  to the feed points of section 6.
