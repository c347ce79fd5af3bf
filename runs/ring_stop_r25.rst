=====================================================
ring_stop R25: R23's route with the two flow changes
=====================================================

1 Run
=====

R25 is the stop of commit ``86a14fd`` (the ECO stage's swap rounds up to
15, a 10% slew and capacitance margin in the post-route repair), built by
``make`` from R23's route stage onward in a copy of R23's build folder,
since the stages before it did not change. Its sign-off ran with
``--record``, with the pending rows of the segment only.

2 Stages
========

==================================  ==================  ==================
Stage                               Setup SS (ps)       Hold FF (ps)
==================================  ==================  ==================
Post-route, on the route's SPEF     -12.5 to +15.7      -7.2 to +12.0
Post-route, route of every net      -57.0               +2.1
ECO stage (10 capture cells and     -5.6 (sign-off)     +2.5 (sign-off)
53 others to SLVT, 7 rounds)
==================================  ==================  ==================

The swap rounds changed 32, 4, 5, 5, 3, 4 and 0 cells and stopped on their
own, two rounds past R23's limit.

3 Sign-off
==========

``signoff run signoff/ring_stop.toml --record``: SIGNOFF FAIL, 25 checks
passed, and only the slack check failed:

::

    FAIL  slack  setup/func/SS: -0.005603 ns (at least 0), ring_west_in_flit[299] to
                 u_lane_west.slot_general_in_order$_SDFF_PP0_/D; 2 of 18547 endpoints miss
    PASS  electrical   13 of 13 items passed
    figures: hold_slack_ns 0.0025, utilisation_pct 54.12, ir_drop_pct 0.453

The margin in the post-route repair cleared R23's slew misses at FF. The
swap loop ended on its own with the same two endpoints 5.6 ps short: a ring
input's path into the in-order decision, whose cells the swaps had already
taken to SLVT, so the last 5.6 ps need a change of the path (sizing on the
routed database, or the ring input's budget at the end stops), not more
swaps. The 30 figures that ``--record`` writes went to the run's own
checkout only: the project's record stays R18's, since R25 did not pass.

4 Layout
========

``scripts/check_layout.tcl``: utilization 53.78% of 10,316 um2 (target
54%), SLVT 7.3% of 30,608 cells.
