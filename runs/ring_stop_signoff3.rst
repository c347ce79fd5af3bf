======================================
ring_stop: third sign-off run
======================================

1 Run
=====

The repair stage after routing was run again on the same routed partition,
with a setup margin of 15 ps and a hold margin of 12 ps in place of 5 ps each,
and its hold pass still allowed to cost setup. The repair stage's own figures
were already worse than in the second run:

.. code-block:: text

   [INFO RSZ-0046] Found 818 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 699 hold buffers.
   repaired slow  setup WNS    -1.3 ps TNS      -1.3 ps, hold WNS    16.4 ps TNS       0.0 ps

2 Result
========

Sign-off failed on setup by 67 ps, and on slew at one hold cell:

.. code-block:: text

   fail setup/func/SS: -0.067029 ns (at least 0), ring_west_in_flit[297] to
        u_lane_west.slot_in_order$_SDFF_PP0_/D; 10 of 18514 endpoints miss, by 0.2266 ns in all
   fail hold/shift/FF: -0.001622 ns (at least 0), ring_west_in_flit[34] to
        u_lane_west.slot_flit[34]$_DFF_P_/D; 1 of 18514 endpoints miss
   fail slew/func/SS: 2 pins over; worst u_lane_west.slot_flit[87]$_DFF_P_/D 0.3343 ns (at most 0.32),
        hold7904/Y 0.3335 ns (at most 0.32)

The worst path shows the cause. Two hold cells sit between the ring input and
its port buffer, ahead of both the lane input register that needed them and
the in-order predecode that cannot afford them, and the setup pass that
followed cloned a buffer onto a long wire:

.. code-block:: text

   ring_west_in_flit[297] (in)                          0.6010
   hold8586/Y (HB1xp67_ASAP7_75t_R)            0.0268   0.6278
   hold7905/Y (HB1xp67_ASAP7_75t_R)            0.0309   0.6586
   input3212/Y (BUFx5_ASAP7_75t_SL)            0.0280   0.6867
   clone8602/Y (BUFx4_ASAP7_75t_R)             0.1659   0.8525
   ...
   u_lane_west.slot_in_order$_SDFF_PP0_/D               1.1335
   -0.067029   slack (VIOLATED)

The table below compares the main figures with the second run.

==========================================  ============  ============
Figure                                      Second run    Third run
==========================================  ============  ============
Setup WNS, func, SS                         -4.9 ps       -67.0 ps
Setup misses, func, SS                      4             10
Hold WNS, shift, FF                         -2.0 ps       -1.6 ps
Hold WNS, func, FF                          +1.1 ps       +1.1 ps
Slew items that fail                        0             2
Cell area                                   5,443 um2     5,483 um2
Utilization                                 53.9%         54.3%
==========================================  ============  ============

3 Fix
=====

A wider margin only moved more hold cells onto the shared inputs. The hold
pass no longer may cost setup. Before it, each register pin that misses hold
by the margin and has 60 ps of setup to spare gets a delay cell of its own,
placed at the register, and the resizer only mends what is left. The result is
in *ring_stop: fourth sign-off run*.
