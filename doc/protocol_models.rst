==================================
updraft-ring protocol models
==================================

The ordering, admission, reservation and slot-tag rules of the ring are
checked in two Murphi models before the RTL of ``eject_arbiter``,
``slot_manager`` and ``reorder_table`` is final. The first model covers the
messages between sources and one destination stop, with the ring reduced to a
pool of slots in which any flit can arrive after any other. The second covers
the destination's one-cycle eject decision and the top's credit pipeline,
cycle by cycle, on a small ring whose slots move in step. Both are run with
rumur from ``make model``, which calls ``make -C protocol``. The runs are
outside CI.

1 Message model
===============

1.1 Contents
------------

``protocol/messages.m`` holds the sources, the ring, one destination stop
with its ejection buffer and reorder table, and the destination's agent. Every
rule is one atomic step, so the agent can stall for any number of steps and
the sources can offer packets at any time. The steps are listed in the table
below.

=========================== =======================================================
Rule                        Effect
=========================== =======================================================
agent offers a packet       Both halves enter the source's queue with the next
                            sequence number
queue head fills a slot     The head takes an empty slot that is untagged or
                            tagged by this source, and clears the tag
stop tags a passing flit    A source whose head cannot inject tags one full slot
tagged slot returns idle    An empty slot tagged by a source with an empty queue
                            is cleared
flit arrives alone          Eject if admitted, else pass with ``lap`` + 1 and claim
two flits arrive together   Both admissible, either one is ejected and the other
                            passes
release to the agent        The source's expected packet is complete, both slots
                            are freed, and one is set aside for a waiting
                            reservation
software writes the limit   The written limit takes any value from LIMIT_LOW to
                            CREDIT_LIMIT. A raised value also becomes the limit in
                            force for in-order flits
limit in force comes down   The limit in force falls to the written limit or to
                            the slots in use plus DRAIN_MARGIN, whichever is higher
software stops writing      No further write, so that the liveness check of
                            section 1.3 must drain the segment at the last limit
=========================== =======================================================

Admission follows section 6.2 of the interface, with the slots set aside for
a reservation counted as used. In-order flits are held to the limit in force
and other flits to the written limit. With ``DRAIN_LIMIT`` false the limit in
force follows every write at once, which is called the old rule below. The
descent of the limit in force is a rule of its own, so it can lag the slots in
use by any number of steps. Each admission is one step with the limits it reads, and the timing of
the slot manager is left to the pipeline model.

1.2 Size
--------

The sizes are listed in the table below. The Makefile rewrites the constants
for the other configurations of section 4.

================== ======= ====================================================
Constant           Value   Meaning
================== ======= ====================================================
SOURCES            2       Sources sending to the destination
CREDIT_LIMIT       4       Buffer slots, and the reset and highest CREDIT_LIMIT
ADMIT_FLOOR        3       Free slots kept for in-order flits
RING_SLOTS         3       Slots on the ring
LAP_LIMIT          1       Lap count that takes the reservation
SEQ_COUNT          4       Sequence numbers (two bits)
OUTSTANDING_MAX    3       Packets an agent keeps outstanding
LIMIT_LOW          4       Lowest CREDIT_LIMIT written, CREDIT_LIMIT for no writes
DRAIN_LIMIT        true    The limit in force comes down with the slots in use
DRAIN_MARGIN       3       Slots above those in use that the limit in force
                           keeps, SOURCES + 1
================== ======= ====================================================

1.3 Checks
----------

The model stops with an error when a state meets a message that it does not
expect. The checks are listed in the table below.

