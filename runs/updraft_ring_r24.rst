===================================================
updraft_ring R24: the segment on R23, route stage
===================================================

1 Run
=====

R24 is the segment built by ``make`` on the views of the stop of R23 (the
configuration stage and the stop's constraints with the aclk offset on the
setup side), on commit ``aecd6d9``, in R23's checkout and build folder, at
8 threads beside other runs. The tree stage now also moves each stop's
throttle register under the stop's ``config_throttle`` pin. This record
covers the build through its route stage; the build went on, and its later
stages are not part of it.

2 Stages
========

==================================  ===================  ==================
Stage                               Setup SS (ps)        Hold (ps)
==================================  ===================  ==================
Placement (ideal clocks)            -120.8
Tree stage, then its repair         -305.0 to +6.5       +7.9 (FF)
Route stage, setup pass             -99.8 to -82.4       -8.4 (SS)
Route stage, hold pass                                   -23.3 to -5.3 (FF)
Route stage, route pass             -88.0 to -73.2       +22.3 (SS)
Detailed route                      0 violations
Post-route, on the route's SPEF     -64.2 to +10.4       +9.4 (SS)
==================================  ===================  ==================

The tree stage's global route put the stops' pins 77.0 to 82.0 ps apart;
on the route's SPEF they were 77.7 to 91.5 ps apart, before the ECO
stage's trim.

3 Flat timing of the route
==========================

``scripts/flat_timing.tcl`` on the route (before any repair after routing)
with R23's netlist and SPEF in each stop, functional mode, SS:

::

    func  slow    setup WNS    -64.2 ps  TNS    -1943.8 ps
    func  slow    hold  WNS      2.0 ps  TNS        0.0 ps
    func slow aclk          14951    682.4    663.2    700.3     37.2  678 to 750
    func slow pclk             17    683.5    667.8    714.3     46.5  678 to 750
    func slow rclk          29895    623.4    595.2    676.4     81.2  565 to 625
    func slow aclk to rclk  74060    -84.7      0.4
    func slow pclk to aclk      4    -49.1     -2.6
    func slow pclk to rclk    260   -109.1    -51.2  (throttle[0] to stop 0's u_lane_east.out_valid)
    func slow rclk to aclk   9488      0.2     87.1

The setup misses inside the stops are gone: the worst flat path is now the
segment's own credit loop (``g_stop[2].u_slot_manager.credit_resv_ready``
to ``credit_any``, -64.2 ps), the same figure as the segment's own timing
with the stops' views, which its post-route repair brought to +10.4 ps; the
flat TNS fell from -36,751 ps (R21's route, on R18) to -1,944 ps. The
pclk registers now spread over 46.5 ps, since the four throttle registers
sit under their stops' pins and reach the pclk tree late; the pclk-to-rclk
pairs (-109.1 ps) need those registers balanced to the pclk aim.

4 Post-route stage
==================

The post-route stage's repair passes ended at +10.4 ps setup at SS and +8.0
ps hold at FF on the route's SPEF, and its route of every net ended with no
violation. The ECO stage's first reading of that route then gave setup
-1377.1 ps and hold -261.4 ps at SS. ``sta`` on the post-route database
with its SPEF shows the worst path, ``g_stop[2].u_slot_manager.credit_resv_ready``
to ``credit_inorder``, through two nets with routes far longer than their
placement: ``u_stop2/eject_take`` (71.4 fF, 424.9 ps of wire) and the net of
``_53411_/Y`` (85.8 fF, 574.4 ps). The cause is not traced. The one change
from R21 near these nets is the tree stage's move of each stop's throttle
register into the rows under the stop's pins, beside the credit registers.
The build was still in its ECO stage when this record was written.
