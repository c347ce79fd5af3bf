==========================
updraft-ring interface
==========================

updraft-ring is one segment of a bidirectional ring of sixteen stops. It
contains four stops, numbered 0 to 3 from west to east, and is placed four
times on the die. Every figure below is for one segment. The behaviour at the
ports and registers is given here fully enough to verify from. The structure
that produces it is in the specification.

1 Conventions
=============

Every bus is little-endian and every active-low signal ends in ``_n``. A
transfer on a valid/ready interface takes place on a clock edge at which both
valid and ready are high. Once valid is high it stays high, with its data
unchanged, until the transfer. Ready may change at any time.

"Ring cycle" means one period of ``rclk`` (888.8 ps). "Agent cycle" means one
period of ``aclk`` (two ring cycles).

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clock inputs and makes two clocks of its own. They are
listed in the table below.

============ ========== ============ ==============================================
Clock        Source     Period       Use
============ ========== ============ ==============================================
``rclk``     port       888.8 ps     Ring links, stops, ejection buffers
``aclk``     divider    1777.6 ps    Agent ports, AXI4-Lite registers
``pclk``     divider    3555.2 ps    Power sideband
``scan_clk`` port       10 ns        Scan shift only, asynchronous to the others
============ ========== ============ ==============================================

``aclk`` and ``pclk`` are made by gating ``rclk``, so each of their rising
edges is an ``rclk`` rising edge. The output ``clock_phase[1:0]`` is the
divider's phase register and changes on ``rclk``. An ``aclk`` rising edge
occurs at each ``rclk`` rising edge that ends a ring cycle with
``clock_phase[0]`` = 1. A ``pclk`` rising edge occurs at each ``rclk``
rising edge that ends a ring cycle with ``clock_phase`` = 1. Every ``pclk``
edge is therefore also an ``aclk`` edge. Logic outside the block times its
agent, AXI4-Lite and power signals against these edges.

While ``rst_ring_n`` is low, ``clock_phase`` returns to 0 at the first
``rclk`` edge and stays there, and ``aclk`` and ``pclk`` stop. One ``aclk``
and one ``pclk`` edge can still fall on the first ``rclk`` edge after
``rst_ring_n`` falls, because the divider gates took their enables before it;
the domains behind them are already in reset at that edge. The release of
``rst_ring_n`` is taken at one ``rclk`` edge, R0 (section 2.2). The divider
leaves reset after R1, ``clock_phase`` counts 1, 2, 3, 0 and so on from R2, one
step a ring cycle, and the first ``aclk`` and the first ``pclk`` edge fall
together at R3.

2.2 Resets
----------

The three reset inputs are active low. ``rst_ring_n`` asserts every reset of
the segment at once, without a clock. Its release is a timed ``rclk`` input
(section 4.3), taken at one known ``rclk`` edge, R0. The divider leaves reset
first, ``aclk`` and ``pclk`` restart at R3, and the rest of the ``rclk`` logic
leaves reset at R7, once the agent and power domains have had the edges that
clear them (R3 and R5 for ``aclk``, R3 and R7 for ``pclk``). The system must
release ``rst_ring_n`` on the same ``rclk`` edge in all four segments of the
ring, so that every divider starts in one phase.

``rst_agent_n`` and ``rst_power_n`` are asynchronous. Each is taken as data by
a two-stage synchronizer on its own clock, so the agent and power resets
assert two edges of that clock after the input falls, release four edges after
it rises, and change only on that clock's edges. Once asserted, each lasts at
least three edges of its clock. The effect of each reset, applied alone, is
given in the table below.

================ ================== =====================================================
Port             Minimum low time   Effect
================ ================== =====================================================
``rst_ring_n``   4 ring cycles      Clears the whole segment: ring lanes, injection
                                    queues, ejection buffers, reorder tables, credit
                                    counters, registers, AXI4-Lite slave and counters.
                                    Stops ``aclk`` and ``pclk``. Holds the
                                    configuration reset until R5, the agent reset
                                    until R9 and the power reset until R15, the
                                    fourth edge of their restarted clocks, or until
                                    four edges after ``rst_agent_n`` or
                                    ``rst_power_n`` rises, where that is later.
