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
violation.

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

6 R48's last ECO stage and flat-timing ECO
==========================================

The last ECO stage (``flow/scripts/eco_last_updraft_ring.tcl``) was started
on 2026-12-28 at about 10:00 UTC and stopped by the end of that session in
its route; it was run again from its start by ``make updraft_ring-gds`` at
14:40 UTC on the same database. Its passes (one corner loaded in each)::

    start slow      setup WNS  -26.3 ps TNS -449.7 ps, hold WNS 15.9 ps
    end slow        setup WNS    8.6 ps,                hold WNS 15.9 ps   182 swaps, 32 cells sized
    end fast_slew   setup WNS  241.7 ps,                hold WNS  3.8 ps   76 swaps
    start slow_swap setup WNS  -11.0 ps TNS -113.1 ps, hold WNS 15.7 ps   (on the new route)
    end slow_swap   setup WNS    8.8 ps,                hold WNS 15.7 ps   47 swaps
    end fast        setup WNS  241.5 ps,                hold WNS  6.0 ps   1,228 swaps
    report slow     setup WNS    8.8 ps,                hold WNS 21.9 ps
    report typical  setup WNS  176.9 ps,                hold WNS 12.6 ps
    report fast     setup WNS  241.5 ps,                hold WNS  6.1 ps

The slow pass put a clock buffer beside each of the four throttle registers
and the scan clock bypass on the root delay chain. The route of its 113
nets stopped once on a pin without access point
(``g_stop[2].u_reorder_table.g_entry[54].entry_source[3]`` scan input),
whose cell's nets ``flow/scripts/route_retry.sh`` routed again; it then
ended with no violation and no detoured net. No pin was over the slew limit
of 320 ps at any corner.

The project's flat timing (``make updraft_ring-flat-timing``, both levels'
netlists and parasitics, one mode and corner a session) on that result
failed at SS in the functional mode::

    func  slow    setup WNS    -23.5 ps  TNS      -46.3 ps
    flat_timing: FAIL func slow, setup slack -23.5 ps
    flat_timing: FAIL func slow, rclk mean insertion 627.8 ps outside 565 to 625 ps

The three setup misses start at ``g_stop[3].u_slot_manager.credit_resv_ready``
(-23.5 and -18.3 ps, into ``u_stop3/u_lane_east.out_flit_q[2]`` and
``[180]``) and at stop 0's (-4.5 ps). Of the path's 801.6 ps, 604 ps lie
inside the stop, through its credit input and two HB1xp67 wire buffers
(239 ps). The stage's timing through the views read +8.8 ps on the same
database. A view carries that part of the path as a setup check on the
stop's pin, and the segment's 5% derate acts on delay arcs, not on checks,
so the view leaves out most of the 30 ps of late derate on those 604 ps;
the size of the gap fits that reading, which was not measured apart.

Trial swaps in flat timing (sta, one corner a session, 1 or 2 threads)
gave the swaps of a new stage, ``flow/scripts/eco_flat_updraft_ring.tcl``
(``make updraft_ring-eco-flat``), run on the last ECO stage's result ahead
of the final database:

