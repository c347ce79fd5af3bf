==================
updraft-ring runs
==================

Each run that decided something has a record in this folder. The runs are
listed in the table below, with slow-corner figures and ideal clocks up to
placement. R05 is the first full sign-off run of the routed stop, recorded in
*ring_stop: first sign-off run*, with its clock-tree variants in *ring_stop:
scan chain order after the tree* and *ring_stop: hold cells on the slow
control inputs*. Its hold figure is the worst of every mode and corner
(shift mode at SS), and its area is the placed cell area. R06 to R08 rerun the
repair after routing and are recorded in *ring_stop: second sign-off run*
and the two records that follow it. Their hold figure is the worst of every
mode and corner, and their area is the routed cell area. R08's netlist could
not be read by the checks that need it. R09 and R10, in *ring_stop: fifth
and sixth sign-off runs*, add the ECO stage, and R10 is the stop's first
SIGNOFF PASS. R11 is the first routed segment, in *updraft_ring: clock tree
and repair* and *updraft_ring: first routed segment*. Its figures are from
the repair after routing (setup at SS, hold at FF, each in its own session),
its DRC count is the router's, and its area is the placed cell area. The
full sign-off run of R11 is in *updraft_ring: first full sign-off run*.
R12, in *updraft_ring: second routed segment*, is the segment rebuilt from
synthesis with those fixes. Its figures are the sign-off command's setup
and hold at every corner and mode (recovery on the reset inputs aside,
-191.0 ps), its DRC count is the router's, and its area is the routed cell
area. R13, R13b and R13c, in *updraft_ring: third routed segment*, are the
segment rebuilt from synthesis and two ECO layouts built on its routed
database; their figures are the sign-off command's (R13's hold is its worst
slack, +2.2 ps in shift mode at FF), and their areas the placed cell areas that
the final stage reports. R14, in *updraft_ring: fourth routed segment*, is
the segment rebuilt from its grid with those fixes; its figures are the
sign-off command's, and its area the routed cell area. R15 and R16, in
*Both levels rebuilt from the committed flow*, are the stop and the segment
rebuilt by ``make`` from an empty build folder. R15's figures are the
sign-off command's. R16 has two rows: its routed database ahead of the ECO
stage, with the flow's own extraction (setup at SS, hold at FF, each in a
session of its own) and the router's DRC count, and its final database
after the ECO stage, with the sign-off command's figures. Their areas are the routed cell areas, the segment's with its
partitions, register files and tap cells. The stops rebuilt
with the segment's aclk offset are in *ring_stop: the segment's aclk
offset* and have no row, since they were built in a separate checkout and
are not part of the project. R17, in *ring_stop R17: first build for the
segment*, is the stop closed for the segment's aclk offset and ring-input
window; its setup is the flow's own timing of the final database, its hold
the sign-off command's, and its sign-off run was stopped on an equivalence
failure. R18, in *ring_stop R18: the stop at 54% again*, is the stop
rebuilt with R17's fixes, and its figures are the sign-off command's. R19,
in *updraft_ring R19: the segment routed on the R18 stop*, is the segment's
route stage on R18's views, with the flat timing of that route before any
repair after routing (both at SS). The
trials of an ECO stage that routes only changed nets are in
*updraft_ring: trials of an ECO stage on changed nets*, and the reset and
clock changes in *Reset and clock plan after the first pass*. R20, in
*updraft_ring R20: trunks under one rule, and the stops' setup loss*, is
the segment's route stage with the trunks of *updraft_ring: three route
trials of the clock trunks*, with flat timing of that route as for R19.
R21, in *updraft_ring R21: the segment on R18 to its final layout*, is the
segment built to its final layout in a separate checkout; its figures are
the sign-off command's, its area the placed cell area of its own level. R22,
in *ring_stop R22: a trial of the aclk offset on the setup side*, is a stop
built in a separate checkout to a trial constraint; its setup is ``sta`` on
its final layout and its hold the flow's own figure after routing. R23, in
*ring_stop R23: the stop closed for the segment's offset both ways*, is the
committed stop built in a separate checkout; its figures are the sign-off
command's. R24, in *updraft_ring R24: the segment on R23, route stage*, is
the segment's route stage on R23's views, with flat timing of the route as
for R19; R25, in *ring_stop R25: R23's route with the two flow changes*, is
R23 rebuilt from its route stage, with the sign-off command's figures.
R26, in *ring_stop R26: the capture clock of the last two misses*, is R25
rebuilt from its ECO stage with the capture-clock step, the stop's first
SIGNOFF PASS on the committed RTL, constraints and flow; its figures are the
sign-off command's.
R26 of the segment, in *updraft_ring R26: the segment on the committed stop,
final layout*, is the segment built from R24's route stage to its final
layout on R23's views, timed with R26's stop; its figures are the sign-off
command's. R27, in *updraft_ring R27: R26's ECO stage with HB1 hold cells*,
is R26's post-route database through a later ECO stage, with the sign-off
command's figures. R28, in *updraft_ring R28: a last ECO stage of swaps on
R27's ECO database*, is R27's ECO database through the new last ECO stage,
the segment's first SIGNOFF PASS; its figures are the sign-off command's.
R29, a trial in the same record (section 4), is R28's stage with more hold
margin in its fast pass, and R30, a trial with the throttle registers moved
beside their clock leaves, and R31, a trial with a wider rule on the
throttle registers' clock leaves that did not route; they have their
stage's reports or flat timing only, and no row. The release runs of both levels are in *Release 1.0: the
release runs*.
R33 to R35, in *updraft_ring R33 to R35: the throttle clocks and hold at
the stops' pins*, are R28's ECO database through later versions of the last
ECO stage; R33 and R34 are trials with the stage's reports and flat timing
only, and no row; R35 is signed off, with the sign-off command's figures.
R37, in *updraft_ring R37: the last ECO stage on the sign-off's stop views*,
is R28's ECO database through the last ECO stage of ``5f8844c``, timed on
R26's stop views; its figures are the sign-off command's.
*Clean build 1: make signoff from a clean checkout* is the first run of
``make signoff`` on a clone with an empty build folder; its stop repeats
R26 and has no row of its own.
R36, a trial in the same record, has its stage's reports and flat timing
only.
The release runs of R26 and R43 are in *Release 1.2: the release runs*.
R39 to R43, in *updraft_ring R39 to R43: the scan clock's bypass of the
divided clocks*, are R37's ECO database through later versions of the last
ECO stage, which bypasses the divided clocks' offset chains in shift mode.
R39, R40 and R42 are trials with the stage's reports and flat timing only,
and no row; R41's sign-off missed shift-mode hold on two D pins; R43 is
signed off, with the sign-off command's figures.
R44, in *ring_stop R44: the stop on the mended injection RTL, from
scratch*, is the stop of ``bff0acf`` built by ``make`` in an empty build
folder; its figures are the sign-off command's. R45, in *updraft_ring R45:
slot manager regions, tried on the placed stop's views*, is a segment trial
read at placement only (ideal clocks, no route), with a row for each
placement. R46 to R48, in *updraft_ring R46 to R48: the segment of the
current RTL*, are the segment of the current RTL on R44's views. R46's
first placement, on ``2287d43``, and its second, on ``1593ffe``, have a row
each, with a row for the route stage's setup pass (its global route after
legalization, slow corner). R47 (one copy of the limit registers a stop)
has rows for its placement and the route stage's first global route, and
R48 (the wider gap to the register files) for its placement, its route
stage's last global route, its extracted route (slow corner) and its final
layout, whose row gives flat timing of both levels (setup at SS, hold at
FF; the sign-off command's timing through the stops' views read +8.8 ps and
+2.1 ps, and its area). R48's first sign-off run ended in an error on three
checks, and its second passed. R46 and R47 were stopped before their detailed routes.

