==========================================
updraft_ring: clock tree and repair
==========================================

1 Run
=====

The segment's first clock tree and repair (before this record) ended at
-92.6 ps of setup and -11.1 ps of hold at the slow corner after inserting
11,604 hold buffers, and its global route read -232 ps. The runs below found
five causes, each fixed in the flow scripts before the next run. All of them
were built on the timing views of the stop's R08 database.

2 Causes and fixes
==================

2.1 Hold repair with both corners loaded
----------------------------------------

With the slow and fast corners in one session, the divided clocks took the
slow corner's latency up to the divider at the fast corner too. The same
clock tree read in a session with the fast corner alone showed a third of the
misses:

.. code-block:: text

   slow and fast loaded   fast  hold WNS -121.1 ps  TNS -121611.3 ps
   fast alone             fast  hold WNS  -57.5 ps  TNS  -36197.8 ps

The repair after the tree and the repair on global-route parasitics now run
as three sessions of one corner each: setup at the slow corner, hold at the
fast corner, setup again at the slow corner without removing buffers.

2.2 Credit registers far from their pins
----------------------------------------

The credit-available registers close the one-cycle eject loop, and the
partition needs their value 446 ps before its clock pin at the slow corner.
Placement had drawn stop 3's slot manager toward the register file in the
middle of the segment, 229 um from the stop's ``credit_any`` pin, and the
register was on the late crossing tap:

.. code-block:: text

   g_stop[3].u_slot_manager.credit_any$_SDFF_PP0_/CLK    696.4
   place3615/Y (BUFx12f_ASAP7_75t_SL)   301.3 fF  99.6  919.6 ^ u_stop3/credit_any
   -92.6   slack (VIOLATED)

The clock-tree stage now moves each credit register, with the buffers
between it and its pin, under its pin and gives the twelve registers taps of
their own, aimed at 585 ps.

2.3 A region for the slot managers
----------------------------------

An inclusive region in the channel below each stop for its slot manager and
reorder table was tried first. The placer did not keep the cells in it and
spread them further:

.. code-block:: text

   g_stop[3].u_reorder_table   x 323.0 to 601.1 um (region 511 to 557 um)
   rclk      WNS   -306.4 ps  TNS  -148001.7 ps (register endpoints)

The region was dropped, and the placement is the one of R04's flow.

2.4 Clock cells without supply
------------------------------

The clock-tree stage marked its trunk, tap and delay buffers dont_touch before
``global_connect``, which then skipped all 320 of them (ODB-0383), so none had
a supply connection. The supplies are now connected first.

2.5 Reference of the port budgets
---------------------------------

The SDC measures the mean clock arrival that the port budgets count from
when it is read. The repair sessions read it before the parasitics, and it
took a register 60 ps later than the mean as its reference, so that input
ports looked 60 ps shorter of setup, and longer of hold, than they are:

.. code-block:: text

   679.9 ^ g_stop[3].u_reorder_table.g_entry[10].entry_half$_DFF_P_/CLK
   311.0  990.9 ^ input external delay
   -34.7   slack (VIOLATED)      u_stop3/ring_west_in_flit[297]

The repair and route sessions now read the SDC after the parasitics.

3 Result
========

The table below compares the repair stage before and after these fixes, at
the slow corner on placement parasitics unless stated.

==========================================  ==============  ==============
Figure                                      First tree      This run
==========================================  ==============  ==============
Hold buffers after the tree                 11,604          4,989
Setup WNS after repair                      -92.6 ps        -30.6 ps
Setup TNS after repair                      -776.7 ps       -242.6 ps
Hold WNS after repair, slow                 -11.1 ps        -9.7 ps
Hold WNS after repair, fast (own session)   not measured    +6.4 ps
Clock cells with supply                     0 of 320        every one
==========================================  ==============  ==============

4 Still open
============

The repair sessions leave ``scan_en`` free in every pass, so that shift paths
get hold repair. In the setup passes this makes the scan inputs into rclk
paths, which sign-off does not time (``scan_en`` is 0 in functional mode),
and the global-route repair spent 455 of its iterations on
``u_stop0/scan_in[5]`` at -73 ps. The repair after routing frees ``scan_en``
in its hold pass alone; the earlier stages are unchanged in this run.
