=============================================
ring_stop: scan chain order after the tree
=============================================

1 Run
=====

The clock-tree stage (``flow/scripts/cts.tcl``) was run on the placed
partition at ``INJECT_DEPTH`` 6: 23,870 cells, 9,239 scan flip-flops and 48%
placed utilization in the 145.8 x 72.9 um outline. Timing was repaired at the
slow and fast corners with a hold margin of 5 ps and ``scan_en`` left free, so
that the shift paths were repaired too.

2 Diagnosis
===========

The first run added 7,425 hold cells (all ``HB4xp67``) and left the partition
at 60% before routing, against 54% for the routed partition:

.. code-block:: text

   [INFO RSZ-0046] Found 8071 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7425 hold buffers.
   Design area 6051 um^2 60% utilization.

At the fast corner 6,278 of the 9,239 scan links were within 5 ps of a hold
miss, and every one of them joined two registers on different leaf buffers.
The chains are stitched by location during placement, before the tree exists,
so only 1,426 links joined registers on one leaf. A link on one leaf shares its
clock path down to the leaf and meets hold by about 15 ps (30 ps from clock
to ``QN`` against 10 ps of uncertainty and 5 ps of hold time). Links between
leaves see the spread of the tree, 20 ps at nominal plus the 5% derates on the
branches that are not shared.

The other 1,970 hold misses at the fast corner are input ports. Their minimum
input delay is 0 at the mean clock arrival, so every register above the mean,
plus the derates and the 10 ps of uncertainty, needs 20 to 36 ps of delay.

3 Fix
=====

Once the tree is built, the clock-tree stage walks each chain again. A chain
keeps its registers, its ports and its clock domain, and its registers are
ordered leaf by leaf, with the leaves of one branch together and the old
location order kept within a leaf. The new order is written to
``build/flow/ring_stop/scan_chains_cts.txt``. The chain lengths and their
inversion count are unchanged.

The results before and after the new order are given in the table below, both
from the same placed database.

================================================  ==========  ==========
Figure                                            Before      After
================================================  ==========  ==========
Scan links on different leaves                    7,805       1,248
Scan links within 5 ps of hold at fast            6,278       55
Hold endpoints found by ``repair_timing``         8,071       1,845
Hold cells inserted                               7,425       1,203
Cell area after the stage (um2)                   6,051       5,416
Utilization after the stage                       60%         53%
================================================  ==========  ==========

4 Open points
=============

The input ports take most of the remaining 1,203 hold cells, because of their
minimum input delay of 0. The scan shift simulation was not run on the
reordered netlist here.
