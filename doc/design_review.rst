===========================
updraft-ring design review
===========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding is listed below with its failing
case, its severity, the fix that the design now carries and the test or run
that covers it. Bench runs are named by their ``+test`` argument. Findings
from a later reading of the plan follow in section 2.

1 Findings on the plan
======================

The findings of the first review are listed in the table below.

====== ======== ========================================= ======================================== ==========================================
ID     Severity Failing case                              Fix                                      Covered by
====== ======== ========================================= ======================================== ==========================================
DR-01  high     One egress register makes each release    ``stop_egress`` holds a packet FIFO that Bench ``workload`` (sink figure) and
                wait for ``agent_out_ready`` after the    covers the release loop, and the top     ``random`` (single-cycle ready drops, no
                SRAM read, so one packet leaves every six releases against its credits              loss)
                ring cycles (333 flits per 1000)
DR-02  medium   With a registered ``agent_in_ready`` and  ``stop_ingress`` holds two packets, and  Bench ``workload`` (injection figure into
                a queue of 2 or 3 flits, ready drops      full-rate injection into an empty ring   an empty ring)
                every third agent cycle                   holds at every depth from 2 to 6
DR-03  medium   Per-flit alternation ejects A0 and B1 of  Alternation per packet: the lane that    Bench ``lanes`` (both lanes to one stop
                two packets arriving together, and both   ejects a first half also ejects the      in phase, no packet waits a lap for its
                packets wait a lap                        second half                              second half)
DR-04  high     Stop 0 sends to stop 3 at full rate, so   Slot tags: a stop whose queue head has   Bench ``starve`` (bound on the wait) and
                stop 1 can never inject eastbound         waited past TAG_WAIT tags a passing      the message model's tag property
                                                          flit, and the slot returns to it empty
DR-05  medium   Under uniform random traffic no stop can  The sustained workload is stop n to      Bench ``workload``
                sink more than about 308 flits per 1000   stop n+1 at all sixteen stops
                cycles
DR-06  high     The ring reset stops aclk and pclk before Synchronizers assert at once, ready and  Bench ``resets`` and ``reset_min``, and
                their domains enter reset, so an agent    valid outputs are gated by their         the four-state reset simulation
                ready can stay high with no clock         domain's reset, and the agent and power
                                                          synchronizers also take the ring reset
DR-07  high     The divider can start on either of two    The phase register drives                Bench ``phase`` (``clock_phase`` and the
                rclk edges, and an agent one rclk cycle   ``clock_phase[1:0]`` out, with a port    first aclk and pclk edges)
                off sees 124.8 ps of budget               budget, and starts in one fixed phase
DR-08  high     The agent reset during an AXI write       The AXI slave and registers are reset    Bench ``resets`` (agent reset in each
                clears the slave before BVALID, and the   only by the ring reset                   phase of a write and a read)
                master hangs
DR-09  high     All segments leave reset with the same    Each stop's ``enable`` is clear after    Bench ``enable`` (traffic offered before
                stop IDs, and early packets carry wrong   reset, and its port accepts nothing      ``enable`` is not accepted)
                sources                                   until software sets it
DR-10  medium   ADMIT_FLOOR of 8 or CREDIT_LIMIT of 16    Hardware clamps both registers at the    Bench ``clamp`` and the message model's
                lets out-of-order flits fill the buffer   bounds that the protocol model shows     deadlock property
                and deadlocks it                          free of deadlock
DR-11  none     The locked cell counts are twice the      No change. The locked figure is a        First synthesis cell count in the run
                estimates                                 ceiling, the estimate stands in the      records
                                                          specification
DR-12  high     The first outline leaves no room for      The outline is sized for 54% of the      Final utilization from the floorplan
                port buffers and layout growth, and ends  routed area (about 122 x 61 um at first  check script
                at 57 to 66%                              estimate)
DR-13  high     A register divider adds about 190 ps, so  A phase register and two clock gates at  Insertion, skew and crossing-pair report
                aclk cannot meet 714 ps while rclk meets  the rclk root, with crossing registers   at each corner
                595 ps within 100 ps skew                 balanced on purpose
DR-14  medium   Five SRAMs in a row cannot all face one   Mirrored pairs facing shared channels of The top's placement and global route,
                logic column, and the far ones get no     about 5 um with cell rows                with the congestion map
                rows for hold buffers
DR-15  medium   A sink goal of 950 passes a design that   The bench counts over at least 2,000     Bench ``workload`` (goal 995)
                loses one eject in twenty                 cycles, and the goal is 995
====== ======== ========================================= ======================================== ==========================================

2 Later findings
================

The findings from a later reading of the plan are listed in the table below.

====== ======== ========================================= ======================================== ==========================================
ID     Severity Failing case                              Fix                                      Covered by
====== ======== ========================================= ======================================== ==========================================
DR-16  high     With the egress FIFO full and the agent   Releases pause during the agent reset,   Bench ``resets`` (agent reset with the
                not ready, the agent reset clears the     packets on their way to the FIFO are     egress FIFO full, then full-rate
                FIFO but not the release credits at the   discarded, and the top reloads its       delivery)
                top, so the stop never releases again     release credits to the FIFO depth
====== ======== ========================================= ======================================== ==========================================
