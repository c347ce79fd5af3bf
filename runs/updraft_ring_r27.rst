====================================================
updraft_ring R27: R26's ECO stage with HB1 hold cells
====================================================

1 Run
=====

R27 is R26's post-route database taken through the ECO stage of commit
``4878fad`` by ``make``, in a copy of R26's build folder, at 8 threads:
the hold passes back on HB1xp67 with every slew held to 160 ps at FF
(``c31cee9``), one delay buffer ahead of the power sideband's pclk
registers, and the clock trim's root chain 5 ps later. The clock buffer
beside each throttle register (``45bd11b``) came after its start and is not
in it. Its sign-off ran on commit ``cb41183`` in the project's checkout,
without ``--record``.

2 Stages
========

The stages up to the ECO's setup pass repeat R26's figures exactly (122 to
11 detoured nets, -60.4 ps on the first reading, -40.0 ps after 128 swaps).
Each figure is the loaded corner's worst slack with the stop's views (ps).

==================================  ===================  ==================
Stage                               Setup SS             Hold FF
==================================  ===================  ==================
ECO: setup pass (35 buffers)        -40.0 to +4.0        +0.4 (SS)
ECO: hold pass (397 hold cells),                         -12.0 to +5.0
route of every net, detour step     43 to 15 detoured
ECO: second hold pass (323 cells),                       -19.9 to +5.0
route of every net, detour step     41 to 13 detoured
ECO: root, aclk and pclk trim       -44.3                +25.4 (SS)
==================================  ===================  ==================

The trim moved the stops' rclk pins from 412.7 to 418.5 ps with one swap on
the root chain and put the aclk pins 80.9 to 85.0 ps after them. The pclk
trim took its whole chain to SLVT again, for a mean of 692.4 ps (645.7 to
717.4 ps); ``throttle[0]`` reached its clock at 717.4 ps, 35.5 ps later than
on R26, its leaf routed differently by the last route.

3 Sign-off
==========

``signoff run signoff/updraft_ring.toml -j 8`` on commit ``cb41183`` in
the project's checkout, its build folder the run's: SIGNOFF FAIL, 25 checks
passed, 50 minutes.

::

    FAIL  slack       setup/func/SS: -0.044293 ns, g_stop[3].u_slot_manager.credit_resv_ready
                      to allocation_index[0]; 96 of 24263 endpoints miss, by 0.9359 ns in all
                      hold/func/FF: -0.00391 ns, to g_stop[1].u_slot_manager.free_map[58]/SI;
                      3 of 24225 endpoints miss
    FAIL  electrical  slew/func/SS: 80 pins over; worst hold17202/Y 0.4087 ns (at most 0.32)
                      slew/func/FF: 20 pins over; worst _51217_/B 0.3338 ns
    FAIL  levels      ring_stop: no run of its own has judged this GDS
    OPEN  clocks      slew/func/TT: 247.9 ps (at most 60), u_power_sideband.throttle[0] CLK;
                      3 of 7823 pins over
    OPEN  record      runs/signoff.csv holds R16's figures for the segment
    PASS  ir          VDD 1.95%, VSS 1.96% (at most 2%), worst beside clock_rclk_sram7

The levels check failed because R27's build folder took a copy of the
stop's build and of its sign-off report from R26's folder, and the command
found no run of the stop's own that judged the copied GDS; R26's run, in
the folder where the stop was signed off, passed it. This is a fault of
how R27 was set up, not of the layout. Every other check passed as on
R26. The setup miss moved from the hold cell of R26 to the segment's credit
loop, after two routes of every net; the slew misses are still hold cells,
so holding slews to 160 ps at FF did not keep them under 320 ps at SS. The
two worst, ``hold17202`` and ``hold17163``, are HB1xp67 cells between stop
3's eject flit outputs and the write data of a register file in stop 3's
bank 1, each placed about 22 um above the register file's pin and driving
it alone: the register-file write pins are where the hold passes now keep
15 ps more margin (``0d77f61``), and an HB1xp67 is too weak to drive a
register-file pin over that distance at SS.


4 Flat timing
=============

``scripts/flat_timing.tcl`` on R27's final netlist and SPEF with R26's stop
in each stop (4 threads, each mode and corner in a session of its own):

::

    func  slow    setup WNS    -44.3 ps  TNS    -855.0 ps
    func  slow    hold  WNS      5.9 ps
    func slow aclk          14951    684.8    671.5    710.4     38.8  678 to 750
    func slow pclk             17    698.0    651.2    723.0     71.8  678 to 750
    func slow rclk          29895    619.8    594.1    673.8     79.6  565 to 625
    func slow aclk to rclk  74060    -83.6    -17.0
    func slow pclk to aclk      4    -46.5     25.3
    func slow pclk to rclk    260   -123.9    -35.4  (throttle[0] to stop 0's u_lane_east.out_valid)
    func slow rclk to aclk   9488      1.8     86.5
    func slow rclk to pclk      9     47.2     60.7
    func  typical hold WNS  -8.3 ps;  func fast hold WNS -15.8 ps
    shift slow hold WNS 6.6 ps;  shift typical -8.3 ps;  shift fast -15.8 ps

The root chain's 5 ps put every mean in its window (aclk 684.8 ps against
R26's 678.2 ps). The throttle register under stop 0 reached pclk 35.5 ps
later than on R26, through its leaf's new route, and its pairs into stop 0
went from -86.4 to -123.9 ps; the buffer beside each throttle register of
``45bd11b`` shortens that leaf, but is not in R27. Hold at FF fell from
-8.4 ps (R26) to -15.8 ps.

5 Layout
========

``scripts/check_layout.tcl``: SLVT 14.2% of 48,887 cells, channels 8.64 um;
PASS.
