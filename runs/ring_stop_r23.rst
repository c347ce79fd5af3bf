=================================================================
ring_stop R23: the stop closed for the segment's offset both ways
=================================================================

1 Run
=====

R23 is the stop built by ``make`` from synthesis to sign-off on commit
``52a32f8``, in a separate checkout and build folder, at 8 threads beside
other runs: the RTL with the configuration stage (the stop ID, lap limit
and tag wait taken into rclk registers, specification section 15, review
row DR-32), and the constraints with the segment's aclk offset on the
setup side (136 ps from aclk to rclk) and ``config_throttle`` closed to 150
ps. A first start on ``3b68d52`` (the configuration stage and the offset,
the throttle input still at 400 ps) was stopped after its tree stage, which
missed setup by 66.6 ps on paths from ``config_throttle`` to the inject
queues' clock gates.

2 Stages
========

==================================  ==================  ==================
Stage                               Setup SS (ps)       Hold FF (ps)
==================================  ==================  ==================
Tree stage, after its repair        +4.1                +3.3
Route stage, global route           -28.7               +1.3
Post-route, on the route's SPEF     -12.5 to +15.4      -7.2 to +12.0
Post-route, route of every net      -47.8               +2.1
ECO stage (8 capture and 34         -9.3 (sign-off)     +2.2 (sign-off)
other cells to SLVT, 5 rounds)
==================================  ==================  ==================

The route of every net in the post-route stage lost 63 ps of setup against
its own estimate, the first such loss this large at the stop, and the ECO
stage's threshold-voltage swaps recovered most of it.

3 Sign-off
==========

``signoff run signoff/ring_stop.toml``: SIGNOFF FAIL, 24 checks passed.

::

    slack       setup/func/SS: -0.009313 ns, ring_west_in_flit[299] to
                u_lane_west.slot_general_in_order; 2 of 18547 endpoints miss
    electrical  slew/func/FF and slew/shift/FF: 29 pins over; worst
                _20279_/A2 0.3409 ns (at most 0.32)
    record      bench_starved_inject_wait_cycles: 54, recorded as 50

Hold is +2.2 ps, utilization 54.11% (the sign-off's figure), IR 0.45%. The
two setup endpoints are a ring input's path into the in-order decision; the
ECO stage's swap loop stopped at its limit of five rounds while still
swapping (20, 4, 4, 4 and 2 cells). The 29 pins share one net, a
placement buffer (BUFx10) that drives 81 gates, over the limit at FF only
after the post-route stage's route. The record figure changed with the
``starve`` run's wait of 20 cycles (section 2 of *Bench: surviving
mutants*); a passing run with ``--record`` writes it. Both flow causes are
answered in commit ``86a14fd`` (swap rounds up to 15, a 10% slew and
capacitance margin in the post-route repair), built as R25 from R23's
route.

4 Layout
========

``scripts/check_layout.tcl``: utilization 53.77% of 10,316 um2 (target
54%), SLVT 7.3% of 30,596 cells. The outline is R18's, 146.88 x 73.44 um.
