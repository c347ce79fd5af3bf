=================================================================
updraft_ring R28: a last ECO stage of swaps on R27's ECO database
=================================================================

1 Run
=====

R28 is R27's ECO database (the ECO stage of ``4878fad`` on R26's
post-route database) taken through a new stage, the last ECO
(``flow/scripts/eco_last_updraft_ring.tcl``), then the final database and
the GDS, by ``make`` on commit ``f1067b7`` at 8 threads, in a copy of R27's
build folder with the stop's GDS of R26's sign-off. The post-route and ECO
scripts are back at the content that built R26 and R27 (``efcdc3c``), so
that every stage before the new one stays up to date by its content hash.
The segment is built on R23's stop views, as R24 to R27 were; the stop's
R26 views, which the sign-off command times the segment with, differ from
them by about 0.1 ps on the arcs read (``eject_flit[293]`` at SS: 363.59
against 363.46 ps at the smallest load).

2 The stage
===========

The ECO stage before it routes every signal net after each hold pass, and
on R27 that left setup -44.3 ps at SS (96 endpoints), hold -3.9 ps at FF,
slew over the limit on 80 pins at SS and 20 at FF, and clock slew at TT of
247.9 ps on the throttle registers. The last ECO repairs these mostly with
threshold-voltage swaps, whose three flavours of a cell share one layout
(the kit's LEF pins and GDS layers compared equal for all 212 cells), and
routes only what it must. Each pass has one corner loaded; figures are each
pass's own, with the stops' views (ps).

::

    Pass                                           Setup SS       Hold FF        Slew over 320 ps
    Start (R27's ECO database)                     -44.3          -3.9           80 (SS), 20 (FF)
    slow: resizer, swaps and sizing only           -9.6                          154 cells, 54 sized
    slow: rounds on each missing path              +5.2                          25 swaps (clock gates)
    slow: faster driver of each pin over 305 ps                                  0 (SS), 87 swaps
    slow: BUFx4 beside each throttle register      +3.1
    fast_slew: buffer for 28 far loads of one net                                0 (FF)
    route: 713 nets, 0 violations, 6 minutes
    slow_swap: rounds and slew again               -6.6 to +5.0                  0 (SS), 19 swaps
    fast: slower flavour on six paths, two delay                  -3.9 to +2.3   0 (FF)
      buffers of one register file's clock faster
    Report at SS / TT / FF                         +5.0           +2.3 (FF)      0 at each corner
                                                                  +8.9 (TT)

Of the 713 nets routed, 142 belong to the sized and added cells; the other
571 lost their wires when the slow pass's resizer swapped their cells'
flavours with the global router's incremental state set up, and the
detailed route took them too, since it routes every net without wires on
the guides it reads.

A first build of the stage (commit ``2f66d5e``) swapped flavours after the
route through the resizer as well. Its sign-off run, stopped after its
first checks, found 32 nets open (routing, LVS and parasitics checks): the
nets of the cells swapped after the route had lost their wires in the same
way, and nothing routed them again. Since ``f1067b7`` the passes after the
route change flavours in the database alone, without the router's state,
and each fails if a net has lost its wires (0 before and after on R28).
The same first build's flat timing, before the fix, put the pclk-to-rclk
pairs from ``throttle[0]`` at -158.7 ps, 34.8 ps worse than R27, the delay
of the new clock buffer and the leaf's slew at its input.

Trials on R27's final database, in sessions outside the flow, decided
three of the choices: a repeater halfway on the two long throttle branches
left 85.2 ps of clock slew at TT on ``throttle[3]`` and 70.0 ps on
``throttle[2]``, whose leaf net also runs 80 um the other way, and made
``throttle[3]``'s clock 50 ps later; the BUFx4 beside each register reads
9.5 to 21.2 ps. Sizing the 89-load net's driver from BUFx10 to BUFx16f left
its far pins at 307 ps at FF: the wire sets the slew there. The resizer's
buffering moves could not buffer a net of the routed database (RSZ-0075),
so the stage places its own buffer.

3 Sign-off
==========

``signoff run signoff/updraft_ring.toml -j 8 --record`` on commit
``f1067b7`` in the project's checkout, the build folder R28's, the stop's
report the one its own run wrote in the same folder (below): **SIGNOFF
PASS**, 29 checks passed, 50 minutes.

::

    PASS  slack        setup/func/SS +0.005025 ns, g_stop[1].u_reorder_table.search_seq[3] to _54103_/ENA
                       hold/func/FF +0.002165 ns, u_stop3/eject_flit[112] to the write data of
                       stop 3's bank 1 register file; hold/func/TT +0.00893 ns; shift mode alike
    PASS  electrical   slew 0 pins over at SS, TT and FF; worst 306.9 ps at SS (at most 320)
    PASS  clocks       clock slew at TT 45.1 ps (at most 60), 0 of 7823 pins over
    PASS  ir           VDD 1.9527%, VSS 1.9653% (at most 2%)
    PASS  routing      0 of 59198 signal nets open, 0 violations, 0 shorts
    PASS  lvs, drc, parasitics, placement, macros, grid, power (252.4 mW, workload, TT)
    PASS  bench, coverage, mutants (survivors listed), gatesim, equiv, rtl, structure, crossings
    PASS  levels       ring_stop: build/backend/signoff_ring_stop/report.json says PASS
    PASS  goals        die area 74,445 um2 (at most 77,030)
    SIGNOFF PASS updraft_ring: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the segment's 29 figures into ``runs/signoff.csv`` (setup
+5.0 ps, hold +2.2 ps, 252.4 mW, cell area 6,958.67 um2). Ahead of it, the
stop's own sign-off ran in the same build folder on ``efcdc3c``'s tree
(``signoff run signoff/ring_stop.toml -j 6 --record``): SIGNOFF PASS, 27
checks, with the figures of R26 unchanged, so that the levels check reads a
run on the stop's GDS in this folder (R27's failure of that check came from
a copied report).

