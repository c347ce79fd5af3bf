=========================================================================
updraft_ring R37: the last ECO stage on the sign-off's stop views
=========================================================================

1 Run
=====

R37 is R28's ECO database (as for R33 to R36, *updraft_ring R33 to R35*)
through the last ECO stage of commit ``5f8844c``, then the final database
and the GDS, at 8 threads. Its stage times the stops through the views of
R26's routed stop, the views that the sign-off command reads and that a
clean ``make signoff`` builds the segment on, while every stage before it
was built on R23's stop views. The stage was run by its recipe's commands
before the make variable that now names its views existed; with that
variable ``make`` gives the same commands (compared line by line; the
final stage, which loads no Liberty, differs only in the views it is
handed)::

    make STOP_VIEWS=<R23's stop views> ECO_LAST_VIEWS=<R26's stop views> updraft_ring-gds

That command, run on commit ``7ca19f6`` in a copy of R37's build folder as
it stood before the stage, rebuilt only the last ECO stage, the final
database and the GDS (26 minutes), and gave a final DEF and netlist
identical to R37's, and a SPEF identical after its header.

What the stage does beyond R35's (``5f8844c``):

- Hold at a stop's pins is aimed 22 ps above the aim of 6 ps (R35: 8 ps),
  the gap that R35's layout showed between flat timing and the views of
  the same stop (20.4 to 21.1 ps on agent inputs into stop 1, 14.9 ps into
  the register file block's batch counter, 8.2 to 8.6 ps on ring inputs).
- Before the route, a path at a stop's pins under 16 ps that slower
  flavours of its segment cells cannot take to that aim, at about 4 ps a
  step, gets a BUFx2 delay buffer at its last pin in the segment, if that
  pin's driver keeps 40 ps of slow-corner slack: 91 buffers on R37, and 3
  at the register files' write pins. The paths are read before the pass
  changes anything (R36's first attempt stopped on a segmentation fault
  when it read them after the write-pin buffers).
- The throttle registers' taps are aimed at 680 ps at SS (R35: 700 ps),
  since R36 showed the same branch 40.6 ps later after another route.

2 The stage
===========

::

    Pass                                            Setup SS   Hold FF
    Start (R28's ECO database, R26's views)         -44.3      -3.9
    slow: throttle branches (taps at 472.5, 626.4,  +5.1
      588.2 and 493.0 ps), resizer, rounds
    fast_slew: 3 + 91 delay buffers
    route: 343 listed nets, 0 violations, 10 minutes
    slow_swap: rounds                               -8.6 to +5.4
    fast: swaps                                                -3.9 to +3.5
    Report at SS / TT / FF                          +5.4       +3.5 (FF), +8.9 (TT)
    Throttle clocks at SS                           693.0, 713.3, 714.1, 709.1 ps

3 Flat timing
=============

``scripts/flat_timing.tcl`` with R26's stop netlist and parasitics in each
stop, each mode and corner in a session of its own (ps)::

    Mode   Corner  Setup    Hold    Verdict
    func   SS      +4.4     +14.4   PASS
    func   TT      +142.6   +8.9    PASS
    func   FF      +210.7   +0.7    PASS
    shift  SS      +4960.9  +20.9   PASS
    shift  TT      +5180.8  +8.9    PASS
    shift  FF      +5277.1  +3.5    PASS

    Clock figures at SS, functional mode
    Domain  Mean    Min     Max     Skew   Window
    rclk    619.7   588.0   673.9   85.9   565 to 625
    aclk    684.9   671.6   710.2   38.7   678 to 750
    pclk    694.5   649.1   705.8   56.7   678 to 750

    Crossing pairs (earliest to latest)   SS              TT              FF
    aclk to rclk                          -83.5 / -16.8   -56.1 / -10.3   -42.7 / -5.9
    pclk to aclk                          10.3 / 29.1     7.3 / 17.9      2.3 / 19.4
    pclk to rclk                          -72.0 / -30.1   -50.2 / -23.9   -40.8 / -9.9
    rclk to aclk                          1.7 / 86.5      -5.7 / 61.0     -9.7 / 47.6
    rclk to pclk                          47.6 / 61.1     29.7 / 42.4     20.7 / 33.1

In shift mode the scan clock's registers spread over 122.2 ps at SS, 92.8
ps at TT and 73.8 ps at FF; the script judges skew in the functional mode
only.

The layout check passes (SLVT 7,160 of 48,995 cells, 14.6%; channels
8.64 um). Placed cells by kind: 57,662 (hold cells 4,630 against R35's
4,540; clock tree buffers 2,294).

4 Sign-off
==========

R37's sign-off ran on commit ``5f8844c`` in R37's build folder, which holds
R26's stop with the report of its sign-off on the same GDS, with
``--record``: **SIGNOFF PASS**, 29 checks passed, 75 minutes (15 cores
shared with a stop build and a release run). Excerpt of its output::

    PASS  electrical   13 of 13 items passed, 551 s
    PASS  slack        42 of 42 items passed, 552 s
    PASS  lvs          7 of 7 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1523 s
    PASS  drc          3 of 3 items passed, 2840 s
    PASS  clocks       16 of 16 items passed, 4495 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS updraft_ring: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures against R35's (``runs/signoff.csv``)::

    Figure                 R35            R37
    setup slack (SS)       +5.6 ps        +5.4 ps
    hold slack (FF)        +3.5 ps        +3.5 ps
    clock slew (TT)        45.7 ps        45.7 ps (limit 60)
    IR drop VDD, VSS       1.95%, 1.97%   1.95%, 1.97% (limit 2%)
    power                  252.5 mW       252.5 mW
    cell area              6,960.8 um2    6,967.6 um2
    wire length            442,224 um     442,372 um

R37 is signed off and passes the project's flat timing in every mode and
corner; it has not been through ``signoff run --release`` (release 1.1 is
R35).

.. image:: images/updraft_ring_r37_final.png
