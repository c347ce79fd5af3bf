=====================================================
updraft_ring: trials of an ECO stage on changed nets
=====================================================

1 Purpose
=========

On R16 each full route of the ECO stage undid the repair before it: the
setup pass's estimate of -10.3 ps became -99.2 ps after two routes of every
net, and each such route moved hold by about 13 ps. Three trials of a
changed ECO script were run by hand on R16's post-route database and SPEF,
with R15's stop views and the constraints of commit ``04c05c5``, to route
only the nets that the ECO changes. None of them is part of the flow; the
committed ECO stage still routes every net from a new global route.

2 Causes found
==============

- The setup pass timed every net that it created without a wire
  (``EST-0027``), and a net split by a new buffer kept its old SPEF wire. The
  estimate of -10.3 ps was that reading. Its first hold pass read the stale
  SPEF on those nets (1,001 ``STA-1651`` warnings).
- The constraints set port budgets from clock latencies as they are read, so
  they must be read after the parasitics (TNS -695.9 ps when read before,
  -655.3 ps after, on the same database).
- R16's two worst slews (458.3 and 417.0 ps at SS) are hold cells of the
  post-route stage whose wires the full routes lengthened, not cells of the
  ECO.
- Of R16's 88 router violations on the incremental route, 51 touch a cell
  that the stage added, resized or swapped, mostly in the wide logic
  channels under the stops, which hold 64 to 69% cell area. Only 20 of the
  519 changed cells stood in a register file's pin channel, with 3
  violations there.

3 Runs
======

The trial script timed changed nets on a placement estimate and every other
net on its extraction, read the constraints after the parasitics, ran two
hold rounds with each single-load delay cell moved beside its load and a
slew repair after them, kept new cells out of the register files' pin
channels during legalization, and routed only the changed nets on the
guides of a new global route, capped at 30 router passes. The results are
listed in the table below (3 threads).

========  =====================  =====================  ====================================================
Trial     Setup estimate (SS)    Hold estimate (FF)     Route
========  =====================  =====================  ====================================================
1         -10.1 ps               +0.3 ps                591 nets: 2,081, then 94 violations, then
                                                        ``DRT-1231`` in the second pass (31 min)
2         -10.1 ps               +3.8 ps                6,441 nets with their neighbours: 328 violations
                                                        left after 30 passes (54 min)
3         -10.1 ps               +4.4 ps                604 nets: 1,959, then 109, then ``DRT-1231`` on the
                                                        same pin; stopped at the time limit
========  =====================  =====================  ====================================================

Every trial stopped on ``DRT-1231`` (a pin without access point) at
``g_stop[0].u_reorder_table.g_entry[29].entry_seq[2]/D``, a flip-flop among
ten hold cells of the post-route stage, or failed to close the channels.
No trial reached an extracted figure after its route, so whether the
estimate holds within a few ps after routing is not measured.

4 Credit loop
=============

R16's worst setup path (-99.2 ps at SS) is stop 3's credit loop. Its
credit registers stand within 7 um of the credit pins, but 160 of the slot
manager's 175 registers and their comparator stood 230 um away, beside
stop 2, pulled there by the register file's one shared ``credit_limit``
register. The RTL now gives each slot manager ring-clock copies of its
limits. Placement of the segment with that RTL (R17 trial, commit
``bfd695b``) still put the slot managers' median register 110 to 220 um
from their stop's credit pins, toward the middle of the segment. A trial
placement of that build with every slot-manager register held in a region
over the channel between the register files under its stop's credit pins
(about 45 um wide) kept them there (medians 91.6, 238.8, 376.2 and 556.7 um,
within each channel), but the placement's timing estimate fell from -92.7
ps (TNS -4,517 ps) to -189.6 ps (TNS -24,832 ps) at SS, on the slot
managers' own paths, whose logic was left outside the region. It is not in
the flow; a region that holds the slot managers' logic as well, judged
after the tree stage's repair, is the next trial.

5 What is open
==============

The density of the wide channels, not the ECO's cells alone, keeps the
router from closing a route of the changed nets. A placement that leaves
room there (a region per slot manager and a lower density in those
channels) comes before the ECO stage can route only what it changed.