============================================== ==================================
Check                                          Covers
============================================== ==================================
Credit count equals the slots in use           Ownership, no slot lost
Set-aside slot belongs to the reservation      Ownership
Each outstanding flit held exactly once        Data, no flit lost or doubled
Flit ejected twice, or with no free slot       Ownership
Reserved flit into a slot not set aside        Reservation
Reservation names a flit still on the ring     Reservation
Sequence number outside the source's window    Order, sequence width
Tagged slot returns to a stop with no tag out  Slot tags
Buffer full with no packet to release          Deadlock
Out-of-order flits leave SOURCES + 1 slots     Deadlock argument of section 4.2,
under the limit in force                       where CREDIT_LIMIT is written
Segment drains once agents stop offering and   Deadlock and livelock (liveness)
software stops writing
============================================== ==================================

The buffer is full when the slots in use reach the limit in force. With
CREDIT_LIMIT written, a full buffer can still be drained by raising the limit,
so the deadlock check is the invariant, and the liveness check starts only
after the last write.

Release takes only the source's next expected packet, so per-source order
holds by construction once the window check passes.

1.4 What it leaves out
----------------------

The ring keeps no order and no timing, so the model cannot bound laps or tag
waits (section 2 does). Two arriving flits need not be on different lanes, and
either may win, so the order of section 6.1 of the interface is not applied.
This gives a superset of the real arrival orders, so a pass holds for the real
ring. Each counterexample was traced by hand to the sixteen-stop ring as a
scenario of section 5. Throttle, resets, parity, the egress FIFO and writes
of ADMIT_FLOOR are not modelled.

2 Pipeline model
================

2.1 Contents
------------

``protocol/pipeline.m`` advances the whole ring one ring cycle per rule. Stops
0 and 1 are sources and stop 2 is the destination. Source 0 sends westbound
and source 1 eastbound, so their packets meet at stop 2 on opposite lanes.
With ``SAME_LANE`` both send eastbound, and source 1 sees source 0's traffic
pass. Each stop holds one slot per lane, so a lap takes three ring cycles. The
registers of the destination and the top are listed in the table below.

===================== ======= =========================================================
Register              Side    Content
===================== ======= =========================================================
input register        stop    The slot of each lane, with its predecode bits
predecode in order    stop    ``seq`` equals ``reorder_expected`` as seen a cycle
                              before the input register, two cycles stale
predecode holder      stop    The flit matches the ``credit_resv_*`` registers
eject register        stop    The ejected flit and whether it took the reserved slot,
                              written to the buffer in the next cycle
claim register        stop    ``resv_claim_*``, read by the top in the next cycle
priority              stop    Lane priority and the pending move of section 6.1
credit registers      top     ``credit_inorder``, ``credit_any`` and
                              ``credit_resv_*`` for the next cycle, from the state
                              after this cycle, that is for the actual value of
                              ``eject_take`` and ``eject_take_reserved``
free count            top     Unreserved free slots, lowered by ``eject_take`` in its
                              own cycle
reservation           top     Holder and set-aside slot
expected numbers      top     Next sequence number of each source, advanced when a
                              release starts, and their registered copy
release               top     Half 0 read in a cycle with ``aclk_phase`` 0, half 1 in
                              the next, each slot freed after its read
limit registers       top     CREDIT_LIMIT as written, its copy a cycle later, from
                              which ``credit_any`` is computed, and the limit in force
                              for in-order flits
===================== ======= =========================================================

Only the stalls and bypasses that the documents state are modelled. The free
count drops in the cycle of the decision and the slot is written a cycle later,
and the in-order bit is stale by two cycles. The agent always takes a release.
A write of CREDIT_LIMIT lands between two ring cycles, in either phase of aclk,
and at least WRITE_GAP ring cycles after the last, because the AXI slave takes
a write only after the last response was taken. As in the slot manager,
the limit in force is updated from the slots in use at the start of the cycle,
and the credit registers take the limit registers from before the update, so
``credit_any`` follows a write two ring cycles later.

2.2 Size
--------

The sizes are listed in the table below.

