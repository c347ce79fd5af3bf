==================================================================
updraft_ring R26: the segment on the committed stop, final layout
==================================================================

1 Run
=====

R26 is the segment built by ``make`` from R24's route stage onward, in a
copy of R24's build folder, at 8 threads beside other runs, on the views of
R23's stop (R26's stop is R23's with the post-route and ECO changes of R25
and R26, and has the same pins). The post-route stage ran on commit
``130b9be`` and the ECO stage and everything after it on ``b20cca0``. Its
flat timing, clock report and sign-off read R26's stop, which passed
sign-off (*ring_stop R26*). Three starts of the ECO stage were stopped:
two on R24's post-route database, whose detoured nets made any repair
there moot, and one on a detour step that reused the post-route stage's
own guides (section 3).

2 Stages
========

Each figure is the loaded corner's worst slack of the segment with the
stop's Liberty view, before and after the pass's repair (ps).

==================================  ===================  ==================
Stage                               Setup SS             Hold FF
==================================  ===================  ==================
Post-route, on the route's SPEF     -64.2 to +10.4       -10.3 to +8.0
Post-route, route of every net      123 detoured nets
ECO: detour step                    122 to 11 detoured
ECO: 128 cells to SLVT              -60.4 to -40.0       -12.0
ECO: setup pass (35 buffers, pclk   -40.0 to +4.0
and clock-cell moves)
ECO: hold pass (393 hold cells),                         -12.0 to +5.0
route of every net, detour step     39 to 11 detoured
ECO: second hold pass (7 cells),                         -38.4 to +5.1
route of every net, detour step     38 to 11 detoured
ECO: aclk and pclk trim             -85.4                +8.0 (SS)
==================================  ===================  ==================

The second hold pass stopped on congestion in its incremental global route
(GRT-0116) after placing its 7 cells; the route is only there to give the
repaired nets their parasitics before the route of every net, so it now
may end with congestion (``e83abb2``). The ECO stage was then resumed by
hand from that pass, with the recipe's own commands, since nothing before
it changed with the fix, and the stage's content hash written as ``make``
writes it.

The -85.4 ps is new in the trim's reading, on the second hold pass's
route. It is a clock gate's enable in stop 1's reorder table,
``_54011_/ENA``, behind an HB3xp67 hold cell (89.7 ps at SS) that the first
hold pass put at the output of ``g_stop[1].u_reorder_table.search_source[3]``.
The hold passes load the fast corner only and so see no setup at SS, and
HB3xp67 had replaced HB1xp67 there since ``aecd6d9`` to keep hold cells off
the slew limit at SS. Commit ``c31cee9`` goes back to HB1xp67 and holds
every slew in those passes to 160 ps; it is not yet built.

The pclk trim ran out of its chain: after the ECO's route the pclk mean
read 788.2 ps (715.1 to 808.5 ps), against 683.6 ps on R24's route, since
the two delay buffers ahead of the sideband's registers and the clock cells
spread over their rows added more than the 28 ps planned. All 19 chain
buffers went to SLVT, for a mean of 717.4 ps (644.3 to 737.7 ps), within
the window of 678 to 750 ps, with the throttle registers at 644.3 to 681.9
ps and the sideband's registers near 737 ps.

3 Detoured nets
===============

R24's ECO stage first read setup -1377 ps on its post-route database. Two
nets of stop 2's credit loop had 388 and 404 um of wire for pins 66 to 68 um
apart, mostly on M2 and M3: the route went from the credit register under
stop 2's pins east to the stop's corner, up its whole east edge, across its
top and down its west edge. ``flow/scripts/detours.tcl`` counts a net as
detoured when its wire is longer than 1.5 times the spanning tree of its
pins plus 30 um (nets of up to 50 pins, clock nets included). R24's and
R26's post-route databases held 123 such nets, 57 of them in the stretch
below stop 2 from x 350 to 400 um, with a median of 333 um of wire;
the route stage's database held 41, none longer than 135 um, and R21's
final layout 42.

The loops were already in the guides that the post-route stage's global
route wrote: the guide of the credit-loop net ran from x 314 to 463 um and
up to y 117 um. A global route of the same placement in a session of its
own, without the stage's timing libraries, gave that net a guide from x 326
to 392 um and up to y 41 um; why the stage's own global route differs was
not traced. Three ways of routing the detoured nets again were tried:

===================================================  ==================
New route of the detoured nets                       Detoured after it
===================================================  ==================
On the guides that the router had written back       122 of 123
On the stage's guides, in the stage's own session    122 of 123
On a new global route, in a session of its own       11 of 122
===================================================  ==================

