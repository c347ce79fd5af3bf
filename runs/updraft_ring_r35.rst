========================================================================
updraft_ring R33 to R35: the throttle clocks and hold at the stops' pins
========================================================================

1 Runs
======

R28 (``runs/updraft_ring_r28.rst``) left three project checks open: flat
timing (setup -7.0 ps at SS, hold -13.7 ps at FF), the pclk-to-rclk pairs
(-158.7 ps against the target of 100 ps) and, behind both, the throttle
registers' clocks. R33 to R35 are trials of the last ECO stage
(``flow/scripts/eco_last_updraft_ring.tcl``) on R28's ECO database: each is
the last ECO, the final database and the GDS, by ``make`` at 8 threads in a
copy of R28's build folder (R23's stop views, R26's stop), then the
project's flat timing (``scripts/flat_timing.tcl``, each mode and corner in
a session of its own, with R26's stop netlist and parasitics in each stop).
R35's script is the one on main since ``2bf5742``.

2 What the stage changes
========================

Throttle clocks. The tree stage hangs the four throttle registers, which sit
under the stops' ``config_throttle`` pins, on the pclk leaves of the power
sideband. R28's layout at SS (the segment's own timing), read for this
record::

    clkbuf_1_0_1_power_clock/Y (BUFx12, x 242 um)      682.4 ps
    clock_pclk_throttle18380/Y (BUFx4, x 90 um)        806.2 ps   (123.8 ps, 150 um of leaf wire)
    u_power_sideband.throttle[0]/CLK                   806.3 ps

