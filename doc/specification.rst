============================
updraft-ring specification
============================

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring. Four
copies of the segment abut on the die. Each stop takes 64-byte packets from
its agent, splits them into two flits and sends them round the ring in the
shorter direction. The destination stop ejects each flit into its ejection
buffer and releases packets to its agent in per-source order. The behaviour at
the ports and registers is given in the document *updraft-ring interface*.
This document gives the structure that produces it.

1 Levels and units
==================

The segment ``updraft_ring`` contains four copies of the hardened partition
``ring_stop`` (instances ``u_stop0`` to ``u_stop3``, west to east) and the
logic and SRAMs that are shared or sit at the top. The units are listed in the
table below.

=============== ================= ==========================================================
Level           Unit              Function
=============== ================= ==========================================================
ring_stop       stop_ingress      Two-packet agent buffer on aclk, parity check
ring_stop       stop_inject       Split into flits, direction choice, sequence numbers
ring_stop       inject_queue      Flit FIFO of INJECT_DEPTH entries, one a direction
ring_stop       ring_lane         Input register with predecode, pass/inject select,
                                  output register, one a direction
ring_stop       eject_arbiter     Eject-or-pass decision for both lanes, lap count,
                                  reservation claim, slot tags
ring_stop       stop_egress       Packet FIFO on aclk toward the agent, release credits
updraft_ring    eject_buffer      Five sram_2p_64x64, 64 flits of 320 bits
updraft_ring    slot_manager      Free slots, credit counter and credit registers,
                                  reservation
updraft_ring    reorder_table     Expected sequence numbers, slot tags, in-order release
updraft_ring    axi_lite_slave    AXI4-Lite protocol on aclk
updraft_ring    register_file     Configuration registers and event counters
updraft_ring    clock_divider     Phase register and two clock gates at the rclk root
updraft_ring    power_sideband    Occupancy report and throttle on pclk
both            clock_gate        ICGx1 wrapper with test enable
both            clock_mux         Functional or scan clock select
both            reset_sync        Asynchronous-assert, synchronous-release reset
updraft_ring    sram_2p_64x64     Wrapper of one fakeregfile_64x64
=============== ================= ==========================================================

The injection queue depth INJECT_DEPTH is a parameter of ``ring_stop``,
planned at 4 and legal from 2 to 6.

2 Partition boundary
====================

``ring_stop`` has the ports below in addition to its ring and agent ports,
which are those of the segment with the prefix ``agent_`` in place of
``agentN_``. The top registers every signal that it drives into the
partition, so that each crossing of the boundary starts or ends at a register,
except ``eject_take`` and ``eject_take_reserved``, which are the one-cycle
credit loop.

============================= ===== ======= ==================================================
Port                          Dir   Clock   Content
============================= ===== ======= ==================================================
``rclk``, ``aclk``            in    none    Ring clock and agent clock from the top's tree
``ring_reset``                in    rclk    Ring reset, active high, from the top's
                                            synchronizer
``agent_reset``               in    aclk    Agent reset, active high, from the top's
                                            synchronizer
``aclk_phase``                in    rclk    1 in the ring cycle that ends with an aclk edge
``eject_valid``               out   rclk    A flit was ejected in the cycle before
``eject_flit[319:0]``         out   rclk    The ejected flit, registered
``eject_in_order``            out   rclk    It was in order when its decision was made
``eject_reserved``            out   rclk    It went into the reserved slot
``eject_take``                out   rclk    Combinational: a flit is ejected into a
                                            general slot in this cycle
``eject_take_reserved``       out   rclk    Combinational: the reserved flit is ejected
                                            in this cycle
``resv_claim_valid``          out   rclk    Registered: a flit asks for the reservation
``resv_claim_source[3:0]``    out   rclk    Its source
``resv_claim_seq[6:0]``       out   rclk    Its sequence number
``resv_claim_half``           out   rclk    Its half
``credit_inorder``            in    rclk    Fewer slots are in use than the limit in force
                                            for in-order flits
``credit_any``                in    rclk    More than ADMIT_FLOOR slots under CREDIT_LIMIT
                                            are free
