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

======  ========  ======================================  ====================================  ==================================
ID      Severity  Failing case                            Fix                                   Covered by
======  ========  ======================================  ====================================  ==================================
DR-01   high      One egress register makes each release  ``stop_egress`` holds a packet FIFO   Bench ``workload`` (sink figure)
                  wait for ``agent_out_ready`` after the  that covers the release loop, and     and ``random`` (single-cycle ready
                  SRAM read, so one packet leaves every   the top releases against its credits  drops, no loss)
                  six ring cycles (333 flits per 1000)
DR-02   medium    With a registered ``agent_in_ready``    ``stop_ingress`` holds two packets,   Bench ``workload`` (injection
                  and a queue of 2 or 3 flits, ready      and full-rate injection into an       figure into an empty ring, and its
                  drops every third agent cycle           empty ring holds at every depth from  test stops at depths 2 to 6)
                                                          2 to 6
DR-03   medium    Per-flit alternation ejects A0 and B1   Alternation per packet: the lane      Bench ``phase`` (both lanes to one
                  of two packets arriving together, and   that ejects a first half also ejects  stop in phase, no packet waits a
                  both packets wait a lap                 the second half                       lap for its second half)
DR-04   high      Stop 0 sends to stop 3 at full rate,    Slot tags: a stop whose queue head    Bench ``starve`` (bound on the
                  so stop 1 can never inject eastbound    has waited past TAG_WAIT tags a       wait) and the message model's tag
                                                          passing flit, and the slot returns    property
                                                          to it empty
DR-05   medium    Under uniform random traffic no stop    The sustained workload is stop n to   Bench ``workload``
                  can sink more than about 308 flits per  stop n+1 at all sixteen stops
                  1000 cycles
DR-06   high      The ring reset stops aclk and pclk      Synchronizers assert at once, ready   Bench ``reset_each`` and
                  before their domains enter reset, so    and valid outputs are gated by their  ``reset_min``, and the four-state
                  an agent ready can stay high with no    domain's reset, and the agent and     reset simulation
                  clock                                   power synchronizers also take the
                                                          ring reset
DR-07   high      The divider can start on either of two  The phase register drives             Bench ``clock`` (``clock_phase``
                  rclk edges, and an agent one rclk       ``clock_phase[1:0]`` out, with a      and the first aclk and pclk edges)
                  cycle off sees 124.8 ps of budget       port budget, and starts in one fixed
                                                          phase
DR-08   high      The agent reset during an AXI write     The AXI slave and registers are       Bench ``reset_each`` (agent reset in
                  clears the slave before BVALID, and     reset only by the ring reset          each phase of a write and a read)
                  the master hangs
DR-09   high      All segments leave reset with the same  Each stop's ``enable`` is clear       Bench ``enable`` (traffic offered
                  stop IDs, and early packets carry       after reset, and its port accepts     before ``enable`` is not accepted)
                  wrong sources                           nothing until software sets it
DR-10   medium    ADMIT_FLOOR of 8 or CREDIT_LIMIT of 16  Hardware clamps both registers at     Bench ``clamp`` and the message
                  lets out-of-order flits fill the        the bounds that the protocol model    model's deadlock property
                  buffer and deadlocks it                 shows free of deadlock
DR-11   none      The locked cell counts are twice the    No change. The locked figure is a     First synthesis cell count in the
                  estimates                               ceiling, the estimate stands in the   run records
                                                          specification
DR-12   high      The first outline leaves no room for    The outline is sized for 54% of the   Final utilization from the
                  port buffers and layout growth, and     routed area (about 122 x 61 um at     floorplan check script
                  ends at 57 to 66%                       first estimate)
DR-13   high      A register divider adds about 190 ps,   A phase register and two clock gates  Insertion, skew and crossing-pair
                  so aclk cannot meet 714 ps while rclk   at the rclk root, with crossing       report at each corner
                  meets 595 ps within 100 ps skew         registers balanced on purpose
DR-14   medium    Five SRAMs in a row cannot all face     Mirrored pairs facing shared          The top's placement and global
                  one logic column, and the far ones get  channels of about 5 um with cell      route, with the congestion map
                  no rows for hold buffers                rows
DR-15   medium    A sink goal of 950 passes a design      The bench counts over at least 2,000  Bench ``workload`` (goal 995)
                  that loses one eject in twenty          cycles, and the goal is 995
======  ========  ======================================  ====================================  ==================================

2 Later findings
================

The findings from a later reading of the plan are listed in the table below.

