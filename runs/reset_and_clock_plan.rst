==========================================
Reset and clock plan after the first pass
==========================================

1 Cause
=======

A later reading of the plan left four reset and clock cases open (review
findings DR-19 to DR-22), and R16's flat timing showed the stop's own
rclk-to-aclk registers 105.9 ps short of hold at SS, because the segment
brings aclk to the stop later than rclk. The plan was revised first
(specification sections 4, 6, 7 and 16, interface sections 2 and 6.4), then
read by a reviewer given only the requirements and those sections, and the
RTL was changed after that review. The review's nine findings are DR-23 to
DR-31 of the review table.

2 Bench checks on the RTL before the change
===========================================

The bench checks for the four cases were written from the revised documents
and run first on the RTL of commit ``a837383``. Four of the twelve runs
failed there, with these errors among others (counts over the run):

::

    clock       20  ERROR cycle N: eastbound slot taken at Rn after the ring reset release
                    left the segment, but the ring logic is in reset through Rn
    power        3  ERROR cycle N: stop N injected in cycle 1645 though throttled from
                    cycle 1619 to cycle 1648
    reset_each  19  ERROR cycle N: westbound slot taken at Rn after the ring reset release
                    left the segment, but the ring logic is in reset through Rn
    reset_min    3  ERROR cycle N: an agent or AXI4-Lite output changed at an rclk edge
                    that is no aclk edge, with rst_agent_n low: the agent reset must act
                    only at an aclk edge

No packet was lost, duplicated or split on the old RTL: its ingress and
egress registers took the agent reset only at aclk edges, and its agent
reset, held to the fifth rclk edge after the release, cleared a stale
release credit before the rclk logic read it. The throttle check passed on
the old RTL, which already stopped the wait count and tagging under throttle.
A variant that tags while throttled fails it (``stop 1 tagged 31 slots while
throttled``), though the other stops' injection then fell only from about
1000 to about 850 flits in 1000 cycles, so the check rests on the tag count
more than on the injection bound.

3 Changes
=========

The changes are listed in the specification's freeze section. The agent and
power resets are taken as data by their synchronizers and hold for at least
three edges. The divider has its own reset, and the ring reset is that reset
delayed by six rclk stages. The egress half-0 stage loads only in ring
cycles with ``aclk_phase`` 0, and the FIFO write follows its held valid
alone. The reorder tables read a one-cycle rclk copy of the agent reset, and
the slot managers rclk copies of the credit limits. The release of
``rst_ring_n`` is a timed rclk input of the segment (0 to 444 ps). A false
path on its falling edge, meant to keep the assertion out of timing, was
dropped when the segment's early sign-off run found that it matched no
path: the timer follows no clear-to-output arc.

The assertion behind the half-0 stage's multicycle hold (``aclk_phase`` is 1
at every aclk edge) was seen to fail with the divider's phase flag inverted
in a scratch copy: ``%Error: stop_egress.sv:167: Assertion failed in
updraft_ring_tb.dut.u_stop0.u_egress``.

4 Results
=========

With the changes, the twelve bench runs pass at both levels, with the
agent and power resets at their new minimum of two cycles of their own
clock. Coverage and mutants pass at both levels. A new surviving mutant of
the stop, ``aclk_phase`` stuck at 0 in the half-0 stage's load, makes the
stage load in every ring cycle; that changes no port in zero-delay
simulation, only the stage's timing, so no bench run can see it. It is
listed, not killed.

=========================  ============================  ============================
Check                      RTL of ``a837383``            RTL of ``04c05c5``
=========================  ============================  ============================
Bench runs passed          8 of 12                       12 of 12
Coverage                   not run on this bench         passed at both levels
Mutants                    not run on this bench         passed at both levels
Reset X check              not run                       passed
=========================  ============================  ============================

The crossing report (``scripts/crossing_report.tcl``) grouped R15's and R16's
crossing paths; its figures decided the half-0 stage's change (hold -51 to
-71 ps with a 90 ps rclk-to-aclk hold uncertainty on R15), the copy of the
agent reset (setup -41.5 ps at SS on R16) and the copies of the credit
limits (setup -14.6 ps at SS on R16). It was seen to fail on three bad
inputs, among them an SDC that defines rclk alone (``crossing_report: FAIL
ring_stop slow, no divided clock is defined``).

5 Divider phase after reset
===========================

The bench run ``clock`` releases the ring reset nine times, at the test step
and 0.02 ns on either side of an rclk edge, checks ``clock_phase`` after
every release (0 through R1, then 1, 2, 3, 0 from R2), and checks that no
slot taken before R8 leaves the segment. Its output on the RTL of commit
``04c05c5``, in the CI run on a clean clone of commit ``0d9a57f``:

::

    ring reset of 4 cycles released at the test step: first aclk and pclk edge at R3
    ring reset of 5 cycles released 0.02 ns after an rclk edge: first aclk and pclk edge at R3
    ring reset of 6 cycles released 0.02 ns before an rclk edge: first aclk and pclk edge at R3
    ring reset of 7 cycles released at the test step: first aclk and pclk edge at R3
    ring reset of 8 cycles released 0.02 ns after an rclk edge: first aclk and pclk edge at R3
    ring reset of 9 cycles released 0.02 ns before an rclk edge: first aclk and pclk edge at R3
    ring reset of 10 cycles released at the test step: first aclk and pclk edge at R3
    ring reset of 11 cycles released 0.02 ns after an rclk edge: first aclk and pclk edge at R3
    ring reset of 12 cycles released 0.02 ns before an rclk edge: first aclk and pclk edge at R3
    BENCH PASS

In zero-delay simulation a release on either side of an edge is taken at
the edge after it, so these runs show the counting, not a race at the
release; the release's setup and hold are the segment's timing of the
``rst_ring_n`` port (0 to 444 ps).