====================================================  ==========  =================================================
Swap                                                  Flavours    Flat timing after it
====================================================  ==========  =================================================
``credit_resv_ready`` of each slot manager            L to SL     SS setup -4.4 ps; FF hold 5.4 to 4.7 ps
``clock_rclk_delay3617583`` (stop 3's credit branch)  R to L      SS setup +4.0 ps; FF hold 2.1 ps
``clock_rclk_root``                                   L to SL     rclk mean 622.4 ps; aclk and pclk unchanged
====================================================  ==========  =================================================

The worst hold at FF after the second swap is ``credit_resv_ready`` into
``credit_resv_valid``'s scan input, both in the segment. The flavours of a
cell share one layout, so no wire changed. The stage stops when a named
cell is missing or of another master; its first draft looked cells up
without the database's escaped brackets and stopped so on the first name.
Its reports through the views::

    result slow    setup WNS     8.8 ps TNS       0.0 ps, hold WNS    21.9 ps
    result typical setup WNS   176.9 ps TNS       0.0 ps, hold WNS    12.6 ps
    result fast    setup WNS   241.8 ps TNS       0.0 ps, hold WNS     2.1 ps

7 R48's final layout
====================

.. image:: images/updraft_ring_r48_final.png
   :alt: R48, final layout: partitions grey, register files blue, flip-flops red, logic green, buffers orange

``make updraft_ring-flat-timing`` on the final layout (commit ``cd84a04``)::

    func  slow    setup WNS      4.0 ps,  hold WNS     17.0 ps
    func  typical setup WNS    159.0 ps,  hold WNS     11.1 ps
    func  fast    setup WNS    227.5 ps,  hold WNS      2.1 ps
    shift slow    setup WNS   5011.8 ps,  hold WNS     21.9 ps
    shift typical setup WNS   5194.6 ps,  hold WNS     12.6 ps
    shift fast    setup WNS   5262.2 ps,  hold WNS      2.1 ps

    func slow aclk          14951    694.2    673.2    713.0     39.8  678 to 750
    func slow pclk             17    695.2    645.5    708.8     63.4  678 to 750
    func slow rclk          30003    622.4    588.3    658.8     70.5  565 to 625
    shift slow scan_clk     44971    635.3    590.2    675.9     85.7

Setup and hold are met in both modes at every corner, and every mean lies
in its window. The crossing pairs (skew from the launch register's clock
pin to the capture pin's, ps)::

    corner   pair           capture      pairs   worst    best
    slow     aclk to rclk   register     74048   -89.5    -32.5
    slow     aclk to rclk   clock gate     528  -207.6   -188.5
    slow     pclk to aclk   register         4    14.8     41.8
    slow     pclk to rclk   register       260   -67.5    -25.4
    slow     pclk to rclk   clock gate       8  -136.5   -100.6
    slow     rclk to aclk   register      9488    26.3     93.9
    slow     rclk to aclk   clock gate      16   -61.0    -49.3
    slow     rclk to pclk   register         9    62.8     71.7
    typical  aclk to rclk   clock gate     528  -146.5   -134.3
    typical  pclk to rclk   clock gate       8   -89.2    -74.6
    fast     aclk to rclk   clock gate     528  -111.7   -103.5
    fast     pclk to rclk   clock gate       8   -65.3    -53.1

Every register pair is within 100 ps at every corner (worst -89.5 and
93.9 ps at SS). The pairs captured at clock gates miss it: aclk to rclk at
the inject queues' entry gates in every stop (launched from the ingress
buffer's registers; -207.6 ps at SS, -146.5 ps at TT, -111.7 ps at FF), and
pclk to rclk at the gates of the inject queues, enabled through
``config_throttle`` (-136.5 ps at SS, within 100 ps at TT and FF). The
gates' clock pins lie 163.4 to 567.3 ps into the rclk tree at SS
(registers 588.3 to 658.8 ps), and the segment adds the aclk offset at each stop's pin. The
rclk root swap moved these pairs 5.5 ps further (-202.1 and -131.0 ps
before it) and the register pairs' worst from 88.4 to 93.9 ps. The
misses are not mended; they stand in ``signoff/pending``.

``make layout-check`` on the final layouts of R44 and R48: PASS at both
levels (segment: SLVT 6,756 of 50,071 cells, 13.5%; each channel between
the stops 8.64 um). ``scripts/cell_table.tcl`` on the final segment: 20,796
logic cells, 7,931 flip-flops, 465 clock gates, 2,363 tree cells, 4,816
hold cells, 13,700 repair and port buffers, 8,807 taps and 24 macros,
58,902 placed cells; with the four stops (30,868 each), 182,374.

``scripts/crossing_report.tcl`` on the final segment through the stops'
views (functional mode, 2 threads): PASS at SS and FF, 2,770 path ends in
23 groups, none with negative slack (at SS, worst setup 136.1 ps rclk to
aclk and 161.3 ps aclk to rclk; worst hold 32.2 and 102.0 ps).

``make scan-sim-final`` (the scan shift simulation of both final netlists,
with their clock trees): PASS. The stop's eight chains (three of 1,166 to
1,167 flip-flops on aclk, five of 1,151 on rclk) and the segment's 36
chains (the four stops' 32, and 945 on aclk, 13 on pclk and 3,478 and 3,477
on rclk of the segment's own 7,913 scan flip-flops) shift, and
``scan_out`` is 0 with ``scan_mode`` low.

The sign-off command on the final layout (``signoff run
signoff/updraft_ring.toml -j 8 --record``, started at 18:06 UTC, 8,020 s)
ended in SIGNOFF FAIL: 26 checks passed, among them slack, electrical,
corners, clocks, crossings, LVS, DRC, routing, equivalence, gate
simulation, RTL, bench, coverage and mutants, and three ended in an error
(``power``, ``ir`` and ``levels``: ``there is no file
build/backend/signoff_ring_stop/report.json``). The stop's sign-off run of
R44 had been started at 18:04 UTC into that folder, which a run empties
first, and wrote its report (SIGNOFF PASS, 27 checks) at about 18:42 UTC,
after the segment's run had read it at 918 s. The figures that ``--record``
wrote were not taken into the project's record, since the run did not
pass. With the stop's report in place, ``signoff run --only
power,ir,levels`` (no sign-off by its own terms) passed the three: power
252.95 mW, static IR drop 1.855% on VDD and 1.886% on VSS (limit 2%,
worst beside the rclk register-file and delay buffers near x = 414 um), and
the levels check on the stop's report. A full sign-off run of the segment
alone (``signoff run signoff/updraft_ring.toml -j 8 --record``, started at
20:20 UTC) passed::

    SIGNOFF PASS updraft_ring: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those that ``--record`` wrote to ``runs/signoff.csv``.

An earlier run on the last ECO stage's result (before the flat-timing
stage, started at 15:56 UTC, no ``--record``) passed 28 checks and failed
``levels`` (the stop's report then in the build folder was an older failing
one) and ``record`` (new figures not yet recorded). Its mutant check listed
the four survivors that *Bench: surviving mutants* traces.

8 Not run
=========

R46 and R47 were stopped before their detailed routes.