The ECO stage now begins with the third (``detours_updraft_ring.tcl``) and
repeats it after each of its hold passes' full routes. On R26 the
credit-loop net then had 100 um of wire, stop 2's ``eject_take`` 70 um, and
the pclk leaf to ``throttle[0]`` 295 um (528 um before, for a spanning tree
of 278 um). The post-route stage's own attempt in its session, on
``130b9be``, ran in R26 and R27 and changed nothing; ``db9eb0e`` takes it
out.

4 Sign-off
==========

``signoff run signoff/updraft_ring.toml -j 8 --record`` on commit
``85ede30`` in the project's checkout, its build folder the run's, with the
segment's electrical, clock, IR and record rows taken out of the pending
list ahead of it: SIGNOFF FAIL, 26 checks passed, 57 minutes.

::

    FAIL  electrical  slew/func/SS: 63 pins over; worst hold16332/Y 0.4043 ns (at most 0.32)
                      slew/func/FF: 10 pins over; worst _51217_/B 0.3235 ns
    FAIL  slack       setup/func/SS: -0.08539 ns, g_stop[1].u_reorder_table.search_source[3]
                      to _54011_/ENA; 128 of 24263 endpoints miss, by 3.248 ns in all
                      hold/func/FF: -0.006918 ns, to g_stop[1].u_reorder_table.tag_valid[48]/SI;
                      4 of 24225 endpoints miss (TT: 1 endpoint, -0.000541 ns)
    FAIL  clocks      slew/func/TT: 154.09 ps (at most 60), u_power_sideband.throttle[3] CLK;
                      4 of 7823 pins over
    PASS  ir          VDD 1.95%, VSS 1.97% (at most 2%)
    figures: power_mw 252.39, utilisation_pct 75.57, wire_length_um 441740

Every other check passed: DRC, LVS, routing, power, the grid, equivalence,
gate simulation, RTL, bench, coverage, mutants (with the fill scenario of
``370b37e``), crossings, the constraint audits, levels and goals. The VSS
drop, R21's open item, now passes, with the stacks of clock cells spread
over their rows (R21: 2.01%). The slew misses at SS are hold cells, as on
R21, and the setup miss is section 2's. The clock slew at TT is new: the
pclk leaves reach the throttle registers under the stops' pins over up to
150 um of wire from the sideband's leaf buffers, with no buffer near them;
it is not yet answered. The figures that ``--record`` wrote were not taken
into the project's record, since the run did not pass.

5 Flat timing and clocks
========================

``scripts/flat_timing.tcl`` on R26's final netlist and SPEF with R26's stop
in each stop, each mode and corner in a session of its own (4 threads):

::

    func  slow    setup WNS    -85.4 ps  TNS    -3175.9 ps
    func  slow    hold  WNS      4.5 ps  TNS        0.0 ps
    func slow aclk          14951    678.2    659.8    705.4     45.6  678 to 750
    func slow pclk             17    717.5    644.4    737.8     93.4  678 to 750
    func slow rclk          29895    617.4    590.5    677.6     87.1  565 to 625
    func slow aclk to rclk  74060    -79.4      3.2
    func slow pclk to aclk      4     -6.2     31.5
    func slow pclk to rclk    260    -86.4    -31.3  (throttle[3] to stop 3's u_lane_east.out_valid)
    func slow rclk to aclk   9488    -14.2     82.4
    func slow rclk to pclk      9     82.8     95.2  (occupancy_ring[5] to occupancy[5])
    func  typical setup WNS  142.2 ps, hold WNS -1.2 ps
    func  fast    setup WNS  207.2 ps, hold WNS -8.4 ps
    shift slow    hold  WNS    8.0 ps;  typical -1.2 ps;  fast -8.2 ps
    flat_timing: FAIL func slow, aclk mean insertion 678.2 ps outside 678 to 750 ps

Every crossing pair at SS now lies within 100 ps: the throttle registers'
pairs into the stops moved from -109.1 ps (R24's route) to -86.4 ps. The
window of the aclk mean is 714 ps less 5%, 678.3 ps, so 678.2 ps misses it
by 0.1 ps; commit ``4878fad`` moves every clock 5 ps later at the end of
the ECO stage. The setup miss is section 2's. The hold misses at FF are
``g_stop[2].u_slot_manager.credit_resv_valid`` (-8.4 ps), register-file
write pins of stops 0 and 2 (-8.2 to -3.3 ps) and the scan input of
``g_stop[1].u_reorder_table.tag_valid[48]`` (-6.9 ps), the last also in
the segment's own sign-off. Not run on R26: the clock report script and
the views with their abstract check.

6 Layout
========

``scripts/check_layout.tcl``: SLVT 14.2% of 48,842 cells (at most 32%),
channels between the stops 8.64 um (at most 10 um); PASS.

.. image:: images/updraft_ring_r26_final.png
   :alt: R26 final layout: stops grey, register files blue, flip-flops red, logic green, buffers orange
