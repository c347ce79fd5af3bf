=====================================
ring_stop: the segment's aclk offset
=====================================

1 Run
=====

The segment brings aclk to each stop's aclk pin about 71 ps after rclk
reaches its rclk pin at SS, because the divided clocks' mean insertion is
aimed above rclk's. The stop was closed with both pins aligned, so flat
timing of the segment shows hold misses on the stop's own rclk-to-aclk
registers. In a separate checkout, the stop's functional SDC was given the
offset and the stop rebuilt from synthesis at 4 threads:

.. code-block:: text

   set_clock_latency -source 71 [get_clocks aclk]

The change is not in the project. Its results decide what the stop's
constraints need before it is closed again.

2 Effect of the latency
=======================

On the routed R10 stop at SS, the line moves every aclk edge by exactly
71.0 ps and leaves rclk alone, as the paths in the table below show. The
stop's Liberty view written with it is identical to the one written
without it, so the segment does not count the offset twice.

================================================  ===========  ===========
Path                                              Before       After
================================================  ===========  ===========
rclk to aclk hold, ``u_egress.first_data[248]``   +27.2 ps     -43.8 ps
aclk to rclk setup, ``u_ingress`` to queue        647.9 ps     576.9 ps
``config_*`` input to queue clock-gate enables    +2.0 ps      -69.0 ps
hold endpoints below 0 at SS, FF                  0, 0         2,162, 2,324
================================================  ===========  ===========

The port budgets that count from ``at_mean_arrival aclk`` move with the
offset. Ports between aclk and aclk registers keep their slack, but the
``config_*`` inputs, which reach rclk clock-gate enables, lose 71 ps.

3 Rebuild
=========

The clock-tree stage inserted 4,713 hold buffers (2,249 without the offset)
and the route stage 464 more, and the route was clean. Setup stayed at
-65.3 ps after extraction, all of it on ``config_throttle`` into the west
queue's clock-gate enables. The post-route stage then stopped in its first
setup repair on a net of that path:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1008/Y'
                    and net 'net1008' ... found route to 1 pins, expected 6

==============  =====================  =====================
Stage           With offset, SS        Without (R10), SS
==============  =====================  =====================
clock tree      -62.8 / +8.5 ps        +4.4 / +9.9 ps
route, routed   -65.3 / +1.8 ps        -4.3 / -2.8 ps
cells, routed   31,521                 28,907
==============  =====================  =====================

4 Second rebuild
================

The same checkout was rebuilt at 6 threads with the ``config_*`` input
delay at 300 ps instead of 400 ps. It closed through the ECO stage with 6
swaps, and a full ``signoff run`` of it gave:

.. code-block:: text

   routed slow  setup WNS    -1.8 ps, hold WNS    23.7 ps (before the swaps)
   routed fast  setup WNS   180.8 ps, hold WNS     7.4 ps
   fail hold/shift/SS: -0.035674 ns, config_stop_id[3] to u_queue_east.g_entry[2].entry[295]/D;
        30 of 18514 endpoints miss
   fail no_help/func: aclk: a source latency on a generated clock replaces the measured one
   fail input_delay/func: config_enable, config_lap_limit[0] ... : [0, 0.3] ns against the
        mean clock arrival at SS (min at most 0, max at least 0.4)
   SIGNOFF FAIL ring_stop: 23 passed; failed: slack, electrical, sdc, record

Its layout sits at 56% (5,725 um2), above the partition's 54%. The
sign-off command refuses both changes: a source latency on a generated
clock, and a ``config_*`` budget under the 400 ps of the locked limits.

5 Third rebuild: the offset as hold uncertainty
===============================================

The same checkout, at the RTL and flow of the stop's signed-off R10
database, was rebuilt from synthesis at 4 threads with the offset as a hold
uncertainty between the two clocks in its functional SDC, and with no
change to the ``config_*`` budgets:

.. code-block:: text

   set_clock_uncertainty -from [get_clocks rclk] -to [get_clocks aclk] -hold 90

The 90 ps are the 10 ps of the clocks' own hold uncertainty and up to 80 ps
between the segment's aclk and rclk pins (R13c). The clock-tree stage
inserted 5,287 hold buffers, and the route was clean. A full ``signoff
run`` of it gave:

.. code-block:: text

   PASS  sdc          21 of 21 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 13 pins over; worst _25952_/A1 0.3256 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
         fail hold/shift/FF: -0.000739 ns, ring_west_in_flit[33] to
              u_lane_west.slot_flit[33]$_DFF_P_/D; 1 of 18514 endpoints miss
   FAIL  record       26 of 29 items passed
   SIGNOFF FAIL ring_stop (not signed off): 24 passed; failed: slack, electrical, record

The sign-off command accepts this form: sdc, clocks and constrained pass,
and functional setup and hold pass at every corner (setup +3.5 ps at SS,
hold +2.7 ps at FF). The record check fails only because this layout's
area, power and wire length differ from the recorded R10 figures. The
layout holds 5,691 um2 of cells, and the project's layout check fails it
at 56.01% utilization against the partition's 54%.

================  ==================  ==================
Figure            Third rebuild       R10
================  ==================  ==================
setup, SS         +3.5 ps             +2.0 ps
hold, worst       -0.7 ps (shift FF)  +2.0 ps
cells, placed     33,197              30,187
cell area         5,691 um2           5,516 um2
utilization       56.01%              54.28%
================  ==================  ==================

6 Next
======

The hold uncertainty is the form to adopt. The ``config_*`` paths do not
need the RTL change that section 5 of the first trials called for, since
the uncertainty acts on hold between registers and leaves setup alone.
Before the stop is closed again with it, the electrical repair needs a
margin (as the segment's ECO stage now has), the last hold miss needs the
ECO stage's hold pass in shift mode, and the 5,287 hold buffers need room:
at 56% the partition is two points over its utilization. The shift mode
keeps one clock on both pins, so its rclk-to-aclk paths rely on the delay
that the functional hold repair puts on the same wires. The segment must
then be rebuilt on the new views. Nothing of these runs is in the stop's
signed-off database.
