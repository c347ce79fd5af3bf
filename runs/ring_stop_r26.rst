==========================================================
ring_stop R26: the capture clock of the last two misses
==========================================================

1 Run
=====

R26 is the stop of commit ``6916e14``, built by ``make`` from R25's
post-route database onward in a copy of R25's build folder, at 4 threads
beside other runs: the ECO stage's swaps as before, then a new step in a
session of its own (``flow/scripts/eco_clock.tcl``) that gives the capture
register of a path still missing setup a slower twin of its leaf clock
buffer. The stages before the ECO stage did not change, and ``make`` found
their content hashes unchanged. Its sign-off ran twice with ``--record``:
once in the separate checkout, and once, after the two pending rows of the
stop had been removed, in the project's own checkout, where the command also
compares the locked limits.

2 ECO stage
===========

The swaps repeated R25's exactly: 10 capture cells, then 32, 4, 5, 5, 3, 4
and 0 cells in seven rounds, 53 in all. The new step then read, in its own
session:

::

    swapped slow  setup WNS    -8.1 ps TNS     -16.2 ps, hold WNS    16.9 ps
    swapped fast  setup WNS   154.4 ps TNS       0.0 ps, hold WNS     2.1 ps
    capture clock: clkbuf_leaf_117_rclk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R,
                   setup WNS -8.1 -> 1.1 ps, hold WNS 2.1 -> 2.1 ps
    capture clock slow  setup WNS     1.1 ps TNS       0.0 ps

The leaf drives 15 registers, among them the two capture registers of the
west lane's in-order decision; the smallest setup slack on the outputs of
those 15 was 145.5 ps before the swap (``u_arbiter.eject_flit_q[237]``), and
the smallest hold slack at their inputs 10.6 ps.

Tried first, on R25's swapped database, and not kept: a sizing repair of the
same path (``repair_timing`` with sizing and pin swaps only; its buffer
moves stopped on RSZ-0074 inside an incremental global route, and crashed
in the router's callbacks without one). It reached +6.0 ps on its own
estimate by resizing two buffers and swapping pins on three gates, which
left 9 nets to route again. The detailed route of those nets, with every
other wire kept, found 359 violations in its first pass over the whole
stop, 298 after its second, and stopped in its third on a pin without
access point (DRT-1231, the scan enable of ``u_lane_east.out_flit_q[259]``,
far from the changed cells), 50 minutes in.

3 Sign-off
==========

The first run, in the separate checkout: SIGNOFF FAIL, 25 checks passed;
the slack check failed only on its pending row (``nothing fails under the
pending row ring_stop:slack: remove the row``) and the record check on the
figures that it wrote. Setup +1.2 ps (func, SS) and hold +2.6 ps at
sign-off. The second run, on commit ``777bc80`` (the same stop flow, the two
pending rows removed, the record file holding the first run's figures) in
the project's checkout, whose build folder was the run's:

::

    SIGNOFF PASS ring_stop: 27 passed; not applicable: frozen, macros, antenna,
                 rebuilt, levels, faults, record
    PASS  lock   2 of 2 items passed
    figures: setup_slack_ns 0.001218, hold_slack_ns 0.002605, utilisation_pct 54.12,
             ir_drop_pct 0.453 (VDD; VSS 0.360), power_mw 16.547, cell_area_um2 5548

``--record`` wrote the same 30 figures as the first run; the record check
reads not applicable in a run that writes them. Setup is met by 1.2 ps at
SS, the thinnest margin of any passing stop so far (R18: +7.6 ps).

4 Layout and clocks
===================

``scripts/check_layout.tcl``: utilization 53.78% of 10,316 um2 (target
54%), SLVT 7.3% of 30,608 cells; PASS. ``make ring_stop-clock-report`` at
SS, TT and FF in both modes: every limit met (the stop's share: 50 ps of
skew in a domain, 40 ps for a crossing pair). Shift mode read the same
figures as functional mode at each corner. Functional mode:

::

    Corner  Domain or crossing   Registers or pairs   Mean    Min     Max     Skew or worst pair
    SS      rclk                 5755                 245.9   223.4   259.3   35.8
    SS      aclk                 3500                 234.4   223.6   249.9   26.3
    SS      aclk to rclk         18476                        -5.3    29.0    29.0
    SS      rclk to aclk         1164                         -22.4   8.3     -22.4
    TT      rclk                 5755                 179.4   164.2   188.9   24.7
    TT      aclk                 3500                 169.7   162.4   182.1   19.7
    TT      aclk to rclk         18476                        -0.5    22.9    22.9
    TT      rclk to aclk         1164                         -17.2   6.1     -17.2
    FF      rclk                 5755                 142.5   131.1   151.8   20.7
    FF      aclk                 3500                 133.4   127.0   143.9   17.0
    FF      aclk to rclk         18476                        1.4     20.2    20.2
    FF      rclk to aclk         1164                         -15.9   4.6     -15.9

.. image:: images/ring_stop_r26_final.png
   :alt: R26 final layout: flip-flops red, logic green, buffers orange