================== ======= ====================================================
Constant           Value   Meaning
================== ======= ====================================================
STOPS              3       Stops on the ring, stop 2 the destination
SOURCES            2       Sources
CREDIT_LIMIT       4       Usable buffer slots
ADMIT_FLOOR        3       Free slots kept for in-order flits
LAP_LIMIT          1       Lap count that takes the reservation
LAP_MAX            2       ``lap`` saturates here
SEQ_COUNT          4       Sequence numbers (two bits)
OUTSTANDING_MAX    2       Packets an agent keeps outstanding (3 in the deep run)
TAG_WAIT           1       Ring cycles a head waits before it tags
TAG_BOUND          16      Ring cycles from tagging to injection, checked
RESV_BOUND         2       Passes of the holder after its claim, checked
LIMIT_LOW          4       Lowest CREDIT_LIMIT written, CREDIT_LIMIT for no writes
DRAIN_LIMIT        true    The limit in force comes down with the slots in use
DRAIN_MARGIN       4       Slots above those in use that the limit in force
                           keeps, SOURCES + 3 as in the slot manager
WRITE_GAP          6       Ring cycles between two writes of CREDIT_LIMIT
================== ======= ====================================================

2.3 Checks
----------

The pipeline model adds the checks in the table below to the ownership,
order, window and deadlock checks of section 1.3.

============================================== ==================================
Check                                          Covers
============================================== ==================================
Free count plus a pending general write equals Credit loop exact in every cycle
the free slots
Credit registers equal the counter, under the  Credit registers computed ahead
limits they were computed from
Flit admitted beyond the free slots            Credit loop
Released slot holds the expected flit          Data, no slot overwritten before
                                               its read
Stale in-order bit marks a flit not in order   Predecode staleness is one-sided
Holder passes with its slot set aside          Reservation, bounded laps
Holder passes RESV_BOUND times after its claim Bounded laps of a starved flit
Tagged stop waits TAG_BOUND cycles to inject   Bounded injection wait
Claim reaches the top while one is held        Claim pipeline
============================================== ==================================

2.4 What it leaves out
----------------------

The stops have one register per lane instead of two, so a lap is three ring
cycles instead of 32. There are at most two packets outstanding a source in
the run with the liveness proof and three in the deep run, which checks safety
only, because three outstanding packets do not fit the proof in five minutes.
The egress FIFO and its release credits, the aclk crossing of
``release_credit``, throttle, resets, the AXI registers and the sequence width
of seven bits are not modelled. The agent never stalls, because the bounds
hold only while it drains. More than two sources are run only in the message
model. With CREDIT_LIMIT written only one source is run, because two do not
finish in five minutes, and ADMIT_FLOOR is not written.

3 Decisions
===========

The contract documents left the points below open. The models use the reading
given here, and each one is needed for the runs of section 4 to pass.

1. Only a flit that is in order takes the reservation. The in-order bit is the
   predecode bit, so a stale bit can only withhold a claim.
2. The flit whose slot is set aside comes first in the order of section 6.1 of
   the interface, ahead of the second half that follows its first.
3. A holder that is ejected by the ordinary rules ends its reservation. The top
   sees this from the written flit. If the top set a slot aside for it in the
   cycle of that eject, the slot goes back to the free count.
4. A stop sends no claim while its own claim register is set or
   ``credit_resv_valid`` is high.
5. A full slot that returns to its tagger (the tagged flit was not admitted)
   passes with its tag kept.
6. Priority moves to the other lane when the lane that won by priority ejects a
   second half.

4 Results
=========

4.1 Runs
--------

Every run used rumur 2025.02.02 with two threads, its C compiled by gcc with
``-O2 -mcx16``, on the 15-core build machine. The runs that must pass are
listed in the table below.

=========================== ===================================== ============== ==========
Run                         Configuration                         States         Time
=========================== ===================================== ============== ==========
messages                    2 sources, 4 slots, floor 3           1,223,648      169 s
messages_one_source         1 source, 3 slots, floor 2            3,140          below 1 s
messages_credit_floor       2 sources, 3 slots, floor 3           527,808        65 s
messages_one_source_credit  1 source, 2 slots, floor 2            1,564          below 1 s
messages_limit              1 source, limit 2 to 4, floor 2       47,248         5 s
messages_limit_two_source   2 sources, limit 3 to 4, floor 3,     1,156,248      129 s
                            safety only