4 Flat timing
=============

``scripts/flat_timing.tcl`` on R28's final netlist and SPEF with R26's stop
in each stop (4 threads, each mode and corner in a session of its own):

::

    func  slow     setup WNS  -7.0 ps   throttle[0] into stop 0's u_queue_west.g_entry[5].u_gate
    func  slow     hold  WNS  +5.7 ps
    func  typical  hold  WNS  -4.3 ps;  func fast hold WNS -13.7 ps (TNS -88.1 ps)
    func slow aclk   14951  mean 685.0  671.7 to 710.6  skew 38.9  (678 to 750)
    func slow pclk      17  mean 712.5  671.1 to 756.6  skew 85.5  (678 to 750)
    func slow rclk   29895  mean 619.4  594.1 to 673.3  skew 79.2  (565 to 625)
    func slow aclk to rclk  -83.8 to -17.8;  rclk to aclk 2.5 to 86.8;  rclk to pclk 63.7 to 76.3
    func slow pclk to aclk  -79.9 to 5.7;    pclk to rclk -158.7 to -53.1 (throttle[0] into stop 0)
    shift slow passes; shift typical and fast hold as in functional mode
    func typical means rclk 459.6, aclk 504.8, pclk 526.4; skew 61.3, 31.1, 82.1
    func typical pairs aclk to rclk -55.5 to -11.2, rclk to aclk -5.1 to 61.1,
                       pclk to rclk -125.5 to -30.0, pclk to aclk -68.8 to 13.4
    func fast    means rclk 368.5, aclk 401.8, pclk 420.2; skew 53.8, 26.5, 79.3
    func fast    pairs aclk to rclk -41.9 to -6.7, rclk to aclk -9.2 to 47.6,
                       pclk to rclk -106.7 to -15.3, pclk to aclk -63.9 to 15.4

The flat hold misses at FF are the stops' eject flit registers into the
register files' write data (-13.7 ps at stop 3's bank 1, where the views
give +2.2 ps) and, by less than 3 ps, ring and agent inputs into the stops.
The setup miss and the worst pairs come from ``throttle[0]``'s clock: its
leaf buffer drives it over a 150 um wire, which reaches the new clock buffer
79 ps after the leaf buffer with 238 ps of slew at SS, and the buffer adds
its own delay; ``throttle[3]`` is alike, 62 ps of wire. The buffers meet
the clock slew limit, which sign-off judges, and cost the pairs and the
flat setup, which it does not.

A trial, R29 (the same stage with the fast pass aiming at 6 ps everywhere
and at 15 ps more at the register files' write clocks, which took up to
eight delay buffers of each register file's clock branch faster), took flat
hold to -6.3 ps at FF and +3.5 ps at TT; flat setup stayed at -7.0 ps, and
its sign-off was not run.

A second trial, R30 (R28's stage with each throttle register more than
60 um from its leaf buffer moved beside it, and a BUFx4 halfway on its
output net, in place of the clock buffer), brought the four throttle
clocks to 676.9 to 685.4 ps at SS (R28: 716.2 to 806.3 ps) with 34 ps of
slew, but missed setup by 96.1 ps at SS on the stage's own report:
``throttle[0]`` into stop 0's ``config_throttle``, whose view asks 301.2 ps
of setup (the stop's clock gating behind it), now over 150 um of data wire
(167.5 ps from the register, 100.3 ps through the repeater). The registers
must stay by the stops; what is left for the pairs is a faster clock wire
to them (a wider rule or a higher layer on the leaf's long branch) or an
earlier tap of the pclk tree. Its sign-off was not run.

A third trial, R31 (R28's stage with a rule of double width and spacing,
``create_ndr -spacing *2 -width *2``, on the two leaf nets that feed the
throttle registers' clock buffers), did not route: the detailed route of
its nets stopped in its third iteration on DRT-1231 (no access point for a
scan input pin of stop 0's reorder table), with 321 violations left.

5 Layout
========

``scripts/check_layout.tcl``: SLVT 14.5% of 48,892 cells (7,072), channels
8.64 um; PASS.

.. image:: images/updraft_ring_r28_final.png
