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

The sign-off run was still going when this record was first written; its
setup, hold and electrical figures are in the pending list (``updraft_ring:slack``
and ``updraft_ring:electrical``).

4 Layout
========

``scripts/check_layout.tcl``: SLVT 14.2% of 48,887 cells, channels 8.64 um;
PASS.
