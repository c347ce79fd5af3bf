=============================
Release 1.0: the release runs
=============================

1 Runs
======

Release 1.0 is the stop of run R26 and the segment of run R28, both signed
off, released from their build folder (R28's, which holds the stop's final
layout and its own sign-off report) without a rebuild. Both runs started at
22:39 UTC on commit ``839389d``, in the project's checkout, side by side:

::

    signoff run signoff/ring_stop.toml -j 6 --release --out build/release/ring_stop
    signoff run signoff/updraft_ring.toml -j 8 --release --out build/release/updraft_ring

================  ============================================  ===========
Level             Verdict                                       Time
================  ============================================  ===========
``ring_stop``     SIGNOFF PASS: 28 passed; not applicable:      16 minutes
                  frozen, macros, antenna, rebuilt, levels,
                  faults
``updraft_ring``  SIGNOFF PASS: 30 passed; not applicable:      59 minutes
                  frozen, antenna, rebuilt, faults
================  ============================================  ===========

Under ``--release`` the record check compares each level's figures with
``runs/signoff.csv`` and passed at both levels (32 figures for the stop, 31
for the segment); every other check gave the figures of the sign-off runs
in *ring_stop R26* and *updraft_ring R28* (segment: setup +5.0 ps at SS,
hold +2.2 ps at FF, IR 1.95% and 1.97%, clock slew at TT 45.1 ps).

2 What the release does not rest on
===================================

- A ``make signoff`` from a clean checkout with an empty build folder has
  not been run. The segment's layout was built by ``make`` stage by stage
  over several runs (R24's route stage on R23's stop views, R26's
  post-route, R27's ECO, R28's last ECO), each stage up to date by the
  content of its inputs, so the committed flow reproduces each stage from
  the one before it; a clean rebuild of both levels has not been timed.
- The project's own checks that the sign-off command does not make stay
  open: flat timing of both levels (setup -7.0 ps at SS, hold -13.7 ps at
  FF and -4.3 ps at TT), the pclk-to-rclk pairs (-158.7 ps against 100 ps)
  and the abstract check of the segment's views, each with its row in
  ``signoff/pending``.