======  ========  ======================================  ====================================  ==================================
ID      Severity  Failing case                            Fix                                   Covered by
======  ========  ======================================  ====================================  ==================================
DR-16   high      With the egress FIFO full and the       Releases pause during the agent       Bench ``reset_each`` (agent reset with
                  agent not ready, the agent reset        reset, packets on their way to the    the egress FIFO full, then
                  clears the FIFO but not the release     FIFO are discarded, and the top       full-rate delivery)
                  credits at the top, so the stop never   reloads its release credits to the
                  releases again                          FIFO depth
DR-17   high      A flit that holds the reservation and   The reservation holder is also        Pipeline model's deadlock property
                  may enter only its reserved slot        admitted by the ordinary rules,       and bench ``buffer``
                  circles forever when its own packet is  which ends the reservation
                  the one that every buffered flit waits
                  for, since no slot is freed before it
                  is admitted
DR-18   low       An out-of-order flit is admitted only   None in this release. The entries     *Bench: surviving mutants*; the
                  while 46 slots or fewer are used, so    cost area only, and the table's       mutant of entry 50's write survives
                  the lowest free slot is 46 or below     indexing stays uniform
                  and tag entries 47 to 63 of each
                  reorder table are never written
DR-19   high      ``rst_agent_n`` falling alone during    The agent and power resets are taken  Bench ``reset_min`` (agent reset at
                  traffic asserts the agent reset at any  as data by their synchronizers and    each offset in an agent cycle,
                  point of an rclk cycle, so a packet     change only on their own clock's      exactly-once delivery) and
                  split or a release of two halves can    edges                                 ``power`` (power reset at each ring
                  be cut in two                                                                 cycle of a pclk cycle); both failed
                                                                                                on the RTL before the change (the
                                                                                                reset acted at an rclk edge that is
                                                                                                no aclk or pclk edge), and no packet
                                                                                                was lost or split there
DR-20   high      The rclk logic leaves ring reset        The divider leaves reset first, and   Bench ``reset_each`` (ring reset
                  before aclk and pclk have cleared       the rest of the rclk logic six rclk   just after a delivery, agent stalled
                  their registers, so a stale release     stages later, after the first aclk    until the FIFO fills, no loss) and
                  credit is counted on top of the         and pclk edges                        the flit probe of ``clock``,
                  reloaded credits                                                              ``reset_each`` and ``reset_min``
                                                                                                (no slot taken before R8 leaves the
                                                                                                segment). The loss did not occur on
                                                                                                the RTL before the change, because
                                                                                                the agent reset, held to R5, cleared
                                                                                                the credit at R3; the probe failed
                                                                                                there
DR-21   high      A throttled stop tags slots that it     The wait count and tagging stop       Bench ``power`` (stop 1, then all
                  cannot fill, so the lane's slots can    under throttle, and a returning       four, throttled with their heads
                  circle empty while the other stops      tagged slot is cleared by its         waiting: no tag placed, every other
                  starve                                  tagger; the RTL already did both      stop injects at least 16 flits in
                                                                                                1000 cycles). It passed on the RTL
                                                                                                before any change; a variant that
                                                                                                tags while throttled fails it
DR-22   high      Each segment synchronizes the release   The release of ``rst_ring_n`` is a    Bench ``clock`` (release on each
                  of ``rst_ring_n`` alone, so dividers    timed rclk input (0 to 444 ps), and   side of an rclk edge: the same
                  of different segments can start a       all four segments are released on     ``clock_phase`` sequence and first
                  ring cycle apart                        one rclk edge                         aclk and pclk edge at R3), and the
                                                                                                port's budget in the segment's
                                                                                                sign-off
DR-33   high      A CREDIT_LIMIT written below the slots  The limit in force for in-order       Message model runs ``messages_limit``
                  in use, which out-of-order flits        flits comes down to a lowered         and ``messages_limit_two_source``,
                  admitted under the old limit hold,      CREDIT_LIMIT no faster than the       and the old rule's runs
                  stops every in-order admission, so no   slots in use plus 19, and other       ``messages_limit_old``,
                  packet completes and the stop           flits take the written limit at once  ``messages_limit_two_source_old`` and
                  deadlocks                                                                     ``pipeline_limit_old``, which
                                                                                                deadlock. Bench ``clamp``
DR-34   high      The limit in force is computed from     The margin covers both flits: the     Pipeline model run ``pipeline_limit``
                  the slots in use at the start of a      limit in force comes down no faster   (margin SOURCES + 3) and
                  ring cycle, and the credits of that     than the slots in use plus 19, not    ``pipeline_limit_margin`` (SOURCES +
                  cycle and the next come from the old    17                                    1, deadlocks), and bench ``clamp``
                  limits, so two out-of-order flits
                  that enter as a lowered CREDIT_LIMIT
                  arrives are not counted, and fifteen
                  first halves then fill a limit of 19
DR-35   medium    At INJECT_DEPTH 2 a stop whose lane     A queue one short of full starts a    Bench ``workload``: its test stops at
                  brings flits that it ejects accepts     packet when its head leaves through   depths 2 to 6 (eject on the same lane
                  one packet every two agent cycles,      the slot of a flit just ejected as    in both directions, and a stop that
                  because a queue one short of full       well as an empty one. The entries'    sends to itself), 500 packets per
                  counted only an empty slot as its       clock gates open when an entry is     1000 ring cycles at every depth
                  head's way out                          free, off the eject decision
======  ========  ======================================  ====================================  ==================================

3 Review of the reset and clock plan
====================================

The revised reset and clock plan (specification sections 4, 6 and 7) was read
against the requirements before its RTL was written, by a reviewer given only
those documents. The findings and what was done with each are listed in the
table below.

======  ========  ======================================  ====================================  ==================================
ID      Severity  Failing case                            Fix                                   Covered by
======  ========  ======================================  ====================================  ==================================
DR-23   high      An agent reset seen at one aclk edge    The agent and power resets hold for   Bench ``reset_min`` at the minimum
                  misses a release already on its way,    at least three edges of their clock   low time of two agent cycles
                  which is then written into the FIFO     once asserted, which covers the two
                  while the top has reloaded its credits  agent edges from a decision to the
                                                          FIFO write
DR-24   high      The interface document still            Interface sections 2.1, 2.2 and 4.3   Bench checks written from the
                  described an asynchronous release and   rewritten to the new sequence, with   revised interface
                  resets that assert at once              the release window and the rule of
                                                          one release edge for all segments
DR-25   medium    Ready, valid and occupancy outputs      Each is gated by its domain's reset,  Bench ``reset_each`` and
                  would keep their values while their     as the RTL already did; stated in     ``reset_min`` (closed ports during
                  clock is stopped                        both documents                        each reset)
DR-26   medium    The minimum low time of ``rst_ring_n``  Four ring cycles, derived in          Bench ``reset_min`` at four ring
                  had no figure                           specification section 7               cycles
DR-27   low       The multicycle hold on the half-0       Applied in functional mode only;      Assertion in ``stop_egress`` that
                  stage is not true at the assertion of   the assertion is off in scan mode     ``aclk_phase`` is 1 at every aclk
                  ``rst_ring_n`` or in shift mode                                               edge, seen to fail with the phase
                                                                                                flag inverted
DR-28   low       The crossing paths had no list          Specification section 16              Crossing report of both levels
DR-29   low       A timed ``rst_ring_n`` would also time  The timer follows no clear-to-output  The segment's early sign-off run
                  its assertion through the clear arcs    arc, so the assertion is not timed    (exceptions: a false path on the
                  into every register behind them         and needs no exception; every stage   falling edge matched no path)
                                                          of the ring reset carries the
                                                          asynchronous clear
DR-30   low       A tagged flit deflected at its          Interface section 6.4 states that it  Bench ``starve`` and ``phase``
                  destination, and tags placed before a   passes unchanged and that earlier
                  throttle, were not described            tags hold their slots for one lap
DR-31   low       A credit counted once when it rose      The top counts a credit in every      Bench ``workload`` (back-to-back
                  would lose one of two back-to-back      phase-0 ring cycle in which it is 1,  packets at full rate)
                  returns                                 as the RTL already did
DR-32   high      With the segment's aclk offset on the   The stop's constraints carry the      Run R22 (every aclk-register path
                  setup side, paths from aclk to rclk in  offset on the setup side (136 ps),    met at +22.9 ps); R23 with the
                  the stop lose 109 ps; the stop ID, a    and the stop ID, lap limit and tag    register stage; bench, coverage and
                  configuration input launched at the     wait pass through an rclk register    mutants at both levels, the
                  top on aclk, then reached the inject    in the stop                           ``starve`` run setting bit 2 of the
                  queues' clock gates 83.4 ps late                                              tag wait
                  (run R22)
======  ========  ======================================  ====================================  ==================================