pipeline                    opposite lanes, with liveness         1,056,818      117 s
pipeline_deep               3 packets outstanding, safety only    2,590,002      81 s
pipeline_same_lane          both sources eastbound                107,438        10 s
pipeline_limit              1 source, limit 2 to 6, floor 2       114,708        11 s
=========================== ===================================== ============== ==========

In the runs with a limit, CREDIT_LIMIT is written to any value of the range
given, at any time in the message model and at least six ring cycles apart in
the pipeline model. The two-source message run has two packets outstanding and
three sequence numbers, because it does not finish in five minutes otherwise.
These runs were timed while the build machine was shared with layout runs,
where ``messages`` took 212 s for the same state count.

The run ``pipeline_limit`` (one source, limit 2 to 6, floor 2, with liveness)
passes in 114,708 states and 11 s with DRAIN_MARGIN at SOURCES + 3, as in the
slot manager. With SOURCES + 1 the same run deadlocks (``pipeline_limit_margin``,
section 5.9), and with SOURCES + 2 it passes in 107,788 states, since one
source cannot bring both of the flits of section 4.2 out of order.

The runs that must find a counterexample are listed in the table below. Each
stops at the error named, and section 5 describes it. Their state counts vary
from run to run, because the two threads reach the error in different orders.

================================= ======================================= ========= ===========================
Run                               Configuration                           States    Error
================================= ======================================= ========= ===========================
messages_floor_below              2 sources, 4 slots, floor 2             9,038     Buffer full, nothing to
                                                                                    release
messages_one_source_floor_below   1 source, 3 slots, floor 1              384       Buffer full
messages_three_source_floor_below 3 sources, 4 slots, floor 3             145,454   Buffer full
messages_credit_below             2 sources, 2 slots                      119       Buffer full
messages_one_source_credit_below  1 source, 1 slot                        4         Buffer full
messages_claim_any                Any flit claims, floor 3                132,988   Buffer full
messages_end_on_write             Reservation kept after an ordinary      49        Reservation names a flit
                                  eject                                             in the buffer
pipeline_holder_order             Holder not first, 4 stops, 6 slots      2,300     Holder passes with its
                                                                                    slot set aside
pipeline_claim_holdoff            No claim hold-off                       375       Claim while a
                                                                                    reservation is held
pipeline_return_aside             Set-aside slot kept on ordinary eject   2,039     Holder in a general slot
                                                                                    while its slot is set aside
messages_limit_old                Old rule, 1 source, limit 2 to 4        486       Buffer full
messages_limit_two_source_old     Old rule, 2 sources, limit 3 to 4       18,384    Buffer full
messages_limit_margin             DRAIN_MARGIN of 1, 1 source             793       Out-of-order flits leave
                                                                                    no slot for every source
pipeline_limit_old                Old rule, 1 source, limit 2 to 4        1,362     Buffer full
pipeline_limit_margin             DRAIN_MARGIN of SOURCES + 1, 1 source,  16,908    Buffer full
                                  limit 2 to 6
================================= ======================================= ========= ===========================

With opposite lanes a check that a tagged stop injects within 10 ring cycles
of tagging passes in the deep run, and one of 8 fails. With both sources on
one lane a bound of 16 holds and 10 fails, because the stop can tag its own
flit, which must first be ejected. The holder never passed its destination
after its claim reached the top. These figures are for a lap of three ring
cycles. The whole set of runs took 16 minutes on the shared machine.

4.2 Bounds of ADMIT_FLOOR and CREDIT_LIMIT
------------------------------------------

With S sources able to send to a stop, a stop is free of deadlock when

- ADMIT_FLOOR is at least S + 1, and
- CREDIT_LIMIT is at least S + 1.