``credit_resv_valid``         in    rclk    A flit holds the reservation
``credit_resv_source[3:0]``   in    rclk    Its source
``credit_resv_seq[6:0]``      in    rclk    Its sequence number
``credit_resv_half``          in    rclk    Its half
``credit_resv_ready``         in    rclk    A slot is set aside for it
``reorder_expected[111:0]``   in    rclk    Next expected sequence number of source S
                                            in bits [7S+6:7S]
``release_valid``             in    rclk    A released flit is on ``release_flit``
``release_flit[319:0]``       in    rclk    Half 0 in a ring cycle with ``aclk_phase`` 0,
                                            half 1 in the next
``release_credit``            out   aclk    High for one agent cycle for each packet that
                                            leaves the egress FIFO
``config_stop_id[3:0]``       in    aclk    This stop's ring ID
``config_enable``             in    aclk    Agent port enable
``config_lap_limit[3:0]``     in    aclk    LAP_LIMIT
``config_tag_wait[7:0]``      in    aclk    TAG_WAIT
``config_throttle``           in    pclk    Sampled throttle of this stop
``event_packet_in``           out   rclk    One ring cycle a packet accepted from the agent
``event_packet_out``          out   rclk    One ring cycle a packet delivered to the agent
``event_parity_error``        out   rclk    One ring cycle an accepted packet with a
                                            parity error
``event_deflect[1:0]``        out   rclk    A flit for this stop passed it, bit 0
                                            eastbound, bit 1 westbound
``event_tag``                 out   rclk    One ring cycle a slot tagged
``occupancy_queue[3:0]``      out   rclk    Registered: flits in both injection queues in
                                            the cycle before
``scan_en``, ``scan_mode``    in    none    Scan controls
``scan_in[7:0]``              in    none    Chain inputs
``scan_out[7:0]``             out   none    Chain outputs, 0 while ``scan_mode`` is 0
============================= ===== ======= ==================================================

The top counts one credit in every ring cycle with ``aclk_phase`` 0 in which
``release_credit`` is 1, which is once for each agent edge at which it is 1. The credit registers for ring
cycle t+1 are computed at the top from the state after cycle t, with both
values of ``eject_take`` and ``eject_take_reserved`` prepared ahead, so that
they are exact in every cycle and no flit is admitted beyond a free slot.

3 Stop pipeline
===============

Each lane passes through two registers in a stop, so that the segment is
eight ring cycles deep and the ring 32. Ahead of the input register each
arriving flit is predecoded into three bits: it is for this stop, it is in
order (``seq`` equals ``reorder_expected`` of its source) and it holds the
reservation. In the cycle after, ``eject_arbiter`` decides eject or pass for
both lanes from these bits and the credit registers, by the rules of section
6 of the interface. The decision selects the ejected flit into the eject
register, and selects between the passing flit and the head of the injection
queue for the output register.

The in-order bit can be stale by the two cycles that ``reorder_expected`` takes
to reach the predecode, and it can only be stale toward "not in order",
because a packet is never released before both of its flits are in the
buffer. The top therefore classifies each written flit again from its own
expected numbers.

4 Egress
========

A packet is released when both its flits are in the buffer, it is the next
expected packet of its source, and ``stop_egress`` holds a free FIFO entry by
the top's count of release credits. The two flits are read in consecutive
ring cycles, aligned so that the second arrives in the ring cycle that ends on
an aclk edge, and written into the egress FIFO at that edge. The FIFO depth
covers the loop from a packet leaving the FIFO to the next packet arriving in
its place, so that one packet leaves every agent cycle while the agent is
ready. The stage that holds half 0, and its valid bit, load only in ring
cycles with ``aclk_phase`` 0, so they change only on rclk edges that are not
aclk edges and hold their value through the aclk edge that writes the FIFO
(section 6).

While ``agent_reset`` is asserted, the top issues no new release (a packet
whose first flit has been read still sends its second), the partition
discards release flits and holds its FIFO empty, and the top reloads its
release credits to the FIFO depth and ignores ``release_credit``. Packets
stay in the ejection buffer and are released after the reset.

5 Sequence numbers
==================