``rst_agent_n``  2 agent cycles     Clears the agent port buffers of all four stops
                                    (ingress and egress). Packets already split into
                                    the injection queues are kept. Packets in the
                                    egress FIFO and on their way to it are discarded.
                                    Releases from the ejection buffer pause while the
                                    reset is applied and resume at full rate after
                                    it. The registers and the AXI4-Lite slave are
                                    not reset.
``rst_power_n``  2 power cycles     Clears ``power_occupancy`` and the sampled
                                    throttle, so injection is unthrottled.
================ ================== =====================================================

A power cycle is one period of ``pclk`` (four ring cycles). The minimum low
time of ``rst_ring_n`` lets the divider's phase register take its clear before
the release, so that ``aclk`` and ``pclk`` are stopped at R0. The minimum of
the other two makes sure that their synchronizer samples the input low at
least once. A shorter pulse is not supported.

No port accepts a transfer while the logic behind it is in reset.
``agentN_in_ready``, ``agentN_out_valid``, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are gated low by their
domain's reset, and ``power_occupancy`` is 0 during the ring or power reset.
Under ``rst_ring_n`` they fall at once. Under ``rst_agent_n`` or
``rst_power_n`` they fall just after the clock edge at which the synchronized
reset asserts, so the agent must not count on its reset before that edge.
``ring_east_out_valid`` and ``ring_west_out_valid`` fall at the first ``rclk``
edge of the ring reset and stay low while it lasts, and every flit that
arrives on a ring input during the ring reset is discarded. The system
therefore resets all four segments together.

3 Packets and flits
===================

An agent transfers a packet of 64 bytes (``data[511:0]``) with one even
parity bit for each byte (``parity[i]`` is the exclusive OR of
``data[8*i+7:8*i]``). A stop splits each packet into two flits of 320 bits.
The first flit (half 0) carries bytes 0 to 31 and the second (half 1) bytes 32
to 63. The flit layout is given in the table below.

=============== ======== =====================================================
Bits            Field    Content
=============== ======== =====================================================
``[255:0]``     data     32 bytes of the packet
``[287:256]``   parity   The agent's parity bits of those bytes, unchanged
``[291:288]``   dest     Destination stop
``[295:292]``   source   Source stop
``[302:296]``   seq      Sequence number of the packet (section 3.1)
``[303]``       half     0 for bytes 0 to 31, 1 for bytes 32 to 63
``[307:304]``   lap      Times the flit has passed its destination, saturating
                         at 15
``[308]``       tagged   The slot is tagged by a waiting stop (section 6.4)
``[312:309]``   tagger   Stop that tagged the slot
``[319:313]``   zero     Driven 0, ignored on input
=============== ======== =====================================================

Each link also carries a ``valid`` bit. A slot whose ``valid`` is low is
empty. The ``tagged`` and ``tagger`` fields are meaningful in an empty slot
too. All other fields of an empty slot are ignored.

3.1 Sequence numbers
--------------------

Each stop numbers its packets separately for each destination, from 0 after
the ring reset, modulo 128. Both flits of a packet carry the same number. The
destination releases the packets of each source in this order. The width of
seven bits exceeds the largest number of packets from one source to one
destination that can be outstanding at once, which the specification derives.

4 Segment ports
===============

4.1 Ring links
--------------

The ring ports are listed in the table below. The eastbound lane runs from
stop 0 to stop 3 and the westbound lane from stop 3 to stop 0. The ports of a
segment connect directly to those of the abutting segments, with no logic
between them. Each link carries one slot a ring cycle.

