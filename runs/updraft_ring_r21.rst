=========================================================
updraft_ring R21: the segment on R18 to its final layout
=========================================================

1 Run
=====

R21 is the segment built by ``make`` from its floorplan to its final layout
and sign-off run, on the views of the stop of R18, on commit ``1a4d3f9``
(the trunks of R20, the clock aims of ``7ba84f0`` and the ECO stage's last
step, the trim of each stop's aclk pin). It ran in a separate checkout with
its own build folder, at 8 threads, beside other runs. The segment's netlist
from synthesis is R20's.

2 Stages
========

Each figure is the loaded corner's worst slack of the segment with the
stop's Liberty view, before and after the pass's repair (ps).

==================================  ===================  ==================
Stage                               Setup SS             Hold
==================================  ===================  ==================
Placement (ideal clocks)            -94.0
Tree stage, then its repair         -164.2 to +9.5       +8.0 (FF)
Route stage, setup pass             -123.4 to -78.3      -5.5 (SS)
Route stage, hold pass                                   -25.0 to -13.1 (FF)
Route stage, route pass             -65.9 to -83.6       +9.1 (SS)
Detailed route                      0 violations
Post-route, on the route's SPEF     -36.3 to +10.1       -16.8 to +8.0 (FF)
Post-route, route of every net      -52.2                +16.7 (SS)
ECO: 165 cells to SLVT, setup pass  -3.3 to +10.9        -2.3 (FF)
ECO: hold pass and route (91 nets)                       -2.3 to +5.1 (FF)
ECO: second hold pass and route                          -13.1 to +5.4 (FF)
ECO: aclk trim (2 swaps)            +4.3                 +19.1 (SS)
==================================  ===================  ==================

The route stage's setup pass lost 45 ps less to its new global route than
R19's (-78.3 against -185.9 ps). Every route after the tree stage ended with
no router violation.

3 Clock pins and means
======================

The tree stage's global route put the stops' rclk pins at 439.4 to 441.6
ps and their aclk pins 77.3 to 84.5 ps later. After the ECO stage's last
route the distances were 72.4 to 83.0 ps; the trim swapped
``clock_aclk_west_repeater`` to R and ``clock_aclk_stop1`` to SL, which
gave 80.2 to 85.1 ps:

::

    after the trim: u_stop0 slow  rclk pin  430.5 ps, aclk pin  515.6 ps, apart  85.1 ps
    after the trim: u_stop1 slow  rclk pin  430.7 ps, aclk pin  513.7 ps, apart  83.0 ps
    after the trim: u_stop2 slow  rclk pin  416.4 ps, aclk pin  499.3 ps, apart  82.9 ps
    after the trim: u_stop3 slow  rclk pin  418.0 ps, aclk pin  498.2 ps, apart  80.2 ps

4 Flat timing of the final layout
=================================

``scripts/flat_timing.tcl`` on R21's final netlist and SPEF with R18's in
each stop, each mode and corner in a session of its own:

::

    func  slow    setup WNS    -57.7 ps  TNS   -31891.0 ps
    func  slow    hold  WNS      9.8 ps  TNS        0.0 ps
    func slow aclk          14951    683.1    659.6    709.8     50.1  678 to 750
    func slow pclk             17    673.5    673.0    674.1      1.1  678 to 750
    func slow rclk          29831    618.9    595.3    691.5     96.1  565 to 625
    func slow aclk to rclk  74796    -96.8    -27.8  (stop 0, u_ingress entry to u_queue_east entry)
    func slow pclk to aclk      4      2.0      2.2
    func slow pclk to rclk    260    -74.3    -42.2
    func slow rclk to aclk   9488    -24.9     88.8  (stop 0, u_egress.first_valid to write_select[0])
    func slow rclk to pclk      9     28.4     36.8
    func  typical setup WNS    138.7 ps, hold WNS  -3.0 ps
    func  fast    setup WNS    187.0 ps, hold WNS -11.0 ps
    shift slow    hold  WNS    -71.7 ps  TNS  -232842.7 ps
    shift fast    hold  WNS    -47.0 ps  TNS  -156052.3 ps

The shift-mode misses were the functional D paths of scan flip-flops (the
egress half-0 stage into the egress entries), which the kit's Liberty
checks though scan_en holds every SDFH on SI in shift. The script now sets
those D checks false in shift mode (the scan links and every other register
stay timed); run again on R21:

::

    shift mode: D pins of scan flip-flops set false: 44761
    shift slow    hold  WNS      9.8 ps  TNS        0.0 ps   flat_timing: PASS shift slow
    shift typical hold  WNS     -3.0 ps  TNS      -12.0 ps
    shift fast    hold  WNS    -11.0 ps  TNS     -483.0 ps

Met at SS: the rclk mean (618.9 ps) and the aclk mean (683.1 ps) in their
windows, the skew in each domain (rclk 96.1 ps, aclk 50.1 ps) and every
crossing pair (worst -96.8 ps) within 100 ps. Missed:

- setup inside the stops, from aclk registers to rclk registers (-57.7 ps):
  the stop of R18 is closed without the aclk offset on the setup side
  (*updraft_ring R20*, section 5; *ring_stop R22*);
- the pclk mean, 673.5 ps, 4.5 ps under its window (its aim is now 10 ps
  later, ``aecd6d9``);
- hold at FF (-11.0 ps) and TT (-3.0 ps) in both modes, from the stops'
  eject flit registers (``u_arbiter.eject_flit_q``) into the register files'
  write data, and at FF on the AXI4-Lite inputs (-6.5 ps), all of which the
  segment's own sign-off, with the stops' views, finds met (+3.1 ps at FF);
  the difference between the views and flat timing on the stops' outputs is
  not traced, and the AXI4-Lite inputs' budget counts from the mean aclk
  register, which flat timing takes over the stops' registers too;
- shift-mode hold at SS before the script's change above (-71.7 ps), which
  was no real path: the stop has no scan link between its rclk and aclk
  trees (on R18: 5,734 links within rclk, 3,497 within aclk, 8 from ports).

5 Sign-off of the segment
=========================

``signoff run signoff/updraft_ring.toml`` on the final layout, the stops
timed by R18's views, verdict SIGNOFF FAIL (22 checks passed):

::

    setup_slack_ns 0.004273 (func SS), hold_slack_ns 0.00308 (func FF)
    slack       pass, but its pending row named nothing that failed
    electrical  open: 30 pins over the 320 ps slew limit at SS in both modes,
                worst hold16937/Y 393.2 ps (13 of the 30 are hold cells)
    clocks      fail: clock slew 72.16 ps at TT (at most 60) on
                g_stop[2].u_eject_buffer.release_flit[49] CLK, 1 of 7823 pins
    power, ir, levels
                error: no file build/backend/signoff_ring_stop/report.json
    record      fail: runs/signoff.csv holds R16's figures

Setup and hold met at every corner in both modes with the stops' views
(+4.3 ps and +3.1 ps), for the first time on a routed segment. The power,
IR and levels checks read the stop's own sign-off report, which the
separate build folder of this run lacked; ``signoff run --only power,ir``
with R18's report copied in is given in section 7. The signoff.csv record
is R16's, the last run recorded.

6 Layout
========

``scripts/check_layout.tcl``: SLVT 14.4% of 48,281 cells (at most 32%),
channels between the stops 8.64 um (at most 10 um). Cells by kind are in
the specification's sizing section (segment column). The picture:

.. image:: images/updraft_ring_r21_final.png

7 Power and IR
==============

``signoff run signoff/updraft_ring.toml --only power,ir`` in the same
checkout, with the stop's sign-off report of R18 copied into its build
folder:

::

    PASS  power        3 of 3 items passed (power_mw=185.63)
    FAIL  ir           1 of 2 items passed
            drop/VDD: 1.823 % (at most 2), 12.8 mV at clock_rclk_delay25412809 (414.045, 34.83)
            drop/VSS: 2.0121 % (at most 2), 14.1 mV at clock_rclk_delay13612691 (414.045, 35.1)

The worst drop lies at a cluster of the clock tree's delay chain buffers
under stop 2: the tree stage inserts each chain at its first load, and
legalization packs its buffers side by side, each switching every ring
cycle. R16's drop was 1.82% and 1.87%.


8 Hand-off check
================

``make handoff`` in the same checkout wrote R21's LEF and Liberty views
(one session a corner) and ran ``scripts/check_abstract.tcl`` against flat
timing of R21 with R18 at each corner; it fails at all three, as on R16:

::

    slow     timed flat, no arc in abstract     4789
    slow     match                              3778
    slow     over tolerance                       40
    slow     worst difference -74.3 ps, scan_in[5] setup_fall
    fast     worst difference -51.1 ps, scan_in[5] setup_fall

The ports without an arc are those timed to aclk and pclk, which the block
makes inside itself; the scan_in differences are not traced.