A sequence number must not alias, so its range must exceed the number of
packets from one source to one destination that can be numbered and not yet
released at once. All such packets travel in one direction. The largest
count is given in the table below, for the deepest legal injection queue.

=========================================== ========
Place                                       Packets
=========================================== ========
Injection queue, 6 flits                    3
One lane of the ring, 32 slots              16
Eject register and buffer write             1
Ejection buffer, 64 slots                   32
Total                                       52
=========================================== ========

Seven bits give 128 numbers, more than twice this count. The comparison is an
equality with the expected number, so no ordering across the wrap is needed.

6 Clock divider
===============

The phase register counts 0 to 3 on rclk and is held at 0 while the ring reset
is asserted. The aclk gate is enabled in ring cycles with phase 1 and 3 and
the pclk gate in ring cycles with phase 1, so each gate passes the rclk pulse
that ends such a cycle. The first edge of both divided clocks after reset
falls on the same rclk edge, at the end of the first ring cycle with phase 1.
The phase register drives ``clock_phase[1:0]``, so that logic outside the
block can find the edges of aclk and pclk. Because each divided clock is
rclk passed through one clock gate at the root, the divided trees follow the
rclk tree plus one gate delay, rather than a register's clock-to-output delay.

The divider leaves reset first, and the rest of the rclk logic later (section
7), so that the phase register's count starts on the same rclk edge after
the release of ``rst_ring_n`` in every segment of the ring alike.

Every path between rclk and a divided clock is timed from the generated
clocks at its true edge relation, which is one ring cycle for setup and 0
for hold in the general case. A register that launches into an aclk register
and changes only on rclk edges that are not aclk edges (it loads only in ring
cycles with ``aclk_phase`` 0) can never change at the aclk edge that captures
from it: its hold relation to that edge is minus one ring cycle. Such paths
carry a multicycle hold of one ring cycle in the constraints, each with its
reason in a comment and a bench assertion that its launching register
changes only in that phase. The crossing paths of both levels, grouped by
launch and capture registers, are listed in section 16.

7 Resets
========

The reset inputs are listed in the table below with the resets that they
give.

===================  =====  ================================  ========================================
Reset                Clock  Inputs                            Clears
===================  =====  ================================  ========================================
divider reset        rclk   ``rst_ring_n``                    Divider phase and ``aclk_phase`` flags
ring reset           rclk   ``rst_ring_n``                    Ring lanes, queues, slot managers,
                                                              reorder tables, the stops' rclk logic
configuration reset  aclk   ``rst_ring_n``                    AXI4-Lite slave, register file
agent reset          aclk   ``rst_ring_n``, ``rst_agent_n``   Ingress and egress of every stop
power reset          pclk   ``rst_ring_n``, ``rst_power_n``   Power sideband
===================  =====  ================================  ========================================

``rst_ring_n`` asserts every reset at once, through the asynchronous clear of
every ``reset_sync`` flip-flop, the six delay stages of the ring reset
included. Its release is a timed rclk input, with the
budget of section 12: the first synchronizer stage takes the release at one
known rclk edge R0, the divider reset ends at R1, the phase register counts
from R2, and the first edge of aclk and pclk falls at R3. The ring reset is
the divider reset delayed by six more rclk stages: it ends at R7, so the rest
of the rclk logic takes its first edge out of reset at R8, after aclk has
had its clearing edges (R3, R5) and pclk its first two (R3, R7). An aclk or pclk register that held a value
when its clock stopped (a release credit, say) is thus cleared before any
rclk logic reads it. Chip integration releases ``rst_ring_n`` on the same
rclk edge in all four segments, so that every divider of the ring starts in
one phase.

``rst_agent_n`` and ``rst_power_n`` enter their synchronizers as data. The
agent and power resets assert two edges of their own clock after the input
falls and release four edges after it rises, so they change only on aclk or
pclk edges. Once asserted, each holds for at least three edges of its clock,
however short the input pulse. A release that the top decided just before
the agent reset is written to the FIFO at most two agent edges later
(section 10), so it always meets the reset and is discarded, which keeps the
reloaded release credits exact. Every rclk register that reads the agent reset then sees it
change only at the end of a ring cycle with ``aclk_phase`` 1, between two
agent cycles, and a packet split or a release of two halves, which fills
the two ring cycles of one agent cycle, is never cut in two.