==============================  ====  =====  ========================================
Port                            Dir   Edge   Content
==============================  ====  =====  ========================================
``ring_east_in_valid``          in    west   Eastbound slot into stop 0
``ring_east_in_flit[319:0]``    in    west
``ring_west_out_valid``         out   west   Westbound slot out of stop 0
``ring_west_out_flit[319:0]``   out   west
``ring_east_out_valid``         out   east   Eastbound slot out of stop 3
``ring_east_out_flit[319:0]``   out   east
``ring_west_in_valid``          in    east   Westbound slot into stop 3
``ring_west_in_flit[319:0]``    in    east
==============================  ====  =====  ========================================

4.2 Agent ports
---------------

Each stop N (0 to 3) has one agent port pair on ``aclk``, listed in the table
below for stop N.

============================== ===== =========================================
Port                           Dir   Content
============================== ===== =========================================
``agentN_in_valid``            in    A packet is offered
``agentN_in_ready``            out   The stop accepts it on this edge
``agentN_in_dest[3:0]``        in    Destination stop of the packet
``agentN_in_data[511:0]``      in    Packet data
``agentN_in_parity[63:0]``     in    Byte parity of the data
``agentN_out_valid``           out   A packet is delivered
``agentN_out_ready``           in    The agent takes it on this edge
``agentN_out_source[3:0]``     out   Source stop of the packet
``agentN_out_data[511:0]``     out   Packet data
``agentN_out_parity[63:0]``    out   Byte parity, as the source agent gave it
============================== ===== =========================================

4.3 AXI4-Lite, power sideband, scan and clocks
----------------------------------------------

The remaining ports are on the south edge and are listed in the table below.

===========================  ====  ========  ========================================
Port                         Dir   Clock     Content
===========================  ====  ========  ========================================
``rclk``                     in    none      Ring clock
``rst_ring_n``               in    rclk      Ring reset; asserts without a clock,
                                             released within 0 to 444 ps of an edge
``rst_agent_n``              in    none      Agent reset
``rst_power_n``              in    none      Power sideband reset
``clock_phase[1:0]``         out   rclk      Divider phase (section 2.1)
``axi_awvalid``              in    aclk      Write address valid
``axi_awready``              out   aclk      Write address ready
``axi_awaddr[11:0]``         in    aclk      Write byte address
``axi_wvalid``               in    aclk      Write data valid
``axi_wready``               out   aclk      Write data ready
``axi_wdata[31:0]``          in    aclk      Write data
``axi_wstrb[3:0]``           in    aclk      Write byte strobes
``axi_bvalid``               out   aclk      Write response valid
``axi_bready``               in    aclk      Write response ready
``axi_bresp[1:0]``           out   aclk      Write response
``axi_arvalid``              in    aclk      Read address valid
``axi_arready``              out   aclk      Read address ready
``axi_araddr[11:0]``         in    aclk      Read byte address
``axi_rvalid``               out   aclk      Read data valid
``axi_rready``               in    aclk      Read data ready
``axi_rdata[31:0]``          out   aclk      Read data
``axi_rresp[1:0]``           out   aclk      Read response
``power_occupancy[8:0]``     out   pclk      Flits held in the segment
``power_throttle[3:0]``      in    pclk      Stop injection, one bit a stop
``scan_clk``                 in    none      Scan shift clock
``scan_mode``                in    static    Test mode, 0 in functional use
``scan_en``                  in    scan_clk  Shift enable
``scan_in[35:0]``            in    scan_clk  Scan chain inputs
``scan_out[35:0]``           out   scan_clk  Scan chain outputs, 0 while
                                             ``scan_mode`` is 0
===========================  ====  ========  ========================================

5 Agent ports
=============

5.1 Injection
-------------

A stop accepts packets only while its ``enable`` bit (register STOP_ENABLE) is
set. After the ring reset every ``enable`` bit is clear, and software sets it
after it has written the stop IDs of all sixteen stops of the ring. While
``enable`` is clear, ``agentN_in_ready`` is low. A write of STOP_ENABLE whose
address and data are taken at edge H governs transfers from edge H+3 on, so a
stop whose bit it clears can still accept packets at H+1 and H+2, and none
after the write's response is taken.

