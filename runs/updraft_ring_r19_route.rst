====================================================
updraft_ring R19: the segment routed on the R18 stop
====================================================

1 Run
=====

R19 is the segment built by ``make`` through its route stage on the views of
the signed-off stop R18, on commit ``9d811d2`` (RTL of ``04c05c5``, the
designed clock tree of ``567775e``, the credit registers held under their
stop's credit pins, outline 621.00 x 119.88 um). The build went on after
this record was written; its later stages are not part of it.

2 Stages
========

==================================  ==================  ==================
Stage                               Setup SS (ps)       Hold FF (ps)
==================================  ==================  ==================
Placement (ideal clocks)            -94.0
Tree stage, before repair           -164.7              -143.3
Repair after the tree               +9.4                +7.6
Route stage, setup pass             -185.9              -25.9 (SS)
Route stage, hold pass                                  -15.5
Route stage, route pass             -48.1               -13.0 (SS)
Detailed route                      0 violations
==================================  ==================  ==================

The route stage's setup pass repaired to +10.1 ps on its global route, and
the placement legalized and routed again from the start left -185.9 ps, as
R16's stages did: a repair is undone by the route that follows it. The tree
stage placed the four stops' rclk pins at 388.8 to 390.3 ps and their aclk
pins at 471.2 to 474.8 ps on its estimate, 82 to 85 ps apart.

3 Flat timing of the route
==========================

``scripts/flat_timing.tcl`` on the routed segment (its netlist written from
the route stage's database and its SPEF) with R18's netlist and SPEF in each
stop, functional mode:

::

    func slow aclk          14951    709.8    666.3    764.8     98.5  678 to 750
    func slow pclk             17    700.9    700.4    701.6      1.2  678 to 750
    func slow rclk          29831    614.7    589.6    668.8     79.1  565 to 625
    func slow aclk to rclk  74796   -171.0    -23.1  u_stop3/u_ingress... -> u_stop3/u_queue_east... (-171.0)
    func slow rclk to aclk   9488     22.2    163.1  u_stop3/u_egress.first_valid -> u_stop3/u_egress.write_select[0] (163.1)
    func slow pclk to rclk    260   -107.5    -71.0  u_power_sideband.throttle[3] -> u_stop3/u_lane_east.out_valid (-107.5)
    flat_timing: FAIL func slow, setup slack -136.4 ps
    flat_timing: FAIL func slow, hold slack -150.4 ps

The three means now lie in their windows at SS (rclk 614.7 ps, aclk 709.8
ps, pclk 700.9 ps), and the skew within each domain is under 100 ps (rclk
79.1, aclk 98.5). The crossing pairs miss, all inside stop 3: its aclk
registers lie up to 163 ps after its rclk registers, against the 78 ps
aimed between its pins and the 90 ps that the stop is closed for. At FF the
same pairs are -115.4 and 108.3 ps.

The arrival at each stop's clock pins on the routed database (its SPEF, at
SS, read from the clock path of a path launched by the stop) explains the
pairs. It is compared in the table below with the tree stage's estimate, in
ps.

======  ===============  ===============  ==========  ==========  ==============
Stop    rclk, estimate   aclk, estimate   rclk, SPEF  aclk, SPEF  aclk less rclk
======  ===============  ===============  ==========  ==========  ==============
0       390.3            473.3            427.5       509.5       82.0
1       390.2            474.8            433.1       525.2       92.0
2       389.3            473.4            418.4       548.4       130.0
3       388.8            471.2            414.7       578.7       164.0
======  ===============  ===============  ==========  ==========  ==============

The rclk pins moved by 25 to 43 ps from the estimate, the aclk pins by 35
to 107 ps, more the further east. The clock paths to stop 3's two pins
share the root chain, and their trunk stages compare as below (SS, ps):

========================  ======  ======
Trunk stage               rclk    aclk
========================  ======  ======
Centre                    40.8    41.3
East repeater             55.4    87.5
East split                53.2    55.5
Stop 3 end                55.2    92.6
Stop 3 pin                27.6    30.3
========================  ======  ======

Two aclk stages are 32 and 37 ps slower than their rclk twins, and their
nets carry 11 to 12 fF more in the SPEF (``clock_aclk_centre_net`` 42.8 fF
against 31.6 fF, ``clock_aclk_east_net`` 40.8 fF against 28.8 fF), though
the buffers stand within 1 um of each other. The two trunks need the same
routing (layers and rule) or a balance of the stop pins after routing.

A trial routed R19's repaired tree again by hand, with every trunk net of
both clocks (34 nets) under a rule of double width and spacing on M4 to M7.
Its detailed route stopped converging: after 32 passes 30 violations were
left, all of type "Rect Only" on the aclk trunk's nets
(``clock_aclk_centre_net`` 9, ``clock_aclk_west_net`` and its repeater's 6
each), whose buffers stand one row below the rclk trunk's. It was stopped
and is not in the flow; the trunks need more room between them before such
a rule.

The hold figure above was read without the stop's own multicycle hold on
its egress half-0 stage, which ``scripts/flat_timing.tcl`` now applies to
each stop: its -150.4 ps was that stage in stop 3. With it, the route's
flat hold is -11.4 ps at SS (TNS -319.0 ps) and -33.5 ps at FF (TNS
-28,216 ps), on stop 3's agent inputs into its ingress, whose aclk pin
arrives late; setup stays -136.4 ps at SS.

The removal check of the ``rst_ring_n`` release at the aclk and pclk
synchronizers' clears is not a real one, since those clocks are stopped
from the assertion to R3; the segment's constraints now hold it as a false
path for hold, with that reason. At the divider's own synchronizer on rclk
it is real, and it met with 54.6 ps at SS on this route.
