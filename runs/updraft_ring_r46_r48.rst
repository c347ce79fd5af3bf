==========================================================================
updraft_ring R46 to R48: the segment of the current RTL
==========================================================================

1 Runs
======

R46 to R48 build the segment of the current RTL (the mended injection of
``bff0acf`` and the lowered-limit mend of ``0242cba`` to ``1593ffe``) on
the routed views of stop R44, by ``make updraft_ring-gds`` at 8 threads in
the build folder that holds R44, with the stop's placement held by
``make -o``. The table below gives each run's commit and how far it went.

=====  ===========  ============================================  ==============================
Run    Commit       Change                                        Reached
=====  ===========  ============================================  ==============================
R46    ``1593ffe``  limit copies on rclk ahead of the logic       route stage, setup and hold passes
R47    ``1254dd6``  one copy of the limit registers a stop        route stage, first global route
R48    ``6ab7fcf``  gap to the register files 8.10 um             ECO stage
=====  ===========  ============================================  ==============================

2 R46: one stop's limit registers served all four
=================================================

R46 placed at -48.7 ps (slow corner, ideal clocks) and its repair after
the tree read +3.8 ps on the placement estimate. The route stage's setup
pass read -596.0 ps on the global route after its legalization, and its
hold pass -836.9 ps of setup and -483.9 ps of hold at FF. A global route
of the setup pass's database in a session of its own put the worst path
here::

    g_stop[2].u_slot_manager.any_limit[6]/QN -> g_stop[3].u_slot_manager.credit_any/D   -1,216.3 ps

The netlist held ``written_limit``, ``written_floor`` and ``any_limit``
only under ``g_stop[2]``: Yosys had merged the four slot managers' copies,
whose inputs are the one CREDIT_LIMIT and ADMIT_FLOOR of the segment, and
the four reorder tables' ``agent_reset_ring``. Stop 2's copy, placed in
stop 2's region, then drove the credit logic of all four stops. The
segment's synthesis now marks those registers keep after flattening
(``SYNTH_KEEP_REGISTERS`` in ``flow/updraft_ring/config.mk``), and its
netlist has four copies of each: 7,931 flip-flops against 7,862. The stop's
netlist from the changed script is the same but for source paths. A
pattern that names no register stops synthesis, as a scratch run with
``*.u_slot_manager.no_such_register`` added to the list showed::

    ERROR: TCL interpreter returned an error: SYNTH_KEEP_REGISTERS: no register drives *.u_slot_manager.no_such_register

3 R47: the trunks round the north edge
======================================

R47 placed at -28.1 ps (TNS -316.8 ps), worst at the power sideband's
``occupancy_ring[8]``. Its tree stage's global route put stops 2 and 3 far
behind stops 0 and 1 (``cts.log``)::

    global route, before the trim: stop 0 rclk pin  452.8 ps, aclk pin  516.1 ps, apart  63.3 ps
    global route, before the trim: stop 1 rclk pin  459.0 ps, aclk pin  517.9 ps, apart  58.9 ps
    global route, before the trim: stop 2 rclk pin  712.7 ps, aclk pin  540.8 ps, apart -171.9 ps
    global route, before the trim: stop 3 rclk pin  964.9 ps, aclk pin  857.7 ps, apart -107.2 ps
    rclk   6983 segment clock pins  mean  892.3 ps  minimum  664.7 ps  maximum 2001.9 ps

The route stage's first global route read -2,440.0 ps of setup and
-535.0 ps of hold, and the run was stopped there. A global route of the
tree stage's database in a session of its own gave the trunk guides. The
rclk centre net (three pins, 155 um apart) ran up the gap between stops 1
and 2 to the die's north edge, east along it to x = 462 um, down and back
west to the east repeater at x = 397 um, 483 um of guides. The east net
did the same from x = 470 to the die's east edge and back to stop 3's pin
buffer. The guides of every net on M2, M4 and M6 in the gap's rows
(y = 36.9 to 42.3 um), counted across each 10 um, were heaviest beside
each stop's eject pins (``release_flit``, ``eject_flit``)::

    x (um)     M2    M4    M6
    200       134    87    41     stop 1
    280        29    29    18     between stops 1 and 2
    350       147   108    38     stop 2
    510       117    93    55     stop 3

The trunk's rule of double spacing did not cause it. With the rule on M6
and M7 only, and with no rule, global routes of the same database put
stop 3's rclk pin at 1,097.4 ps and 1,103.1 ps (994.4 ps with the rule),
and without the rule stops 0 and 1 were late as well.

.. image:: images/updraft_ring_r47_cts.png
   :alt: R47 tree stage: partitions grey, register files blue, flip-flops red, logic green, buffers orange