=====  ============  ============  ===========  ==========  ==========  =========  ======  ============
Run    Level         Stage         rclk WNS     TNS         Hold WNS    Overflow   DRC     Area (um2)
=====  ============  ============  ===========  ==========  ==========  =========  ======  ============
R01    ring_stop     synthesis     none         none        none        none       none    3,910
R02    ring_stop     placement     -26.4 ps     -51.1 ps    not run     0          none    4,265
R03    ring_stop     placement     -288.4 ps    -602.8 ps   not run     0          none    4,853
R03    updraft_ring  placement     -103.5 ps    -974 ps     not run     0          none    53,019
R04    ring_stop     placement     -21.4 ps     -42.6 ps    not run     0          none    4,870
R04    updraft_ring  placement     -8.6 ps      -26.8 ps    not run     0          none    53,370
R05    ring_stop     sign-off      -4.1 ps      -8.8 ps     -36.2 ps    0          0       5,440
R06    ring_stop     sign-off      -4.9 ps      -13.9 ps    -2.0 ps     0          0       5,443
R07    ring_stop     sign-off      -67.0 ps     -226.6 ps   -1.6 ps     0          0       5,483
R08    ring_stop     sign-off      -4.8 ps      -6.7 ps     +2.0 ps     0          0       5,516
R09    ring_stop     sign-off      -4.8 ps      -6.7 ps     +2.0 ps     0          0       5,516
R10    ring_stop     sign-off      +2.0 ps      0           +2.0 ps     0          0       5,516
R11    updraft_ring  routed        -38.6 ps     -350.7 ps   +8.0 ps     0          24      54,354
R12    updraft_ring  sign-off      -68.2 ps     -549.9 ps   -26.8 ps    0          0       54,738
R13    updraft_ring  sign-off      -78.5 ps     -821.3 ps   +2.2 ps     0          0       54,970
R13b   updraft_ring  sign-off      -384.3 ps    -3205 ps    -3.8 ps     0          0       54,982
R13c   updraft_ring  sign-off      -45.3 ps     -321.9 ps   -2.6 ps     0          0       55,133
R14    updraft_ring  sign-off      -54.6 ps     -1091 ps    +4.9 ps     0          0       54,918
R15    ring_stop     sign-off      +0.2 ps      0           +3.6 ps     0          0       5,515
R16    updraft_ring  routed        -357.4 ps    -2101 ps    -15.4 ps    0          0       54,905
R16    updraft_ring  sign-off      -99.2 ps     -2836 ps    -20.5 ps    0          0       54,927
R17    ring_stop     sign-off      +12.6 ps     0           +4.3 ps     0          0       5,571
R18    ring_stop     sign-off      +7.6 ps      0           +3.2 ps     0          0       5,571
R19    updraft_ring  routed        -136.4 ps    -229116 ps  -11.4 ps    0          0       not read
R20    updraft_ring  routed        -63.0 ps     -33428 ps   -11.4 ps    0          0       not read
R21    updraft_ring  sign-off      +4.3 ps      0           +3.1 ps     0          0       6,916
R22    ring_stop     final         -83.4 ps     not read    +6.2 ps     0          0       not read
R23    ring_stop     sign-off      -9.3 ps      -18.5 ps    +2.2 ps     0          0       not read
R24    updraft_ring  routed        -64.2 ps     -1944 ps    +2.0 ps     0          0       not read
R25    ring_stop     sign-off      -5.6 ps      -11.1 ps    +2.5 ps     0          0       not read
R26    ring_stop     sign-off      +1.2 ps      0           +2.6 ps     0          0       5,548
R26    updraft_ring  sign-off      -85.4 ps     -3248 ps    -6.9 ps     0          0       not read
R27    updraft_ring  sign-off      -44.3 ps     -936 ps     -3.9 ps     0          0       not read
R28    updraft_ring  sign-off      +5.0 ps      0           +2.2 ps     0          0       6,959
R35    updraft_ring  sign-off      +5.6 ps      0           +3.5 ps     0          0       6,961
R37    updraft_ring  sign-off      +5.4 ps      0           +3.5 ps     0          0       6,968
R41    updraft_ring  sign-off      +5.7 ps      0           -6.9 ps     0          0       6,969
R43    updraft_ring  sign-off      +8.1 ps      0           +3.5 ps     0          0       6,989
R44    ring_stop     sign-off      +14.2 ps     0           +1.0 ps     0          0       5,561
R45    updraft_ring  placement     -150.6 ps    -7466 ps    not read    0          none    54,124
R45    updraft_ring  placement     -107.6 ps    -4835 ps    not read    0          none    54,114
R46    updraft_ring  placement     -168.6 ps    -27447 ps   not read    not read   none    54,160
R46    updraft_ring  placement     -48.7 ps     -437 ps     not read    not read   none    54,147
R46    updraft_ring  global route  -596.0 ps    -185487 ps  -363.8 ps   not read   none    not read
R47    updraft_ring  placement     -28.1 ps     -316.8 ps   not read    not read   none    54,203
R47    updraft_ring  global route  -2440.0 ps   -799005 ps  -535.0 ps   0          none    not read
R48    updraft_ring  placement     -88.7 ps     -697.8 ps   not read    not read   none    54,211
R48    updraft_ring  global route  -70.7 ps     -1570 ps    +25.8 ps    0          none    not read
R48    updraft_ring  routed        -66.0 ps     -1310 ps    +7.5 ps     0          0       not read
R48    updraft_ring  final         +4.0 ps      0           +2.1 ps     0          0       7,128
=====  ============  ============  ===========  ==========  ==========  =========  ======  ============
