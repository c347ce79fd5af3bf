=================================================
Clean build 1: make signoff from a clean checkout
=================================================

1 Run
=====

A clone of commit ``bd528e6`` with an empty build folder of its own (a
link to a new folder under ``/var/cache``), and one command::

    make signoff FLOW_THREADS=8

started at 00:32:32 UTC on 2026-12-27. ``make signoff`` builds the stop
from its RTL to GDS and its views, runs the sign-off command and the clock
report on it, then builds the segment on the stop's own views, signs it
off, and runs flat timing, the layout check and the scan and reset
simulations (``Makefile``, target ``signoff``). The clone sits outside the
folder that holds the specification's lock, so the sign-off command's lock
check reads "not applicable" there, as it does in continuous integration.
At ``bd528e6`` the segment's last ECO stage is R28's; R35's (``2bf5742``) came
later, and the segment's part of this run therefore rebuilds R28's stage on
the stop's own views.

2 The stop
==========

Stage end times (UTC, from the files the stages wrote)::

    floorplan, power grid, scan     00:33:16 to 00:33:40
    placement                       00:34:34
    clock tree and repair           00:35:59
    global route                    00:41:12
    detailed route                  01:26:21
    post-route                      02:12:29
    ECO, final database, GDS        02:14:36
    sign-off                        02:32:55 (report)
    clock report                    02:35:39
    views at SS, TT and FF          02:36:11 to 02:37:23

The stop's sign-off: **SIGNOFF PASS ring_stop: 27 passed**; not applicable:
lock (see above), frozen, macros, antenna, rebuilt, levels, faults. Its
record check compared its 32 figures with ``runs/signoff.csv`` (R26's) and
passed; read for this record, setup slack 1.218 ps, hold slack 2.605 ps,
wire length 322,797 um and cell area 5,548.0 um2 equal R26's. The final
DEF and netlist are byte for byte R26's, the SPEF differs only in its date
line, and the views at SS are identical; the GDS differs in 1,048 bytes of
its 57,062,940, its time stamps. The clock report repeats R26's: rclk
skew 35.8 ps, aclk 26.3 ps, pairs -22.4 to 29.0 ps at SS, every limit met.

The stop is therefore reproduced by the committed flow from a clean
checkout at 8 threads, in 1 hour 42 minutes to GDS.

3 The segment
=============

The segment's stages began at 02:39 (synthesis on the new views): placement
02:44, tree and repair 03:00, global route 03:23, detailed route 03:47,
post-route 04:35. At 05:33, with its ECO stage running, the run was stopped,
the clone was brought to commit ``a64eb5b`` (the last ECO stage of R37, and
documents), and ``make signoff FLOW_THREADS=8`` was started again in the
same build folder: every stage whose inputs are unchanged (the whole stop,
and the segment up to its post-route stage) is reused by its content hash,
the sign-off of the stop runs again, and the segment's ECO stage starts
over.

The run went on as follows (UTC; every start is ``make signoff
FLOW_THREADS=8`` in the same clone and build folder)::

    05:32  started on a64eb5b
    06:23  started on fa1e266 (documents only since a64eb5b)
    06:42  stopped in the stop's sign-off and started on 9b3276f, which
           adds the scan clock's bypass to the last ECO stage
           (*updraft_ring R39 to R43*)
    07:19, 07:55, 08:03, 08:38
           the clone pulled to 2de1bc0, 84f341a, ea304fb and 665afd3 while
           the segment's ECO stage ran: each changes the last ECO stage's
           scripts, which the run had not reached, and no stage that had
           run
    08:54  the segment's ECO stage stopped in its second hold round's
           detailed route: DRT-1231, the SI pin of
           g_stop[1].u_reorder_table.g_entry[25].entry_seq[2] without an
           access point (a register whose nets the round had not changed);
           make went on to the flat timing target, which started the ECO
           stage again; that repeat was stopped at 09:05
    09:09  started on 6648b08, whose route sessions run again with the
           nets of such a pin's instance stripped and routed (route_retry.sh)

The stop's sign-off passed again on 9b3276f (SIGNOFF PASS, 27 checks,
record check 32 of 32). ``6648b08`` also changed ``detours.tcl``, which the
post-route stage's content hash covers, so the 09:09 run built the
segment's post-route stage again (09:46 to 10:21) and then its ECO stage
from the start (post-route detours rerouted at 10:38, first hold round
routed at 11:31, second hold round at 12:16). At 10:38 the clone was
pulled to ``f66b550`` (the last ECO stage's delay-buffer limit of R43, and
documents; no input of a stage that had run). The second round's route
stopped again on the same pin at 12:37, as on the first attempt::

    [ERROR DRT-1231] Pin g_stop\[1\].u_reorder_table.g_entry\[25\].entry_seq\[2\]$_DFF_P_/SI does not have access point
    route_retry: g_stop\[1\].u_reorder_table.g_entry\[25\].entry_seq\[2\]$_DFF_P_/SI has no access point; the nets of its instance are routed again (session 2, ...)

and its second session went on.

The ECO stage ended at 12:54. After its clock trim the stage's own timing
read setup at -495.5 ps and hold at -64.3 ps at SS (``clock_trim.log``),
with ``throttle[0]`` clocked at 954.4 ps after the pclk trim; R37's ECO
database, built on R23's stop views, had entered the last ECO stage at
-44.3 ps. The last ECO stage (``64a3a13``'s, with the scan clock bypass)
fed the throttle registers from taps at 477 to 616 ps as on R37, and its
slow pass ended at -477.4 ps of setup (TNS -25,386 ps), with the route of
its new nets still to come. The ECO stage's database, read afterwards at SS
with R26's views and its own parasitics (``report_checks``), has its worst
paths on the credit loop and the eject path, as R16 and R24 had::

    g_stop[3].u_slot_manager.credit_inorder/D   -495.5 ps  (rclk)
    g_stop[3].u_slot_manager.credit_any/D       -480.4 ps
    g_stop[0].u_slot_manager.credit_any/D       -379.5 ps
    u_stop2/release_flit[103]                   -380.8 ps  (aclk)

On the first of them two nets carry 58.1 fF and 66.8 fF (after
``u_stop3/eject_take`` and before ``credit_inorder``), and the stages they
drive take 354.8 ps and 372.4 ps: long wires of the kind that the detour
reroute shortens, of which its second hold round left 68 over the limit.
The run was stopped at 13:16 in that stage, to free the machine for the
release runs of release 1.2. From that slack the stage's later passes, which only swap
flavours, cannot bring the segment to sign-off: the segment built this way,
on the routed stop's own views from synthesis on, is not closed, and the
segment's part of Clean build 1 stays open.