Let U be the slots in use, set-aside slots included, O the slots held by
out-of-order flits, W the written CREDIT_LIMIT and L the limit in force for
in-order flits. At a deadlock no slot is set aside for a holder, no expected
packet is complete and no in-order flit is admitted, so U is at least L. The
in-order flits in the buffer are then at most one half of each source's next
packet, S flits in all, so O is at least L - S. The admission rules keep the
invariant

    O <= L - (S + 1)

so no deadlock is reached. It holds at reset, where O is 0, and every step
keeps it, for the reasons below.

- An out-of-order flit is admitted only while U is below W - ADMIT_FLOOR, so
  afterwards O is at most W - ADMIT_FLOOR, which is at most W - (S + 1). L is
  never below W.
- Once each ring cycle, L becomes the higher of W and the lower of L and
  U + S + 1, so a write that raises W above L raises L with it. The lower of
  L and U + S + 1 is at least O + S + 1, because the invariant held and O is
  at most U.
- An in-order admission, a release, or a packet that becomes the next expected
  leaves O as it is or lowers it.

With the claim rule of section 3 a set-aside slot is always for an in-order
flit, so a reservation adds nothing to O. When CREDIT_LIMIT is at or below
ADMIT_FLOOR no out-of-order flit is admitted, and S + 1 slots leave room for
one second half. Under the old rule L is W at once, and a write of W below
O + S + 1 breaks the invariant (section 5.8).

The runs confirm the rule at S = 1 and S = 2, where the bound passes and one
below it deadlocks, and show the deadlock one below the floor at S = 3. A pass
at S = 3 was not run, because it does not finish in five minutes. With
CREDIT_LIMIT written, the message model passes at S = 1 and S = 2, the old rule
deadlocks at both, and a margin of S in place of S + 1 breaks the invariant.

The argument takes each admission and each update of L as one step. In the
slot manager, L is computed from U at the start of a ring cycle, and the credit
registers for that cycle and the next were computed from the limits before the
write. The flits ejected in the ring cycle in which a lowered limit arrives and
in the cycle after it are therefore admitted on the old limits and left out of
the new L. With a margin of S + 1 the pipeline run with one source reaches
this with one of the two flits out of order, so that O reaches L - S, and
deadlocks (section 5.9). At the size of the ring both flits can be out of
order, which takes O to L - (S - 1), so the slot manager and the pipeline
model keep a margin of S + 3, which is 19 at sixteen sources. The invariant
then holds from the cycle after the two flits, and the pipeline run passes.

Every stop of the ring can send to a stop, itself included, so S = 16. The
reset and lowest value of ADMIT_FLOOR, 17, follows from the rule. The lowest
CREDIT_LIMIT of 19 in the register map does not. 17 is free of deadlock, and 19
gives room above the lowest floor for one out-of-order packet, which is a
choice of throughput. Note that the registers are clamped separately, so a
CREDIT_LIMIT at or below ADMIT_FLOOR is legal. No out-of-order flit is then
admitted. It does not deadlock, but every flit that arrives out of order circles
until its turn.

4.3 Sequence width
------------------

The width must cover every packet of one source to one destination that can be
outstanding at once. These sit in the 32 slots of one lane, in at most 64
buffer slots and in at most 6 queue entries, which is 51 packets, below the 128
of seven bits. The message model checks the window with four numbers and three
outstanding packets only.

5 Counterexamples
=================

Each counterexample below is written as a directed scenario for the testbench
in ``tests/cases``, in terms of the segment's ports and stops, under the file
name given.

5.1 Floor one below the bound
-----------------------------

Source 0's packet 1 arrives before its packet 0 and both halves are admitted
while more than ADMIT_FLOOR slots are free. The first halves of source 0's
packet 0 and source 1's packet 0 then take the last two slots. Their second
halves can never enter, and no packet is complete. The same shape appears with
one and three sources. At sixteen sources it needs 48 out-of-order flits and 16
first halves in 64 slots (``protocol_admit_floor.txt``).