``agentN_in_ready`` is driven from a register. Into an empty ring, a stop
accepts one packet every agent cycle for as long as the agent offers them.
When the ring is busy the injection queues fill and ``agentN_in_ready`` falls.
A stop that cannot inject accepts a burst of five packets before
back-pressure, at the injection queue depth of 6.

The destination may be any of the sixteen stops, the stop itself included. A
stop sends a packet in the direction with fewer hops, eastbound on a tie. A
packet to its own stop goes once round the ring eastbound.

A packet whose data does not match its parity is sent as it came, and the
stop's PARITY_ERRORS counter counts it. The destination agent receives the
same data and parity.

5.2 Delivery
------------

``agentN_out_source`` gives the stop that sent the packet. Packets from one
source are delivered in the order in which that source's agent offered them.
Packets from different sources may be delivered in any order, and no bound
is given on how long a ready packet of one source waits for those of others.
Every packet
accepted at an enabled stop is delivered exactly once to the agent of its
destination, unless a reset discards it as section 2.2 states.

While the agent holds ``agentN_out_ready`` high, the stop can deliver one
packet every agent cycle. A low ``agentN_out_ready`` stalls delivery and
loses nothing.

6 Ring behaviour
================

This section states the rules that other segments and the bench's model of
the rest of the ring must follow, and which are seen at the ring ports.

6.1 Passing and ejection
------------------------

A flit whose ``dest`` is not the stop passes it unchanged, apart from the
tag fields (section 6.4). A flit whose ``dest`` is the stop is ejected if the
stop admits it (section 6.2). Otherwise it passes, and its ``lap`` field is
incremented, saturating at 15.

At most one flit is ejected at a stop in a ring cycle. Where both lanes bring
an admissible flit for the stop in the same cycle, one is ejected and the
other passes, chosen in this order:

0. The flit that holds the stop's reservation, once its slot is set aside
   (section 6.3).
1. The lane that ejected the first half of a packet in the cycle before, if
   it now brings the second half of that packet.
2. The flit with the higher ``lap``.
3. The lane that holds the stop's priority. After such a choice, priority
   moves to the other lane when the lane that holds it next ejects a second
   half.

The second half of a packet whose first half was just ejected is therefore
not made to wait a lap by the other lane.

6.2 Admission
-------------

Each stop has an ejection buffer of 64 flits, of which CREDIT_LIMIT may be
used. A flit is in order when its packet is the next that the stop expects
from its source. A flit for the stop is admitted as follows.

- The flit that holds the stop's reservation is admitted into the reserved
  slot once a slot has been set aside for it.
- An in-order flit is admitted while the slots in use are fewer than the
  limit in force. In each ring cycle the limit in force becomes the higher
  of CREDIT_LIMIT and the lower of its last value and the slots in use plus
  19, so it differs from CREDIT_LIMIT only after a write that leaves
  CREDIT_LIMIT below it. The 19
  are the lowest ADMIT_FLOOR and the two flits that can still be admitted on
  the old limits in the ring cycle in which the write takes effect and the
  next.
- Any other flit is admitted only while more than ADMIT_FLOOR slots under
  CREDIT_LIMIT are free.

A stop releases a packet to its egress path when both its flits are in the
buffer and it is the next expected packet from its source. Its two slots are
then freed.

6.3 Reservation
---------------

An in-order flit that passes its destination with a ``lap`` (after the
increment) at or above LAP_LIMIT takes the stop's reservation if no flit
holds it. The reservation names the flit's source, sequence number and half.
The next slot freed after that is set aside for this flit, and the flit is
ejected into it on its next arrival, whatever the other rules say. Only
in-order flits claim, because a reserved slot bypasses ADMIT_FLOOR, and
out-of-order holders would otherwise fill the slots kept for in-order flits
and deadlock the buffer.

The flit is also admitted by the rules of section 6.2 like any other flit.
This matters when it belongs to the packet that every other flit in the
buffer waits for, since no slot can be freed before it is admitted. The
reservation ends when its flit is ejected by any rule, and a slot set aside
for it is then freed again. A stop sends no claim while one is in flight, and
a claim that arrives while a flit holds the reservation is ignored.