Every other register resets synchronously, because no ASAP7 scan flip-flop
has an asynchronous clear. While ``rst_ring_n`` is low aclk and pclk stop, so
the aclk and pclk domains are cleared at the first edges of their restarted
clocks, while their synchronizers still hold the reset. The ready and valid
outputs of each domain, and ``power_occupancy``, are gated by its reset, so
they fall at once under ``rst_ring_n``.

The minimum low time of ``rst_ring_n`` is four ring cycles (3,555 ps). The
divider's phase register must take its synchronous clear at an rclk edge
before R0, so that aclk and pclk are stopped when the synchronizers release:
that is one ring cycle for the assertion through the clear and the phase
register's setup, one for the release window of 444 ps, and two of margin.
``rst_agent_n`` and ``rst_power_n`` must stay low for two cycles of their own
clock (3,555 ps and 7,110 ps), so that the synchronizer samples them low at
least once. The synchronizer flip-flops are left out of the scan
chains and held released while ``scan_mode`` is 1.

8 Clock tree targets
====================

The slow-corner targets are a mean insertion delay, from the rclk port, of
595 ps for rclk and 714 ps for aclk and pclk, and a skew of 100 ps or less
within each domain and between the two registers of every pair that crosses
between rclk and a divided clock. Each mean must lie within 5% of its target
(rclk 565 to 625 ps, aclk and pclk 678 to 750 ps). The two targets are 119 ps
apart, so a crossing pair meets 100 ps only if its rclk register lies at the
late end of the rclk spread and its divided register at the early end of the
divided spread. The crossing registers are placed and balanced for this on
purpose.

In shift mode the scan clock is one domain over every register, and its
skew is held to the same 100 ps. It enters at the root clock mux and passes
the functional trees, whose divided clocks trail rclk by the offset above,
so that on R37 its registers spread over 122.2 ps at SS. The segment's last
ECO stage therefore gives each divided clock's offset chain an AO22 clock
mux on ``scan_mode``: in functional mode it passes the chain, and in shift
mode it takes the clock from ahead of the divider gates, which ``scan_mode``
holds open, through a buffer of its own on the root delay chain. At SS
this takes about 49 ps off aclk and 48 ps off pclk in shift mode, which
puts them in the late half of the rclk registers' spread, and leaves the
functional arrivals within a few ps (R43: scan clock spread 86.0 ps at SS,
69.9 ps at TT, 59.1 ps at FF; *updraft_ring R39 to R43*). A larger bypass
(68 ps for aclk on trial R41) brought aclk launches so close to rclk
captures that the sign-off command, which times the scan flip-flops' D pins
in shift mode too, read hold misses there.

9 Sizing
========

The injection queue depth was set from the first synthesis of ``ring_stop``
(ORFS synthesis at the slow corner, before scan, buffering and layout). The
cell counts at each depth are given in the table below.

============  ========  =======================
Depth         Cells     Cell area (um2)
============  ========  =======================
4             18,759    3,450
5             19,456    3,651
6             20,744    3,910
============  ========  =======================

Depth 6 comes nearest the estimate of 21,000 cells and is the parameter's
default. The partition has about 9,200 flip-flops at this depth, more than
the 5,900 of the first estimate, because the ingress buffer, the egress FIFO
and the queues hold whole packets and flits. The top's own logic maps to
about 30,000 cells, twice the first estimate of 15,000, most of it in the
four reorder tables (about 5,400 cells each) and the event counters. The
specification's estimate for the top is corrected to 30,000 cells.

The placed cells of the final layouts, by kind, are given in the table
below (``scripts/cell_table.tcl``; fillers and decaps left out). The stop's
figures are from R26 and the segment's own cells from R43, the two signed-off
layouts, and the block counts the segment's own cells and four stops.

