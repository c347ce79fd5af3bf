=====================================
R04 Placement after the RTL changes
=====================================

Both levels were synthesized and placed again after the changes of R03, with
the same settings. Every path that R03 named now meets the goal of -44 ps,
and the figures are given in the table below (slow corner, ideal clocks,
scan flip-flops, clock gates, 5% OCV and the specification's uncertainties).

===============  ===========  ===========  ===========  ===========  ===========
Level            Figure       R03          R04          Goal         Met
===============  ===========  ===========  ===========  ===========  ===========
ring_stop        rclk WNS     -288.4 ps    -21.4 ps     -44 ps       yes
ring_stop        aclk WNS     167 ps       221.1 ps     0            yes
updraft_ring     rclk WNS     -103.5 ps    -8.6 ps      -44 ps       yes
updraft_ring     aclk WNS     201.8 ps     234.8 ps     0            yes
updraft_ring     pclk WNS     -7.2 ps      624.6 ps     0            yes
===============  ===========  ===========  ===========  ===========  ===========

The first try of the slot manager's change still missed by 51.7 ps::

    Startpoint: g_stop[3].u_slot_manager.credit_resv_valid$_SDFFE_PP0P_
    Endpoint: g_stop[3].u_slot_manager.allocation_index[2]$_SDFF_PP0_
                   -51.7   slack (VIOLATED)

The path ran from the reservation registers through the comparison that ends
a reservation, into the freed-slot decode and the search for the next
allocation. The freed slot and the reservation cancel are now registered
before they enter the free map, so a slot returns to the pool one cycle
after its release read. The final report reads::

    rclk      WNS     -8.6 ps  TNS      -26.8 ps (register endpoints)
    Design area 53370 um^2 74% utilization.

The stop's worst path is the in-order predecode from a ring input pin
(``ring_west_in_flit`` sequence bit, a compare across the sixteen expected
numbers, into ``slot_general_in_order``), at -21.4 ps on a 341 ps input
budget. Placement runs ``repair_design`` but not ``repair_timing``, which
the clock tree stage runs. Utilization is 47.8% in the stop and 74% in the
segment (cells and macros over the core). SLVT cells are 4.8% of the stop's
23,984 placed cells and 12.3% of the segment's 38,947.

The pictures of both levels (``runs/images``, drawn by
``flow/scripts/layout_picture.py`` from instance outlines) show the stop's
flip-flops in clusters under their clock gates, and the segment's own logic
gathered around each stop's SRAM pairs below the partitions.