6.4 Slot tags
-------------

Passing traffic has priority over injection. An empty slot, or the slot of a
flit just ejected, takes the head of the injection queue for its direction,
unless the stop is throttled or the slot is tagged by another stop.

When the head of a stop's injection queue has waited more than TAG_WAIT ring
cycles, the stop tags the next untagged flit that passes it in that
direction: it sets ``tagged`` and writes its own ID into ``tagger``. A stop
has at most one tag outstanding in each direction. A tagged flit keeps its tag
as it passes other stops. The stop that ejects a tagged flit sends the slot
on empty, with the tag kept, and no stop but the tagger may fill it. When the
tagged slot reaches its tagger empty, the tagger clears the tag and fills the
slot from its queue, or sends it on empty and untagged if its queue is empty
or the stop is throttled. A tagged flit that is deflected at its destination
passes its tagger unchanged, tag included, and its slot is freed once the flit
is ejected. The ring reset clears the tag of every slot, empty or not.

A throttled stop neither counts its head's wait nor tags: its wait count
restarts at 0 and no flit is tagged while throttle is 1. Tags that it placed
before the throttle stay on their slots: a full slot passes it with its tag
kept, and an empty one is cleared and sent on empty, so each tagged slot
travels empty for less than one lap.

7 Registers
===========

