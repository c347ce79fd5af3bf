======================================
ring_stop: fifth and sixth sign-off runs
======================================

1 Run
=====

The repair stage after routing was run again on the routed partition of the
second run, with delay cells named ``hold_cell`` and nets named ``hold_net``.
It placed 1,258 delay cells at register pins and 17 hold buffers, then routed
every signal net again:

.. code-block:: text

   extracted slow  setup WNS    -4.3 ps TNS      -8.3 ps, hold WNS    -2.8 ps
   extracted fast  setup WNS   185.9 ps TNS       0.0 ps, hold WNS    -4.2 ps
   repaired slow   setup WNS     9.6 ps TNS       0.0 ps, hold WNS    16.4 ps
   repaired fast   setup WNS   185.9 ps TNS       0.0 ps, hold WNS    12.0 ps
   [INFO DRT-0199]   Number of violations = 0.

2 Fifth run
===========

The fifth run (R09) passed 25 checks. Slack failed on three setup endpoints:

.. code-block:: text

   fail setup/func/SS: -0.004808 ns (at least 0), credit_any to
        u_lane_east.out_flit_q[186]$_DFF_P_/D; 3 of 18514 endpoints miss

The path ends in two ``HB1xp67`` cells that the repair's ``repair_design`` had
used as wire buffers, at 94 ps and 154 ps, because the delay cell is freed for
hold repair in that stage:

.. code-block:: text

   1    8.7119    0.1642    0.0936    0.8732 ^ wire7900/Y (HB1xp67_ASAP7_75t_L)
   1    9.1428    0.2134    0.1537    1.0269 ^ wire7899/Y (HB1xp67_ASAP7_75t_R)
   -0.0048   slack (VIOLATED)

3 Fix
=====

An ECO stage on the routed database (``flow/scripts/eco.tcl``) extracts its
parasitics, then gives every non-register cell off the clock tree, on a path
within 10 ps of setup at the slow corner and with 10 ps of hold slack at its
output, its SLVT twin. The twin has the same layout, so no wire changes. Two
trials were discarded: one swapped clock buffers that the paths list, which
moved the port budgets' reference and broke hold by 0.8 ps, and the other
read hold slack between swaps, which ended the path objects and crashed the
timer. The stage swapped 14 cells.

4 Sixth run
===========

The sixth run (R10) ended ``SIGNOFF PASS ring_stop: 26 passed``, with the
figures written to ``runs/signoff.csv``. The worst slack of each kind is in
the table below.

==========================================  ============  ============
Figure                                      Fifth run     Sixth run
==========================================  ============  ============
Setup WNS, func, SS                         -4.8 ps       +2.0 ps
Setup WNS, func, TT                         +130.8 ps     +134.1 ps
Hold WNS, func, SS / FF                     +9.5 / +3.8   +9.5 / +3.8
Hold WNS, shift, FF                         +2.0 ps       +2.0 ps
Cell area                                   5,516 um2     5,516 um2
Utilization (own script)                    54.28%        54.28%
SLVT share (own script)                     4.9%          4.9%
IR drop VDD / VSS (limit 1%)                0.63 / 0.46%  0.63 / 0.46%
Power                                       16.7 mW       16.7 mW
==========================================  ============  ============

The clock report of the routed partition met every limit in both modes at
all three corners. At SS in functional mode the mean insertion from the
partition's rclk pin was 241.9 ps for rclk and 233.2 ps for aclk, with
31.7 ps and 25.4 ps of skew, and the crossing pairs lay within 27.6 ps.

The setup margin left at the slow corner is 2.0 ps, on the path from
``config_stop_id[2]`` to a queue entry's clock gate, which the segment's
flat timing must confirm.