The picture (``flow/scripts/layout_rects.tcl`` and ``layout_picture.py`` on
R47's tree-stage database) shows the cells packed into the gap beside each
stop's first register file pair.

4 The gap to the register files
===============================

The gap between the stops and their register files is the only way along
the stops' south edges below M7, since each stop blocks M1 to M6 and the
register files the lower layers. It widens from 5.40 to 8.10 um
(``6ab7fcf``), and the die from 119.88 to 122.58 um (76,122 um2, within the
77,030 um2 goal). The stops move up and the register files stay.

5 R48
=====

R48 placed at -88.7 ps (TNS -697.8 ps), worst on the same sideband path,
from stop 3's ``occupancy_queue[2]`` over a net that the placement left
unbuffered (240 ps of slew at its far load). The tree stage's global route
put the four stops' pins together::

    global route, before the trim: stop 0 rclk pin  438.6 ps, aclk pin  518.6 ps, apart  80.1 ps
    global route, before the trim: stop 1 rclk pin  441.8 ps, aclk pin  524.2 ps, apart  82.4 ps
    global route, before the trim: stop 2 rclk pin  439.1 ps, aclk pin  520.2 ps, apart  81.1 ps
    global route, before the trim: stop 3 rclk pin  441.7 ps, aclk pin  518.7 ps, apart  77.0 ps
    rclk   6983 segment clock pins  mean  678.1 ps  minimum  652.4 ps  maximum  710.9 ps
    pclk     17 segment clock pins  mean  713.7 ps  minimum  690.4 ps  maximum  764.8 ps

The throttle registers' pclk branches, which R46's tree stage left at up
to 1,470.4 ps, end by 764.8 ps. The repair's setup pass ended at +5.7 ps
of setup and +2.5 ps of hold on the flow's estimate.

The route stage's last global route read -70.7 ps of setup (TNS
-1,570.3 ps), worst from stop 1's reorder-table search into a clock gate's
enable, after a buffer that drives 34 comparators over 52.7 fF
(``reports/global_route_setup.rpt``)::

    g_stop[1].u_reorder_table.search_seq[6]$_SDFF_PP0_/QN   808.4
    place11352/Y (BUFx6f_ASAP7_75t_SL)                       839.7   34 loads, 52.7 fF
    _31143_/Y (XOR2x2_ASAP7_75t_R)                          1017.1
    _55701_/ENA (ICGx1_ASAP7_75t_R)                         1474.9   slack -70.7

Its detailed route ended with no violation and no antenna violation. The
post-route stage's passes read, on the route's extracted parasitics::

    extracted setup slow       setup WNS   -66.0 ps TNS   -1309.6 ps, hold WNS     7.5 ps
    repaired setup slow        setup WNS    10.2 ps TNS       0.0 ps, hold WNS     7.5 ps
    extracted hold fast        setup WNS   239.3 ps,                  hold WNS    -3.5 ps TNS -10.1 ps
    repaired hold fast         setup WNS   239.3 ps,                  hold WNS     8.0 ps

and its route of the repaired database ended with no violation, no
detoured net and no antenna violation. The shift mode read -709.6 ps of
setup at SS there, before the last ECO stage's scan clock bypass of the
divided clocks' offset chains. The ECO stage started at 07:19 UTC.

.. image:: images/updraft_ring_r48_post_route.png
   :alt: R48 after the post-route stage: partitions grey, register files blue, flip-flops red, logic green, buffers orange

The picture is of R48's post-route database, drawn as R47's above.

The ECO stage's first figures (its logs ``eco_swap.log``,
``eco_fix_setup.log``, ``eco_fix_hold.log`` and ``eco_fix_hold2.log``)::

    routed slow          setup WNS   -22.3 ps TNS    -867.0 ps, hold WNS    -5.2 ps
    repaired setup slow  setup WNS     6.8 ps TNS       0.0 ps, hold WNS    -6.2 ps
    routed hold fast     setup WNS   235.8 ps,                  hold WNS    -7.1 ps TNS  -15.4 ps
    repaired hold fast   setup WNS   235.8 ps,                  hold WNS     5.0 ps
    routed hold fast     setup WNS   241.2 ps,                  hold WNS   -36.6 ps TNS -270.4 ps   (second round)
    repaired hold fast   setup WNS   241.2 ps,                  hold WNS     5.0 ps

The first round's route of the changed nets ended with no violation, after
one retry on a pin without access point
(``g_stop[3].u_eject_buffer.release_flit[125]`` scan enable), and left one
detoured net, routed again with no violation. The second round's route
ended with no violation, its detoured nets were routed again with no
violation, and the last ECO stage started at about 10:00 UTC; its result
is not in this record.

The table below compares the three runs at the stages they share (slow
corner).

====================================  ============  ============  ============
Figure                                R46           R47           R48
====================================  ============  ============  ============
Placement setup WNS                   -48.7 ps      -28.1 ps      -88.7 ps
Placement setup TNS                   -437 ps       -316.8 ps     -697.8 ps
Tree stage, latest rclk register      1,314.5 ps    2,001.9 ps    710.9 ps
Tree stage, latest pclk register      1,470.4 ps    1,317.9 ps    764.8 ps
Route stage, first global route       not kept      -2,440.0 ps   -62.7 ps
Route stage, setup pass re-routed     -596.0 ps     not run       -57.7 ps
Route stage, last global route        not run       not run       -70.7 ps
Route, extracted (post-route stage)   not run       not run       -66.0 ps
====================================  ============  ============  ============

6 Not run
=========

R46 and R47 were stopped before their detailed routes. R48's last ECO stage,
final layout and views had not run when this record was written. No
sign-off, flat timing, crossing report, layout check or scan simulation
has run on any of the three.
