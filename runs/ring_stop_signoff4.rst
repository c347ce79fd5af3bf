======================================
ring_stop: fourth sign-off run
======================================

1 Run
=====

The repair stage after routing was run on the routed partition of the second
run with the change that *ring_stop: third sign-off run* ends with: before the
resizer's hold pass, each register pin that missed hold by the margin and had
60 ps of setup to spare got an ``HB1xp67`` delay cell of its own, placed at the
register. The cell and its output net were both given the name ``hold_pin``,
to which the tool appends a number.

2 Result
========

The timing figures moved the right way, but the netlist could not be read:

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:75514: ERROR: Cannot add cell
                      `\hold_pin7903' because a signal with the same name was already
                      created at final.v:26666
   FAIL  parasitics   985 of 31058 loaded nets have no or partial parasitics
                      (unrouted or open?): hold_pin7903, hold_pin7904, ...
   FAIL  slack        setup/func/SS: -0.004808 ns, credit_any to
                      u_lane_east.out_flit_q[186]; 3 of 18514 endpoints miss

The checks that read the netlist (rtl, structure, crossings, equiv, power,
ir and gatesim) all stopped on the same line, and the parasitics of the 985
new nets were lost for the same reason. The hold misses of the second run
were gone: hold passed in both modes at every corner, and the pending rows of
those misses were reported as stale.

=========================================  ============  ============
Figure                                     Second run    Fourth run
=========================================  ============  ============
Setup WNS, func, SS                        -4.9 ps       -4.8 ps
Hold WNS, shift, FF                        -2.0 ps       +2.0 ps
Checks that could not run                  0             7
Cell area                                  5,443 um2     5,516 um2
=========================================  ============  ============

3 Fix
=====

A Verilog netlist shares one name space between cells and nets, so the delay
cells are now named ``hold_cell`` and their nets ``hold_net``. The setup miss
at ``credit_any`` lies 5 ps inside the repair's own margin of 15 ps after the
new route, and the run that follows keeps that margin.
