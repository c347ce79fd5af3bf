===========================================================
ring_stop R22: a trial of the aclk offset on the setup side
===========================================================

1 Run
=====

R22 is the stop built by ``make`` from synthesis to its final layout on
commit ``1a4d3f9`` with one line added to its functional constraints, in a
separate checkout and build folder:

::

    set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks rclk] -setup 136

The figure is rclk's own 27 ps and the 109 ps that a path from an aclk
register to an rclk register in the stop loses in the segment when the
stop's aclk pin trails its rclk pin by 84 ps, the aim of the segment's
clock trim (*updraft_ring R20: trunks under one rule, and the stops' setup
loss*, section 5). The sign-off run was stopped before its end; the figures
below are from the flow's logs and from ``sta`` on the final layout with
its SPEF and the trial's constraints. The change is not in the flow.

2 Results
=========

==================================  ==================  ==================
Figure                              R18                 R22
==================================  ==================  ==================
Setup after the tree stage (SS)                         -116.8 ps
Setup after the route stage (SS)                        -118.8 ps
aclk-register-to-rclk endpoints     +50.1 ps worst,     +22.9 ps worst,
in the stop's own timing            258 under 90 ps     none under 0 ps
                                    (at 27 ps)          (at 136 ps)
``config_*`` ports to rclk          +10.8 ps            -83.4 ps,
                                                        12 endpoints
Hold (FF)                           +3.2 ps (sign-off)  +6.2 ps (routed)
Utilization (``check_layout``)      54.00%              54.10%
SLVT                                6.9% of 30,935      6.9% of 31,019
==================================  ==================  ==================

With the offset on the setup side, every path from an aclk register to an
rclk register in the stop meets, the worst at +22.9 ps
(``u_queue_west.g_entry[5].entry[302]``), with the utilization unchanged.
The twelve endpoints that miss are the entry clock gates of the east inject
queue and their like, reached from the ``config_*`` inputs, worst
``u_queue_east.g_entry[2].u_gate.u_icg/ENA`` at -83.4 ps: the stop's ID
takes part in the direction decision of a packet that is pushed into a
queue in the ring cycle that begins at an aclk edge. The ``config_*``
budget (400 ps after the mean aclk register) matches the segment: on R20's
route the latest ``config_*`` input reached a stop 507 to 588 ps after its
aclk pin, against the 573 ps that the budget stands for.

3 What it gives
===============

The stop can be closed for the segment's clock offset on both sides; the
``config_*`` paths then need one of two changes, both outside this run: a
rule of the specification that a stop's configuration is written only
while its agent port is off, with a bench assertion and a multicycle path
of two ring cycles on those inputs, or a register stage on rclk for them
inside the stop (an RTL change after freeze, with its review row). Until
then the stop keeps R18's constraints and layout, the segment's flat timing
misses the aclk-to-rclk setup inside the stops, and the item is open in
``signoff/pending`` (``flat_timing``).
