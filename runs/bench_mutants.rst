======================================
Bench: surviving mutants
======================================

1 Run
=====

The sign-off command's ``mutants`` check passed at both levels, but listed
eight surviving mutants in the stop and five in the segment. Each was traced
to the behaviour that it changes at the ports and registers. Where a bench
could see it, a check or a directed scenario was added. The runs were
``signoff run --only lock,design,bench,coverage,mutants`` at each level on
4 cores, 2.5 min for the stop and 7.4 min for the segment.

2 Killed by new checks
======================

The table below lists the mutants that the new checks kill, with the bench
run and seed that fails first.

========================================================  ==================  ========================================================
Mutant                                                    Killed by           Check
========================================================  ==================  ========================================================
``ring_lane.sv:101``, ``slot_valid`` without reset        ``enable``, seed 6  a full slot driven in the ring reset's two-edge release
``eject_arbiter.sv:225``, ``head_waiting[0]`` at 1        ``enable``, seed 6  a tag only while the stop's own packet may wait, and only
                                                                              more than TAG_WAIT cycles after its last fill
``ring_lane.sv:83``, reservation match without source     ``buffer``, seed 8  holder order: a flit with the holder's sequence number
``eject_arbiter.sv:168``, ``claim_east`` at 0             ``buffer``, seed 8  two claims in one cycle, east priority
``eject_arbiter.sv:111``, ``eject_take_reserved`` at 0    ``buffer``, seed 8  the pair after the two claims
``ring_lane.sv:77``, ``source_select[13]`` inverted       ``buffer``, seed 8  in-order admission from all 16 sources
``ring_lane.sv:83``, reservation match at 0               ``buffer``, seed 8  holder order with a westbound holder at stop 3
``slot_manager.sv:177``, ``inorder_limit[3]`` at 0        ``buffer``, seed 8  in-order packets fill each stop to a CREDIT_LIMIT of 40
``lowest_slot.sv:31``, index bit 5 at 0 past slot 35      ``buffer``, seed 8  data of the packets in the same fill, whose first halves
                                                                              take slots 32 and 34 after an idle cycle
========================================================  ==================  ========================================================

The configuration stage added to the stop after run R22 (specification
section 15) brought one more survivor in the stop's sample, ``ring_stop.sv``,
``tag_wait_q[2]`` stuck at 0, since every run programmed a tag wait of 64 or
16 cycles, with bit 2 clear. The ``starve`` run now programs 20 cycles, and
the reference model's check of each tag against the programmed wait kills
it: the stop's ``mutants`` check on commit ``3b68d52`` lists three survivors,
``stop_ingress.sv:135`` and ``eject_arbiter.sv:136`` of section 3 and
``stop_egress.sv:49`` of *Reset and clock plan after the first pass*, as
before the change.

The segment's ``mutants`` check on the same commit passed and listed six
survivors, three of them untraced. The same three survived on commit
``52a1769``. Two of them are now killed by a new scenario at the end of the
``buffer`` run, and the third is traced in section 3.

``slot_manager.sv:177`` holds bit 3 of the ring-clock copy of CREDIT_LIMIT
that admits in-order flits, in stop 0. Stuck at 0, it lowers the in-order
limit by 8 whenever the programmed limit has bit 3 set. The bench filled
buffers only at limits of 64, 20 and 19, which have bit 3 clear, and the
in-order admission check at 62 leaves the buffer nearly empty. The new
scenario fills each stop to a CREDIT_LIMIT of 40, one packet at a time,
with the agent not ready. Eleven packets of one source take 22 slots, the
most that an ADMIT_FLOOR of 17 admits as whole packets. The first packets of
nine fresh sources are then in order, and each must be ejected at its first
arrival until CREDIT_USED reads 40. With the mutant the in-order limit is 32,
so the sixth of these packets passes and the bench reports it:

.. code-block:: text

   ERROR cycle 10988: fill to CREDIT_LIMIT 40 at stop 0, in order above the floor: half 0 of packet 715 was passed at arrival 1, expected ejected