- R33: a throttle register more than 60 um from its leaf buffer is fed
  from the net one level up the tree, through BUFx12 repeaters at most
  90 um apart and a BUFx4 beside its clock pin. The repeaters took 61 to
  68 ps a hop (one repeater net was routed with a detour down to the
  segment's lower edge), and throttle[0] came at 790.6 ps.
- R34: the tap is taken as far up the tree and its root delay chain as the
  branch allows: the latest net whose arrival lies 0.75 ps a um of branch
  length before an aim of 700 ps at SS, and a repeater stands beside the
  tap's driver. Both far registers were fed from the root chain's
  ``clock_pclk_delay231`` net (493.2 ps, branches of 249 and 248 um) and
  came at 709.5 and 701.2 ps.
- R35: every throttle register gets such a branch (the near ones from one
  level up, 61 and 63 um): 694.4, 709.4, 709.9 and 711.4 ps.

Hold. R29 (a trial in R28's record) raised the fast pass's hold aim to
6 ps and gave the register files' write clocks 15 ps more hold uncertainty;
after eight clock-branch swaps stop 3's bank 1 still read -5.3 ps. Since
R33 the pass before the route (``fast_slew``) makes those clock-branch
swaps first and puts a BUFx2 delay buffer beside each write pin that still
misses and that a stop's output drives straight (R35: four, all on stop 3's
banks 0 and 1). R35 also aims 8 ps higher on paths that start or end at a
stop's pins.

3 Results
=========

Flat timing (ps; SS setup and hold, FF hold; worst pclk-to-rclk pair at SS)::

    Run    Setup SS   Hold SS   Hold TT   Hold FF   pclk-to-rclk   pclk mean   Verdict
    R28    -7.0       +5.9      -4.3      -13.7     -158.7         712.5       FAIL
    R33    -2.7       +6.2      +3.4      -2.8      -141.9         706.2       FAIL
    R34    +5.0       +5.7      +3.0      -2.4      -72.0          692.6       FAIL (FF hold)
    R35    +5.0       +6.9      +3.5      -1.8      -68.6          690.3       FAIL (FF hold)

R35's clock figures from flat timing, functional mode (ps)::

    Corner  Domain  Mean    Min     Max     Skew
    SS      rclk    619.7   587.9   673.8   85.8
    SS      aclk    685.1   671.6   710.5   38.9
    SS      pclk    690.3   650.0   703.4   53.4
    TT      rclk    459.9   432.7   502.5   69.8
    FF      rclk    368.8   344.8   403.8   59.0

    Crossing pairs (earliest to latest)   SS              TT              FF
    aclk to rclk                          -83.6 / -17.0   -56.3 / -10.4   -42.9 / -6.1
    pclk to aclk                          12.1 / 28.4     5.5 / 20.3      1.2 / 21.5
    pclk to rclk                          -68.6 / -31.0   -52.1 / -21.5   -42.0 / -7.8
    rclk to aclk                          1.8 / 86.6      -5.7 / 61.2     -9.7 / 47.8
    rclk to pclk                          45.2 / 58.7     28.3 / 40.9     19.6 / 31.8

Every mean lies in its window at SS and every skew and pair within 100 ps.
Shift mode passes at each corner (hold +21.5, +11.0, +3.5 ps); there the
scan clock's registers spread over 122.5 ps at SS (93.0 TT, 74.0 FF), since
the tree keeps the divided clocks' offset after rclk in shift mode too; the
flat timing script judges skew in the functional mode only.

R35's FF hold misses, from ``func_fast_hold.rpt``: ten endpoints inside
stop 1's ingress from ``agent1_in_data`` (-1.8 to -0.1 ps), the register
file block's ``batch[1]`` from stop 1's ``event_packet_in`` (-1.7 ps), and
two ring flit inputs into stops 0 and 3 (-1.0 and -0.6 ps). The segment's
own timing at FF, with the views of the same stop (R26's), read these pins
at +18.6 to +20.6 ps, +13.2 ps and +7.6 ps: flat timing reads hold at the
stops' pins 8 to 22 ps worse than the views do. With R23's views, which
the segment was built on, the ring flit pins read +22.9 and +15.7 ps, 15 ps
higher than with R26's.

Last ECO stage of R35 (each pass's own figures, stops' views)::

    Pass                                            Setup SS   Hold FF
    Start (R28's ECO database)                      -44.3      -3.9
    slow: throttle branches, resizer, rounds        +5.2
    fast_slew: 4 delay buffers at write pins                   (new nets unrouted)
    route: 161 nets, 0 violations, 8 minutes
    slow_swap                                       +5.3
    fast: 66 endpoints mended by swaps                         +3.5
    Report at SS / TT / FF                          +5.3       +3.5 (FF), +11.0 (TT)

Slew: 0 pins over 320 ps at each corner.

4 Sign-off
==========

R35's sign-off ran on commit ``2bf5742`` (the last ECO script of R35 and
no other change to the flow) in R35's build folder, which holds R26's stop
with the report of its sign-off on the same GDS, with ``--record``:
**SIGNOFF PASS**, 29 checks passed, 61 minutes (15 cores shared with a
stop build and a trial). Excerpt of its output::

    PASS  slack        42 of 42 items passed, 409 s
    PASS  electrical   13 of 13 items passed, 407 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  lvs          7 of 7 items passed, 854 s
    PASS  drc          3 of 3 items passed, 2063 s
    PASS  clocks       16 of 16 items passed, 3623 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS updraft_ring: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures against R28's (``runs/signoff.csv``)::

    Figure                 R28        R35
    setup slack (SS)       +5.0 ps    +5.6 ps
    hold slack (FF)        +2.2 ps    +3.5 ps
    clock slew (TT)        45.1 ps    45.7 ps (limit 60)
    IR drop VDD, VSS       1.95%, 1.97%   1.95%, 1.97% (limit 2%)
    power                  252.4 mW   252.5 mW
    cell area              6,958.7 um2  6,960.8 um2
    wire length            441,167 um   442,224 um

The layout check (``scripts/check_layout.tcl``) passes: SLVT 7,160 of
48,904 cells (14.6%), channels 8.64 um. Placed cells by kind
(``scripts/cell_table.tcl``): 57,571, of which 2,293 clock tree buffers
and 4,540 hold cells (R28: 2,285 and 4,536).

.. image:: images/updraft_ring_r35_final.png

5 Trial R36: the sign-off's stop views and a higher aim at the stops' pins
==========================================================================

R35's flat hold misses sit at the stops' pins, which the segment's own
timing reads 8 to 22 ps better than flat timing does (section 3). R36 ran
the last ECO stage on R28's ECO database by hand: the commands of ``make``'s
recipe, with the stops' views of R26 (the views that the sign-off command
and a clean ``make signoff`` read) in place of R23's, so that every stage
before it stays as it was. Its script aims 22 ps higher on paths at a stop's
pins (28 ps against 6), and the pass before the route puts a BUFx2 delay
buffer at the last segment pin of such a path under that aim when no cell
of the path can take a slower flavour, if the pin's driver keeps 40 ps of
slow-corner slack.

The first attempt stopped in the pass before the route with a segmentation
fault in ``Properties::getProperty``: it read path points after the delay
buffers at the register files' pins had changed the netlist. The paths are
now read before that pass changes anything, and the run went on from that
pass.

Results (stage reports with R26's views; flat timing as in section 3)::

    Pass / check                          Figure
    fast_slew                             3 buffers at write pins, 3 at the stops' pins
                                          (batch[1], batch[0], stop 2's credit_resv_valid)
    route                                 0 violations
    fast: endpoints under the aims        429, then 209 that no swap could mend
    Report SS / TT / FF                   setup +5.2, hold +3.5 (FF), +11.1 (TT)
    Throttle clocks at SS                 708.0, 709.6, 709.9, 752.0 ps
    Flat SS                               setup +7.1, hold +14.0, pclk to rclk -106.9 (FAIL)
    Flat TT                               hold +7.2 (PASS)
    Flat FF                               hold -0.5 on one endpoint (FAIL)
    Flat shift SS                         PASS

The one FF miss is stop 3's ``u_lane_west.slot_flit[217]`` from
``ring_west_in_flit[217]``, whose only segment cell, its input buffer, the
fast pass took to the regular threshold; flat timing wants 0.5 ps more. The
pair miss is throttle[3]: the same branch as R35's (three repeaters from
the root chain's ``clock_pclk_delay231`` net) came 40.6 ps later than on
R35 after its route, and its pairs into stop 3 reached -106.9 ps. R36 is not
signed off.
