=============================
Release 1.1: the release runs
=============================

1 Runs
======

Release 1.1 is the stop of run R26 and the segment of run R35, both signed
off, released from R35's build folder (which holds the stop's final layout
and its own sign-off report) without a rebuild. The runs were made in the
project's checkout, one after the other, the stop's on commit ``9a7ac56``
and the segment's on ``a864e1e``, which differs from it only in a run
record:

::

    signoff run signoff/ring_stop.toml --release --out build/release/ring_stop
    signoff run signoff/updraft_ring.toml -j 8 --release --out build/release/updraft_ring

================  ============================================  ===========
Level             Verdict                                       Time
================  ============================================  ===========
``ring_stop``     SIGNOFF PASS: 28 passed; not applicable:      16 minutes
                  frozen, macros, antenna, rebuilt, levels,
                  faults
``updraft_ring``  SIGNOFF PASS: 30 passed; not applicable:      75 minutes
                  frozen, antenna, rebuilt, faults
================  ============================================  ===========

Under ``--release`` the record check compares each level's figures with
``runs/signoff.csv`` and passed at both levels (31 figures for the
segment); every other check gave the figures of the sign-off runs in
*ring_stop R26* and *updraft_ring R33 to R35* (segment: setup +5.6 ps at
SS, hold +3.5 ps at FF, IR 1.95% and 1.97%, clock slew at TT 45.7 ps). The
runs shared the machine's 15 cores with a clean build and a trial, which
is why the segment's took longer than release 1.0's 59 minutes.

2 What the release does not rest on
===================================

- A ``make signoff`` from a clean checkout to the end: *Clean build 1*
  rebuilt the stop exactly as R26, and its segment was still being built.
  R35's segment was built by ``make`` stage by stage over several runs on
  R23's stop views (R24's route stage, R26's post-route, R27's ECO, R35's
  last ECO), each stage up to date by the content of its inputs.
- The project's flat timing of both levels misses hold at FF by 1.8 ps on
  R35 (``signoff/pending``, row flat_timing); a later layout, R37, passes it.
- The abstract check of the segment's views, and the scan clock's spread in
  shift mode, each with its row in ``signoff/pending``.