5.2 Credit limit one below the bound
------------------------------------

The first halves of both sources' packets fill two slots
(``protocol_credit_limit.txt``).

5.3 Reservation taken by an out-of-order flit
---------------------------------------------

Under section 6.3 of the interface, any flit that passes with enough laps takes
the reservation. Source 0's packet 1 is out of order. Its half 0 is admitted
above the floor, and its half 1 passes and takes the reservation. Source 1's
packet 0 is released and one of its slots is set aside for that half 1, which
then holds a slot below the floor. Two first halves fill the rest. The
reservation moves one out-of-order flit below the floor each time, so this
deadlocks at the reset values (``protocol_reservation_class.txt``).

5.4 Reservation kept after an ordinary eject
--------------------------------------------

A holder that is in order is ejected by the ordinary rules before any slot is
freed. Read literally, section 6.3 of the interface ends the reservation only
when the holder enters its set-aside slot, so the next freed slot is set aside
for a flit that is already in the buffer. That slot is lost and no further
reservation is taken (``protocol_reservation_end.txt``).

5.5 Holder beaten by a second half
----------------------------------

The holder reaches the destination with its slot set aside in the cycle after
the other lane's first half was ejected, together with that second half. Rule 1
of section 6.1 of the interface ejects the second half, against section 6.3,
which ejects the holder on its next arrival. With a stream of packets on the
other lane and a lap of 32 ring cycles, the holder meets a second half on every
lap and is never ejected (``protocol_holder_order.txt``).

5.6 Second claim in flight
--------------------------

Two flits pass in consecutive cycles and both qualify. The stop sees no
reservation in ``credit_resv_valid`` for the second, because the first claim is
still on its way, so the top receives a claim while a reservation is held
(``protocol_claim_holdoff.txt``).

5.7 Set-aside slot and ordinary eject in one cycle
--------------------------------------------------

The holder is ejected into a general slot in the cycle in which the top frees
a slot of a release and sets it aside. ``eject_take`` does not say which flit
was taken, so the top cannot know in that cycle. Unless it frees the set-aside
slot once the write shows the holder, that slot is lost
(``protocol_set_aside_race.txt``).

5.8 Limit lowered below the slots in use
----------------------------------------

Under the old rule a lowered CREDIT_LIMIT applies to in-order flits at once.
In the one-source run the first halves of packet 0 and of packet 1, which is
out of order, take two of four slots, and CREDIT_LIMIT is then written to 2.
Packet 0's second half is never admitted, so nothing is freed. With two
sources the first halves of both sources' packet 0 and one out-of-order half
take three slots, and the limit is written to 3. With a margin of S in place
of S + 1, one out-of-order first half holds the limit in force at 2 when the
limit is written to 2, and packet 0 can then take only one slot. On the ring, 47 out-of-order
flits admitted under a limit of 64 hold the buffer against any limit written
at 48 or below (``protocol_limit_lowered.txt``).

5.9 Limit lowered as an out-of-order flit enters
------------------------------------------------

With a margin of S + 1, in the one-source pipeline run CREDIT_LIMIT is 3 when
packet 0 arrives, and packet 1's first half, out of order behind it, passes
because two slots are in use. Packet 0 is released. CREDIT_LIMIT is then written to 2, six ring cycles
after the first write, so that it reaches the top in the ring cycle in which
packet 2's first half, also out of order, is ejected on a ``credit_any``
computed from the limit of 3. The limit in force becomes 2, from the slots in
use at the start of that cycle, none. In the next cycle packet 1's first half
returns in order and is ejected on a ``credit_inorder`` computed from the limit
in force of 3. The two slots now reach the limit in force, and the second
halves of packets 1 and 2 are never admitted. On the ring two out-of-order
flits can enter in the two cycles, and fifteen first halves then fill a limit
of 19 (``protocol_limit_in_flight.txt``).
