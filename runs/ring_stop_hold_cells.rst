=================================================
ring_stop: hold cells on the slow control inputs
=================================================

1 Run
=====

After the scan chains were reordered (see *ring_stop: scan chain order after
the tree*), the clock-tree stage still closed hold with setup misses of up to
160 ps at the slow corner, on clock-gate enables and on the queue counters.
The variants below were run from the same database, the built tree of the
partition at ``INJECT_DEPTH`` 6, with the slow and fast corners in one session,
estimated parasitics and a hold margin of 5 ps.

2 Diagnosis
===========

The failing paths all start at ``config_throttle`` or ``ring_reset``, whose
input delay is 400 ps, and end at the enable of a clock gate or at a register
close behind it. A clock gate sits at the root of its own subtree, about 150
ps ahead of its registers, and needs 60 to 70 ps of setup at the slow corner,
so these enables have far less time than register inputs. With every delay
cell free, the repair put ``HB4xp67`` on each hold fix, and the one on
``config_throttle`` alone took 153 ps:

.. code-block:: text

   config_throttle (in)                              659.71
   input2143/Y (BUFx12f_ASAP7_75t_SL)        18.09   677.80
   hold5895/Y (HB4xp67_ASAP7_75t_R)         152.79   830.59
   ...
   u_lane_east.out_flit_q[308]$_DFF_P_/D             1128.35
   -66.17   slack (VIOLATED)

These inputs fan out to synchronous resets and to logic into registers whose
clocks are above the mean, which need a few ps of hold at the fast corner, and
the repair puts its one cell at the root of the net, ahead of every branch.
With one call of ``repair_timing -setup -hold``, hold is repaired last and
nothing takes back the setup that it costs.

3 Fix
=====

Only ``HB1xp67`` is freed for hold repair, and the repair runs hold, setup,
hold and setup again. The second setup pass splits the loads of the shared
inputs and sizes the enable logic. The variants are compared in the table
below, at the slow corner for setup, after the clock-tree stage's repair.

========================================  ========  ===========  =========  =========
Variant                                   Hold      Cell area    WNS        TNS
                                          cells     (um2)        (ps)       (ps)
========================================  ========  ===========  =========  =========
All HB cells, one call                    1,300     5,426        -212.7     -10,434
``HB1xp67`` only, one call                2,399     5,450        -201.1     -2,072
No HB cell, one call                      2,798     5,515        -201.2     -1,504
``HB1xp67``, hold, setup, hold            2,400     5,450        -201.1     -1,324
``HB1xp67``, hold, setup, hold, setup     2,400     5,450        -201.1     -401
========================================  ========  ===========  =========  =========

In the last variant the only misses left are ``ring_reset`` to
``ring_east_out_valid`` and ``ring_west_out_valid`` (-201 and -192 ps) and one
queue clock gate (-7.8 ps). The hold slack after it is 9.5 ps at the slow
corner and 5.0 ps at the fast corner.

4 Open points
=============

The two ``ring_reset`` paths could not be met in the layout, because the
output valid of each lane was gated by ``ring_reset`` in logic, and the
partition SDC gives ``ring_reset`` 400 ps and the ring outputs 550.8 ps, more
than the 861.8 ps that the ring clock leaves after uncertainty. The RTL now
clears the valid register at the first edge of the ring reset, and in the run
on that RTL the clock-tree stage ended at +4.4 ps of setup slack at the slow
corner with no miss. These figures were taken with estimated parasitics, and
the routed figures are in *ring_stop: first sign-off run*.