7.1 Access
----------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Registers are
word aligned and the two low address bits are ignored. It takes one write and
one read at a time. A write takes its address and data in either order, and
its response must be taken before the next write is accepted. Writes honour
``axi_wstrb``. A read returns OKAY with the register's value, and a write to
a read-only register or reserved bits is ignored with OKAY. An address outside
the map returns SLVERR (2'b10), with read data 0, and a write there changes
nothing. A read and a write that meet on one register in the same agent cycle
return the value from before the write, that is, a read whose address is
taken at the edge at which the write's address and data have both been
taken. A read taken at a later edge returns the new value.

7.2 Map
-------

The registers are listed in the table below. Fields not listed read as 0.

============  =============  ======  =====  ============================================
Address       Name           Access  Reset  Fields
============  =============  ======  =====  ============================================
0x000         STOP_ENABLE    RW      0      [3:0] enable of stops 0 to 3
0x004         STOP_ID        RW      0      [4N+3:4N] ring ID of stop N
0x008         LAP_LIMIT      RW      3      [3:0] lap count that takes a reservation, 1
                                            to 15
0x00C         TAG_WAIT       RW      64     [7:0] ring cycles that a queue head waits
                                            before it tags, 1 to 255
0x010         ADMIT_FLOOR    RW      17     [6:0] free slots kept for in-order flits, 17
                                            to 62
0x014         CREDIT_LIMIT   RW      64     [6:0] usable buffer slots, 19 to 64
0x018         THROTTLE       RO      0      [3:0] throttle of stops 0 to 3 as sampled
                                            from ``power_throttle``
0x020+4N      CREDIT_USED N  RO      0      [6:0] occupied buffer slots of stop N
0x100+32N+4K  COUNTER N.K    RW      0      [31:0] event counter K of stop N
============  =============  ======  =====  ============================================

CREDIT_USED counts a slot from the ring cycle after its eject decision
(specification, section 3) to the ring cycle after its release read, and
counts a slot set aside for a reservation.

A written value below a field's range stores the lowest legal value, and one
above it the highest. The protocol models show the buffer free of deadlock
when ADMIT_FLOOR and CREDIT_LIMIT are both at least the number of sources
plus one (17). The lower bound of CREDIT_LIMIT is two above that, so that one
out-of-order packet can still be admitted at the lowest floor. The two fields
are clamped separately. Where CREDIT_LIMIT is not above ADMIT_FLOOR, only
in-order flits are admitted, which is slow but free of deadlock.

CREDIT_LIMIT and ADMIT_FLOOR can be written at any time. A new floor, a new
limit for flits that are not in order, and a limit raised above the limit in
force apply from the second ring cycle after the register takes the write.
Below the limit in force, a written limit reaches in-order flits as section
6.2 gives.
A stop that holds more flits than the new limit therefore goes on admitting
in-order flits, drains, and then keeps to the new limit, and CREDIT_USED can
read above CREDIT_LIMIT until it has drained.

The stop IDs must be distinct and increase by one from west to east, modulo
16, across the whole ring.

The event counters are listed in the table below. Each counts up to 0xFFFFFFFF
and wraps. A write with at least one strobe set clears the whole counter,
whatever its value, and a write with every strobe low changes nothing. Events
reach a counter two agent cycles after their transfer at the ports. A ring
event counts as if transferred at the last ``aclk`` edge before the ring cycle
in which the stop decides it (specification, section 3). Of two tags placed in
one ring cycle, the second counts one ring cycle later. Taking H as the aclk
edge at which the write's address and data have both been taken, the write
clears every event transferred up to edge H-2, and events from edge H-1 on are
counted after it. So a packet accepted just before the write can leave the
counter at 1.

=== ================= ======================================================
K   Name              Counts
=== ================= ======================================================
0   PACKETS_IN        Packets accepted from the agent
1   PACKETS_OUT       Packets delivered to the agent
2   DEFLECTIONS       Flits for this stop that passed it
3   PARITY_ERRORS     Accepted packets with at least one byte parity error
4   RESERVATIONS      Reservations taken
5   TAGS              Slots tagged by this stop
=== ================= ======================================================

8 Power sideband
================

``power_occupancy`` gives, at each ``pclk`` edge, the sum of CREDIT_USED of
the four stops as it was two ring cycles before the edge and of the flits in
the eight injection queues three ring cycles before it. It is 0 during the
ring or power reset and up to the first ``pclk`` edge after the reset ends,
and ``power_throttle`` is first sampled at that edge.
``power_throttle[N]``, sampled at each ``pclk`` edge, stops stop N from
injecting into the ring while it is 1. A sampled value stops or allows
injection and tagging from the ring cycle that begins at that ``pclk`` edge.
Packets already in the queues wait, and the agent port back-pressures once
the queues are full. The sampled throttle reads back in THROTTLE. A read
returns the value sampled at the last ``pclk`` edge up to the ``aclk`` edge
at which its address is taken.

9 Scan
======

In functional use ``scan_mode`` and ``scan_en`` are held low. For shift,
both are held high and ``scan_clk`` clocks every register. The segment has
36 chains. Chains 0 to 31 are in the stops, eight a stop (stop N owns chains
8N to 8N+7), and chains 32 to 35 are in the segment's own logic. No chain
mixes registers of different functional clocks. While ``scan_mode`` is low
every ``scan_out`` bit is 0.

10 Outcomes where requests meet
===============================

The cases in which two requests meet on one address or resource are given in
the table below with their outcome.

=============================================== ===========================================
Case                                            Outcome
=============================================== ===========================================
Both lanes bring an admissible flit for a stop  One is ejected, the other passes with
                                                ``lap`` incremented (section 6.1)
Eject and release on one slot in one cycle      Cannot occur: a slot is written before
                                                it can be released, and freed only by
                                                its release
A slot is freed while a reservation waits       The slot is set aside for the reserved
                                                flit and counts as used
Two flits take the reservation in one cycle     The one on the lane that holds priority
                                                takes it
AXI write and a counter event in one cycle      The write clears events transferred up
                                                to edge H-2 and counts those from H-1
                                                on (section 7.2)
AXI read and write to one register at once      The read returns the old value
Agent offers a packet while ``enable`` is clear ``agentN_in_ready`` stays low
Ring reset during a packet's transfer           The packet is discarded everywhere in
                                                the segment
Agent reset during an egress transfer           Packets in the egress FIFO and on their
                                                way to it are discarded, releases pause
Agent reset during an AXI transaction           The transaction completes normally
Ring flit arrives during the ring reset         Discarded
=============================================== ===========================================