==========================  ==========  ==============  ============
Kind                        Stop (R26)  Segment (R43)   Block
==========================  ==========  ==============  ============
Logic                            8,652          19,993        54,601
Flip-flops                       9,255           7,823        44,843
Clock gates                         37             465           613
Clock tree buffers               1,155           2,295         6,915
Hold cells                       4,309           4,907        22,143
Port and repair buffers          7,200          13,790        42,590
Taps and end caps                1,193           8,667        13,439
Total                           31,801          57,940       185,144
==========================  ==========  ==============  ============

The statement of work estimates about 99,000 placed cells. Synthesis gives
about 113,000 (four stops of 20,766 and the segment's 30,000), and the
block holds about 185,000 placed cells: scan, the clock trees, hold repair
(about 22,000 hold cells) and port and repair buffers (about 43,000)
come on top of the logic, and taps add about 13,000.

10 Egress FIFO depth
====================

The egress FIFO holds four packets. A packet leaves the FIFO at agent edge
E0. The top counts the returned credit in the next ring cycle, decides a
release, reads the SRAM, registers the data and waits for a ring cycle with
``aclk_phase`` 0 to send half 0. Half 1 follows, and the packet is written at
agent edge E3 at the latest, six ring cycles after E0. It cannot leave before
E4, so four entries keep one packet leaving every agent cycle while the agent
is ready. The top's release credits equal this depth.

An agent reset discards at most four packets for each stop, in the FIFO or on
their way to it, since the top's release credits bound the two together.

11 Injection burst
==================

Into an empty ring a stop accepts one packet every agent cycle for as long as
the agent offers them, at every depth from 2 to 6. The depth sets the burst
that a stop accepts while it cannot inject (a busy or throttled ring): the two
packets of the ingress buffer plus half the queue depth in packets, which is
five packets at the depth of 6.

12 Partition timing budgets
===========================

The partition's port budgets are derived from the segment's, with the top's
registers placed near the partition's pins. They are given in the table
below, in ps, counted from the mean clock arrival at the partition's
registers.

=============================================  =====  ======  ==================================================
Ports                                          Clock  Budget  Derivation
=============================================  =====  ======  ==================================================
``ring_*_in_*``                                rclk   405     The neighbour's 311 ps of output, plus 30 ps for
                                                              the channel and the skew between stops, plus
                                                              the 5% derates on the clock paths ahead of the
                                                              stop's pin and the segment's port reference
                                                              (up to 71 ps at the slow corner, R16)
``ring_*_in_flit`` bits 292 to 302 (source,    rclk   405     Minimum -30 ps (bits 304 to 307, lap: -15 ps),
sequence) and 304 to 307 (lap)                                so that the segment keeps a window between
                                                              setup and hold on these arcs, which span up to
                                                              377 ps at the slow corner (R15's views)
``ring_*_out_*``                               rclk   550.8   888.8 less 27 ps of uncertainty and the 311 ps
                                                              that the neighbour's input takes
``agent_*``                                    aclk   731     The segment's 711 ps plus 20 ps from the segment
                                                              pin to the stop pin
``credit_*``                                   rclk   120     A top register under the credit pins: clock to
                                                              output and about 20 um of wire
``reorder_expected``, ``release_*``,           rclk   250     A top register in the channel below the stop
``aclk_phase``
``ring_reset``, ``agent_reset``, ``config_*``  both   400     Synchronizers and registers near the middle of the
                                                              south edge, up to about 290 um away
``config_throttle``                            aclk   150     The power sideband's throttle register of the
                                                              stop, placed under the stop's pin by the
                                                              segment's tree stage (pclk edges are aclk edges)
``eject_take``, ``eject_take_reserved``        rclk   250     The top's select ahead of its credit registers
Other registered outputs                       rclk   550.8   311 ps inside the stop, as for the ring outputs
``release_credit``                             aclk   1413.6  311 ps inside the stop, counted at the next rclk
                                                              edge
``rst_ring_n`` (release only, segment)         rclk   444     The chip's reset register and its net to the
                                                              four segments take up to half a ring cycle;
                                                              the minimum is 0
Every port in shift mode                       scan   4000    As at the segment; inputs change no earlier
                                                              than 1000 ps after the scan clock edge
=============================================  =====  ======  ==================================================

The segment brings the partition's aclk pin 84 ps after its rclk pin at the
slow corner (the aim of its clock trim), because the insertion windows of
section 8 put the mean aclk register at least 53 ps after the mean rclk
register, and the partition's own aclk tree is about 20 ps shorter than its
rclk tree. The partition's functional constraints carry that offset both
ways: paths from rclk to aclk with a hold uncertainty of 90 ps, and paths
from aclk to rclk with a setup uncertainty of 136 ps, which is rclk's own
27 ps and the 109 ps that such a path lost in the segment's flat timing at
84 ps between the pins, the 5% derates on the two trunks after the root
included (run R20 lost 113 ps at 92.8 ps). The partition of run R18 was
closed without the setup side, and the segment's flat timing then missed by
63 ps on those paths.

In shift mode every input has a window of 1000 ps to 4000 ps after the scan
clock edge, at both levels. The tester changes its inputs no earlier than
1000 ps after the ``scan_clk`` edge, and shift captures only ``scan_in``: with
``scan_en`` at 1 no scan flip-flop captures a functional input, so no input
but the chains' own needs a shorter minimum. A minimum of 0, counted from the
mean arrival of every register, had charged the segment's shift mode a hold
repair of 2,012 delay cells on the ``agent3_in_*`` inputs (run R16), whose
registers sit on the later aclk branch.

13 Floorplan
============

13.1 Partition
--------------

The partition's outline is derived from its synthesized area at the depth of
6: 3,913 um2 of cells, plus 674 um2 for the scan flip-flops, is 4,586 um2.
Layout adds about 20% (port buffers, clock tree and repair), which gives
5,504 um2, and a core of 10,192 um2 holds that at 54%, in an outline of
145.80 x 72.90 um. The partition closed in that outline without the
segment's aclk offset (run R15). Closed for the offset, it carries hold cells
on every rclk-to-aclk path that has no phase rule (section 16) and on the
ring inputs with an earlier minimum, and it keeps strips of 2.16 um along the
west and east core edges free of cells for the ring pins' vias. A first
build so closed, in 150.12 x 75.06 um, routed at 51.65% (run R17): the phase
rule and the ring-input minimum on 30 pins left 3,134 hold cells at the tree
stage, against the 7,930 of a trial that put the minimum on every ring input. Its 5,571 um2
of cells need a core of 10,317 um2 at 54%. The outline is therefore
146.88 x 73.44 um (10,787 um2, within the die-area goal of 11,270 um2),
twice as wide as tall, with a core margin of 1.08 um for the pins.

The eastbound lane enters on the west edge and leaves on the east edge, and
the westbound lane mirrors it. The ring pins of one lane sit at the same
heights on both edges (M4 and M6), so that abutted copies line up. The agent
pins run along the north edge on M3 and M5, and the top's interface pins sit
in the middle of the south edge. The partition routes on M1 to M6, with its
supply pins on M6.

13.2 Segment
------------

The four partitions sit in a row along the north edge, west to east, with
channels of 8.6 um between them. Below each partition its five SRAMs stand as
mirrored pairs facing channels with cell rows, where the slot manager,
reorder table and hold buffers are placed. The register file, dividers,
reset synchronizers and sideband sit along the south edge near the middle,
with the AXI4-Lite, power, scan, reset and clock ports. The top's own logic
is twice the first estimate, so the segment was 616.68 x 119.34 um (R16)
rather than the first estimate of 525 x 110 um. With the partition at
146.88 x 73.44 um, the segment is 621.00 x 122.58 um (76,122 um2, within the
die-area goal of 77,030 um2), with a partition pitch of 155.52 um. A strip of
rows 2.70 um wide along the west, north and east edges holds the top's port
buffers. The gap of 8.10 um between the partitions and their SRAMs carries
the clock trunks and every route along the partitions' south pins. At
5.40 um it filled beside each partition's eject pins, and the router took
the trunks round the north edge. Each slot manager's credit registers are held in a region of
16.0 x 4.32 um under its partition's credit pins.

14 Protocol model results
=========================

The rules of section 6 of the interface were checked in two Murphi models,
which the document *updraft-ring protocol models* describes. The results
that the design takes from them are these.

- The buffer is free of deadlock when ADMIT_FLOOR and CREDIT_LIMIT are both
  at least the number of sources plus one, which is 17 for sixteen sources.
- Only an in-order flit may claim the reservation. A reservation held by an
  out-of-order flit moves that flit below ADMIT_FLOOR and deadlocks the
  buffer at the reset values.
- The flit that holds the reservation, once its slot is set aside, is
  ejected ahead of the packet lock of section 6.1 of the interface.
- The reservation ends when its flit is ejected by any rule, and a slot set
  aside for it is then freed again.
- A stop sends no claim while one is in flight.

15 RTL freeze
=============

The RTL is frozen at commit ``cb63db5``, the last commit that changed
``rtl/``. The layouts of both levels in the run records from R05 on are built
from it. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and is recorded with that reason. The review
finding DR-18 (unused tag entries) is left open under the freeze, because it
costs area only.

Changes after the freeze are listed in the table below.

==========================  =============================================  ==========================================
Unit                        Change                                         Reason
==========================  =============================================  ==========================================
``reorder_table``           ``first_slot`` and ``second_slot`` become      The sign-off command's RTL check of the
                            packed arrays                                  segment (run R11) could not pair their
                                                                           registers, which synthesis had mapped as
                                                                           a memory of two 48-bit words
``register_file``           The lap limit and tag wait are held in one     Synthesis merged the four equal copies,
                            register each, which drives every stop         and the RTL check of R11 found 36 stop
                                                                           inputs with no register of their own
``slot_manager``            Bit 0 of the allocation is bit 0 of the free   Synthesis merged the two registers, whose
                            map, not a register of its own                 next states are equal, and the RTL check
                                                                           of R12 could not pair either, which left
                                                                           579 registers unproved
``updraft_ring``            The stops' ``scan_out`` bits leave through a   The constrained check of R12 found the 32
                            gate on ``scan_mode``, as the top's own do     ports unconstrained in both modes; the
                                                                           stops' views now carry the shift arcs,
                                                                           and the gate keeps the ports constant in
                                                                           functional mode
``reset_sync``,             ``rst_agent_n`` and ``rst_power_n`` are taken  Review finding DR-19: the asynchronous
``updraft_ring``            as data, and their resets hold for at least    assertion could act at any point of an
                            three edges                                    rclk cycle (bench ``reset_min`` and
                                                                           ``power`` failed before the change);
                                                                           DR-23
``updraft_ring``            The divider has its own reset; the ring reset  Review finding DR-20 (bench flit probe
                            is that reset delayed by six rclk stages       failed before the change) and DR-22
``stop_egress``             The half-0 stage and its valid load only in    Crossing report of R15 with the segment's
                            ring cycles with ``aclk_phase`` 0, and the     aclk offset: hold -51 to -71 ps from the
                            FIFO write follows the held valid alone        stage, -26 ps from ``release_valid``
``reorder_table``           Decisions read a one-cycle rclk copy of the    Crossing report of R16: setup -41.5 ps
                            agent reset                                    from the agent reset synchronizer
``slot_manager``            The credit limits are rclk copies, with the    Crossing report of R16: setup -14.6 ps
                            admit floor taken off                          from the register file's limits
``ring_stop``               The stop ID, lap limit and tag wait pass       Run R22, the partition closed with the
                            through an rclk register each before the ring  aclk offset on the setup side: the stop
                            side reads them; a write takes effect one      ID reached the inject queues' clock gates
                            ring cycle later                               83.4 ps late; review row DR-32
``stop_inject``,            A queue one short of full starts a packet      At INJECT_DEPTH 2 a stop whose lane
``eject_arbiter``,          when its head leaves through an empty slot or  brought flits that it ejected accepted
``inject_queue``            the slot of a flit just ejected. The entries'  250 packets in 1000 ring cycles, not 500
                            clock gates open when an entry is free, so     (bench ``workload``, its test stops at
                            the eject decision stays off their enables     depths 2 to 6); review row DR-35
``slot_manager``            The in-order limit in force falls to a lower   A CREDIT_LIMIT written below the slots in
                            CREDIT_LIMIT no faster than the slots in use   use stopped every in-order admission, and
                            plus 19 (interface, section 6.2). Both limits  the stop deadlocked (bench
                            are copied to rclk ahead of any logic, and a   ``clamp``, protocol models);
                            write takes effect two ring cycles later       review rows DR-33 and DR-34; the copies
                                                                           after R46's placement, where the
                                                                           comparisons on the register file's far
                                                                           limits read -168.6 ps
==========================  =============================================  ==========================================

16 Crossing paths
=================

Every timing path between rclk and a divided clock is timed from the
generated clocks. The setup relation is one ring cycle (888.8 ps) for every
group, and two ring cycles for pclk to aclk; the hold relation is 0 unless an
exception is named. The groups of both levels, by launch and capture
registers, are listed in the table below. The project's crossing report
(``scripts/crossing_report.tcl``) counts the paths of each group on a routed
layout, so that a path outside the table shows up as a group of its own.

=====  ============  ====================================  ====================================  ========  ======================================
Level  Clocks        Launch                                Capture                               Hold      Exception and reason
=====  ============  ====================================  ====================================  ========  ======================================
stop   rclk to aclk  ``u_egress.first_data``,              ``u_egress.g_entry[*]`` entries,      -888.8    Multicycle hold of one ring cycle. The
                     ``first_parity``, ``first_valid``     ``count``, ``write_select``,                    stage loads only in ring cycles with
                                                           ``valid_q``, entry clock gates                  ``aclk_phase`` 0 (section 4), and an
                                                                                                           assertion in ``stop_egress`` checks
                                                                                                           that ``aclk_phase`` is 1 at every
                                                                                                           aclk edge
stop   rclk to aclk  ``release_flit`` (half 1)             ``u_egress.g_entry[*]`` entries       0         None. Half 0 of the next packet
                                                                                                           replaces half 1 at the writing edge,
                                                                                                           so the hold is real: delay cells,
                                                                                                           repaired with the 90 ps offset
stop   rclk to aclk  ``u_inject.second_half``              ``u_ingress`` count and pointers      0         None; hold repaired with the offset
stop   aclk to rclk  ``config_*``, ingress entries and     Configuration stage (stop ID, lap     0         None. Setup carries the segment's
                     pointers, ``accepted``,               limit, tag wait), lanes, queues,                aclk offset as a 136 ps uncertainty
                     ``release_credit``                    arbiter, split registers, event                 (section 12)
                                                           registers
top    rclk to aclk  Release registers                     Stop ``release_flit``,                0         None; the stop's own hold arcs carry
                                                           ``release_valid``                               the offset
top    rclk to aclk  Port ``rst_ring_n`` (release)         Clears of the aclk and pclk           none      False path for hold (removal). aclk
       and pclk                                            synchronizers                                   and pclk are stopped from the
                                                                                                           assertion until R3, so the release
                                                                                                           meets no edge of theirs; the bench
                                                                                                           run ``clock`` checks the first aclk
                                                                                                           and pclk edge at R3 after every
                                                                                                           release
top    rclk to aclk  Event and counter registers,          Register file counters, AXI4-Lite     0         None
                     slot manager ``used``                 read data
top    aclk to rclk  ``u_agent_reset_sync`` output         ``agent_reset_ring`` of each          0         None. The copy is read only at the
                                                           reorder table                                   decisions, one ring cycle after the
                                                                                                           reset changes at an aclk edge
top    aclk to rclk  Register file configuration           Stop ``config_*`` pins, slot manager  0         None; the slot managers' limits are
                                                           limit copies                                    rclk copies
top    aclk to rclk  Stop ``release_credit``               Reorder table credits                 0         None
top    rclk to pclk  ``occupancy_ring``                    ``occupancy``                         0         None
top    pclk to rclk  ``throttle``                          Stop ``config_throttle``              0         None
top    pclk to aclk  ``throttle``                          AXI4-Lite read data                   0         None (setup 1777.6 ps)
=====  ============  ====================================  ====================================  ========  ======================================

There is no path from aclk to pclk. The rclk to aclk groups that keep a hold
relation of 0 are closed in the partition against the segment's aclk offset
(section 12).
