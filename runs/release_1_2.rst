=============================
Release 1.2: the release runs
=============================

1 Runs
======

Release 1.2 is the stop of run R26 and the segment of run R43, both signed
off, released from R43's build folder (which holds the stop's final layout
and its own sign-off report) without a rebuild. Both runs were made at the
same time on commit ``9480c38``, in a checkout beside the specification's
lock (the checkout is otherwise the project's own, at that commit):

::

    signoff run signoff/ring_stop.toml --release --out build/release/ring_stop
    signoff run signoff/updraft_ring.toml -j 8 --release --out build/release/updraft_ring

================  ============================================  ===========
Level             Verdict                                       Time
================  ============================================  ===========
``ring_stop``     SIGNOFF PASS: 28 passed; not applicable:      31 minutes
                  frozen, macros, antenna, rebuilt, levels,
                  faults
``updraft_ring``  SIGNOFF PASS: 30 passed; not applicable:      88 minutes
                  frozen, antenna, rebuilt, faults
================  ============================================  ===========

Under ``--release`` the record check compares each level's figures with
``runs/signoff.csv`` and passed at both levels (32 figures for the stop, 31
for the segment); every other check gave the figures of the sign-off runs
in *ring_stop R26* and *updraft_ring R39 to R43* (segment: setup +8.1 ps
at SS, hold +3.5 ps at FF, IR 1.95% and 1.97%, clock slew at TT 45.6 ps).
Excerpt of the segment's run::

    PASS  slack        42 of 42 items passed, 771 s
    PASS  lvs          7 of 7 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 3149 s
    PASS  clocks       16 of 16 items passed, 5260 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS updraft_ring: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs shared the machine's 15 cores with Clean build 1, which ran at a
lower priority and was stopped at 13:16, before the segment's run ended.

2 What the release does not rest on
===================================

- A ``make signoff`` from a clean checkout to the end: *Clean build 1*
  rebuilt the stop exactly as R26; its segment, built on the routed stop's
  own views, ended its ECO stage at -495.5 ps of setup. R43's segment was built by ``make`` stage by stage
  over several runs on R23's stop views (R24's route stage, R26's
  post-route stage, R28's ECO stage, and R43's last ECO stage on R26's
  views), each stage up to date by the content of its inputs.
- The abstract check of the segment's views and the timing of the segment
  through the stop's views, each with its row in ``signoff/pending``.
