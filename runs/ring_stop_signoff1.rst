======================================
ring_stop: first sign-off run
======================================

1 Run
=====

The partition at ``INJECT_DEPTH`` 6, with the registered ring valid, was taken
from synthesis through placement, the clock-tree stage, global and detailed
routing and fill, and streamed to GDS. The full sign-off command was then run
on it (``signoff run signoff/ring_stop.toml``), which took 13 minutes.

Detailed routing took 34 minutes on 8 threads (``elapsed time = 00:33:46``).

Global routing ended with no overflow, at 39% of the routing resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1320831        520526           39.41%             0 /  0 /  0

Detailed routing ended with no violation after 6 iterations, and the router's
checker, the DRC deck, LVS, the grid, IR drop and the clock checks all passed.

2 Failures
==========

The command ended ``SIGNOFF FAIL`` on five checks:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  electrical   4 of 13 items passed
   FAIL  slack        25 of 30 items passed
   FAIL  gatesim      0 of 24 items passed
   ERROR record       0 of 1 items passed

The slack misses are listed in the table below.

=================  ============  =========  =====================================================
Item               Worst (ps)    Misses     Path
=================  ============  =========  =====================================================
setup/func/SS      -4.1          4          ``ring_east_in_flit[297]`` to ``u_lane_east.slot_in_order``
hold/func/FF       -3.8          7          ``ring_west_in_flit[136]`` to ``u_lane_west.slot_flit[136]``
hold/shift/SS      -36.2         6          ``scan_in[7]`` to the first register of chain 7
hold/shift/FF      -28.8         19         ``scan_in`` as above, and ``ring_west_in_flit`` as above
=================  ============  =========  =====================================================

3 Diagnosis
===========

- The chain inputs have a hold false path in the functional SDC, and the flow
  repairs shift paths in functional mode, so nothing repaired ``scan_in`` to
  the first register of each chain. In shift mode they have an input delay of
  0 against the mean arrival of ``scan_clk``.
- The lane input registers and the predecode in front of them share each
  ring input. The flow saw both classes of path within a few ps at global
  route (-8.7 ps of setup at the slow corner, -7.9 ps of hold at the fast
  corner), and its hold pass at global route was undone pass after pass,
  because it cost setup elsewhere. Extraction moved both by a few ps.
- One driver (``_23820_``) carried 23.3 fF against its limit of 23.04 fF, and
  the register behind it saw 372 ps of slew against 320 ps.
- The eight ``scan_out`` ports were driven straight from their chain's gate.
  ``buffer_ports`` passed over them, because the gate's output is constant in
  functional mode.
- ``structure`` found the flit's zero field (bits 319 to 313) constant on every
  flit output and unread on the ring inputs, and 28 header bits of
  ``release_flit`` unread by the egress. These follow the interface and were
  listed under ``[[allow]]`` with their reasons.
- ``gatesim`` fails on random start state seed 1 only, with the same errors on
  the synthesized and the final netlist (``axi_bvalid is high with no write
  outstanding`` at cycle 11, in the top's RTL). Seeds 2 and 3 and the all-ones
  start pass. The layout plays no part.
- ``record`` has no row for ``ring_stop`` in ``runs/signoff.csv`` yet.

4 Fixes
=======

The back end now:

- keeps the hold check of ``scan_in`` in every repair session,
- buffers each ``scan_out`` port in the clock-tree stage,
- runs a new stage after routing (``flow/scripts/post_route.tcl``), which
  reads the extracted SPEF for both corners, repairs design rules, setup,
  hold and setup again, and routes every signal net again from the updated
  guides,
- gives each cut layer the platform's via resistance before extraction, as
  sign-off does.

The partition was being built again with these fixes when this record was
written. No figure after them is recorded yet, and the misses above stand in
the pending list.
