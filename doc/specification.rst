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
``credit_inorder``            in    rclk    At least one unreserved slot is free
``credit_any``                in    rclk    More than ADMIT_FLOOR unreserved slots are free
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
``occupancy_queue[3:0]``      out   rclk    Flits in both injection queues
``scan_en``, ``scan_mode``    in    none    Scan controls
``scan_in[7:0]``              in    none    Chain inputs
``scan_out[7:0]``             out   none    Chain outputs, 0 while ``scan_mode`` is 0
============================= ===== ======= ==================================================

The top counts ``release_credit`` once, in the ring cycle with ``aclk_phase``
0 that follows the agent edge at which it rose. The credit registers for ring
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
ready.

While ``agent_reset`` is asserted, the top issues no new release (a packet
whose first flit has been read still sends its second), the partition
discards release flits and holds its FIFO empty, and the top reloads its
release credits to the FIFO depth and ignores ``release_credit``. Packets
stay in the ejection buffer and are released after the reset.