``lowest_slot.sv:31`` is in stop 0's search for the next free slot in a
cycle without a general eject (``u_lowest_kept``). The bit that the command
names is bit 2 of a three-bit vector in Yosys's netlist, which holds bit 5
of the slot index once the search has passed slot 35. Stuck at 0, it turns
a lowest free slot of 32 to 35 into 0 to 3. The slot map stays right, but
the flit is written over a held flit in the low slot and the reorder table
records that slot for it. A flit ejected directly after another uses the
other search (``u_lowest_taken``), and the earlier fills passed slot 32 only
in bursts of ejects. In the new scenario every first half follows an idle
cycle, and the sixth and seventh in-order packets take slots 32 and 34.
With the mutant they overwrite slots 0 and 2, and the stop delivers the
wrong packets once the agent is ready:

.. code-block:: text

   ERROR cycle 11071: stop 0 delivered an unknown or repeated packet 715 from 1

The scenario adds 1,988 cycles to the ``buffer`` run (10,867 to 12,855,
0.9 s). It runs after the run prints its figures, so
``bench_buffer_peak_slots`` (64) and ``bench_reservation_chances`` (1,323)
are unchanged, as are the other bench figures. The remaining four survivors,
``clock_divider.sv:40``, ``slot_manager.sv:211``, ``reorder_table.sv:126``
and the priority rotation's decision (``reorder_table.sv:222``, listed in
section 3 at its earlier line 212), are all in section 3.

3 Not visible at the ports
==========================

The mutants below change no value at a port or a register that software can
read, for the reasons given. No test was added for them.

- ``stop_egress.sv:72``, ``first_valid`` at 1 in the FIFO write. The reorder
  table drives release half 0 only in an ``aclk_phase`` 0 cycle and half 1 in
  the next, so ``release_valid`` implies ``first_valid`` in every cycle that
  ends on an aclk edge, and both resets clear both sides together.
- ``stop_ingress.sv:135``, ``agent_clock_running`` at 1. The extra parity
  event comes only from a stale flag at the first aclk edge after a ring
  reset, and reaches the counter while the configuration reset still holds
  the register file.
- ``eject_arbiter.sv:136``, ``eject_reserved`` reset to 1. Its only reader is
  the slot manager's cancel term, which is gated by ``eject_valid``, and that
  still resets to 0.
- ``slot_manager.sv:211``, ``credit_resv_ready`` set instead of cleared
  when the reservation ends (stop 2). The bit then stays 1 while
  ``credit_resv_valid`` is 0, and the next claim clears it as it sets
  ``credit_resv_valid``, so the bit differs from the design's only while
  no flit holds the reservation. The set-aside term reads
  ``credit_resv_valid``. The return of a set-aside slot needs ``cancel``,
  which is 1 only in the cycle that ends the reservation. The stop ejects
  into the reserved slot only for a flit whose match with
  ``credit_resv_valid`` was registered in the cycle before, which after the
  end would have to be a second copy of the holder flit. A flit is never on
  the ring twice, and its sequence number does not alias. The command's
  proof over the whole segment ends at its time limit without a verdict
  (its log is empty), so the mutant is listed as a survivor and not
  replaced as proved.
- ``clock_divider.sv:40``, ``power_enable`` without ``~ring_reset``. The one
  extra pclk pulse as the ring reset asserts clocks only registers held in
  reset, and the occupancy output is gated.
- ``reorder_table.sv:126``, the write of tag entry 50 inverted. An
  out-of-order write is admitted only while ``used + ADMIT_FLOOR <
  CREDIT_LIMIT``, that is while 46 slots or fewer are used, so the lowest free
  slot is always 46 or below and tag entries 47 to 63 are never written.
- ``reorder_table.sv:212``, the release decision inverted for the priority
  rotation. It changes only which of several ready sources is released first,
  which the interface leaves free.

The reasoning on the tag table also shows a weakness of the design: tag
entries 47 to 63 of each stop's reorder table can never hold a value at the
reset limits or any clamped setting, so their registers serve no function.
They are kept in this release, and the item stands in the review table.

4 Result
========

The table below gives the last check at each level. The stop's row is from
commit ``3b68d52``, and the segment's from the check with the new scenario.
The check on ``52a1769``, before the scenario, caught 26 of 30 and 18 of 20
in the segment. The segment's one uncovered branch is the ``else`` of
``stop_egress.sv:168``.

============  ===================  ======================  =========================
Level         Lines, branches      Mutants killed (all)    Mutants killed (control)
============  ===================  ======================  =========================
ring_stop     245/245, 92/92       29 of 30                18 of 20
updraft_ring  622/622, 276/277     28 of 30                18 of 20
============  ===================  ======================  =========================
