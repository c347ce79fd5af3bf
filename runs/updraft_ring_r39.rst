=========================================================================
updraft_ring R39 to R43: the scan clock's bypass of the divided clocks
=========================================================================

1 Cause
=======

In shift mode the scan clock enters at the root clock mux and passes the
functional trees to every register. Those trees put aclk and pclk after
rclk, as the functional insertion targets ask (595 ps on rclk, 714 ps on the
divided clocks, each within 5%), through a delay chain after each divider
gate. On R37 the scan clock's registers therefore spread over 122.2 ps at SS
(92.8 ps TT, 73.8 ps FF) against the target of 100 ps within each domain.
A per-register dump of R37's flat timing at SS (the flat timing script with
its arrivals written out, run by hand) gave, in shift mode::

    Group                                  Registers   Earliest   Latest
    SRAM clock pins                        20          589.6      630.7
    rclk registers in the stops            23,020      595.8      635.9
    rclk registers of the segment          6,855       598.6      675.5
    aclk registers in the stops            14,000      673.2      702.8
    aclk registers of the segment          951         676.7      711.8
    pclk registers                         17          650.8      707.4

Each stop alone spans 101.5 to 104.7 ps from its earliest rclk register to
its latest aclk register, because the segment brings its aclk pin about 84
ps after its rclk pin, as the stop was closed for. No change at the segment's
sinks alone can reach 100 ps while the functional offset holds in shift mode
too.

2 Fix
=====

The last ECO stage (``flow/scripts/shift_clock_updraft_ring.tcl``, sourced
by its slow pass ahead of the throttle branches) puts an AO22x2 clock mux on
``scan_mode`` in place of one buffer of each divided clock's offset chain.
In functional mode the mux passes the chain; in shift mode it takes the
clock from ahead of the divider gates, which ``scan_mode`` holds open in
that mode (their test enable), through a BUFx2 of its own on the input of
the root delay buffer that drives the gates. The select pins share the root
clock mux's ``scan_mode`` and its inverse. Each mode's case analysis holds
``scan_mode``; read on the trial layouts, the timer then carries only aclk
past the aclk mux in functional mode (the ungated input's arcs are disabled
by the constants) and only the scan clock from the bypass input in shift
mode. The flat timing script now fails on skew over 100 ps in every domain
of both modes; on R37's layout it gave::

    shift slow scan_clk      44863    643.1    589.6    711.8    122.2  none
    flat_timing: FAIL shift slow, scan_clk skew 122.2 ps over 100 ps

3 Trials
========

Each trial is R37's ECO database (the build folder of R37's repeat, copied)
through the last ECO stage of the commit named, the final database and the
GDS, at 8 threads, then flat timing in every mode and corner. Flat timing at
SS unless named (ps)::

    Trial  Commit   Bypass input            Setup   Hold FF  rclk mean  aclk mean  Scan clock spread
    R37    5f8844c  none                    +4.4    +0.7     619.7      684.9      122.2
    R39    9b3276f  gate output             +1.6    -5.5     619.7      697.2      101.1
    R40    2de1bc0  gates' clock net        -0.2    -0.3     626.1      690.9      85.1
    R41    ea304fb  own buffer, root chain  +0.8    +0.1     622.2      685.2      85.9

- R39: the mux's shift input at the gate's output, the mux (low threshold)
  in place of the aclk chain's third buffer and the pclk chain's fourth.
  The gate, an ICGx1, then drove a second branch and came 5.8 ps later; the
  mux took 3.5 ps more than the buffer it replaced and gave the aclk trunk
  a slower edge. aclk came 12.3 ps later in functional mode, and flat hold
  at FF missed by 5.5 ps from stop 1's ``event_packet_in`` into the register
  file block. The bypass removed only about 32 ps in shift mode.
- R40: the shift input from the gates' own clock net, ahead of both gates,
  super-low-threshold muxes. That net's driver, a BUFx2 of the root delay
  chain, came 4.3 ps later with the two new branches, every clock about
  6 ps later, and the rclk mean left its window (626.1 ps against 565 to 625
  ps). The scan clock met its target at every corner (85.1, 69.2 and 58.5
  ps).
- R41: the bypass clock from a BUFx2 of its own on that driver's input;
  aclk bypasses its gate and one chain buffer (about 68 ps at SS), pclk its
  gate (about 48 ps), and the aclk chain's last buffer takes the super-low
  threshold, which gives back the mux's delay over the buffer it replaced.

R41's flat timing (ps)::

    Mode   Corner  Setup    Hold    Scan clock spread  Verdict
    func   SS      +0.8     +13.5                      PASS
    func   TT      +143.2   +8.9                       PASS
    func   FF      +209.3   +0.1                       PASS
    shift  SS      +4944.4  +20.9   85.9 (592.1 to 678.0)  PASS
    shift  TT      +5177.1  +8.9    69.8               PASS
    shift  FF      +5297.7  +3.5    59.0               PASS

    Clock figures at SS, functional mode
    Domain  Mean    Min     Max     Skew   Window
    rclk    622.2   590.5   676.3   85.9   565 to 625
    aclk    685.2   671.8   710.6   38.7   678 to 750
    pclk    699.7   655.7   712.8   57.1   678 to 750

    Crossing pairs (earliest to latest)   SS              TT              FF
    aclk to rclk                          -81.3 / -14.6   -55.2 / -9.4    -43.0 / -6.3
    pclk to aclk                          -4.8 / 22.9     -7.8 / 14.5     -10.2 / 17.6
    pclk to rclk                          -83.2 / -34.2   -64.4 / -26.4   -53.6 / -12.0
    rclk to aclk                          -0.5 / 84.3     -6.6 / 60.2     -9.4 / 47.9
    rclk to pclk                          52.1 / 65.6     32.7 / 45.4     23.3 / 35.7

R41's stage, in its own timing through the stops' views: setup +5.7 ps at
SS, hold +3.5 ps at FF and +8.9 ps at TT; 102 delay buffers at the stops'
pins and 3 at the register files' write pins; 373 nets routed again with no
violation; throttle clocks at 700.9, 720.9, 720.7 and 730.5 ps at SS (R37:
693.0 to 714.1 ps).

.. image:: images/updraft_ring_r41_final.png

R41 meets every target but by 0.8 ps of setup at SS (``throttle[2]`` into a
clock gate of stop 2, +5.7 ps in the stage's own timing) and 0.1 ps of hold
at FF (``agent1_in_data[261]`` into stop 1's ingress, +0.7 ps on R37). The
stage's aims were then raised (commit ``665afd3``): setup to 8 ps, hold at a
stop's pins to 26 ps over the hold aim, about 4 ps more for the gap between
the stage's timing through the views and flat timing. That stage has not
been run on R37's database; the clean build runs it (*Clean build 1*).

4 Scan shift simulation through the bypass
==========================================

``scripts/scan_shift_sim.sh`` with both levels' final netlists (``make
scan-sim-final``, now part of ``make signoff``), whose clock trees carry the
bypass muxes in shift mode. The clock gate model now covers the ICGx1's
three threshold flavours, since the final netlists hold all three. On R40's
final netlist, with R26's stop::

    PASS ring_stop: 9255 scan flip-flops, 9255 on chains
    PASS updraft_ring: 7805 scan flip-flops, 7805 on chains
    updraft_ring: build 124 s, shift 22 s
    SCAN SHIFT SIMULATION PASS

The same netlist with the aclk mux's shift input tied low (``A1(1'b0)`` in a
copy) fails on the aclk chains::

    FAIL chain  0 length  1167 aclk: 5054 of 6848 bits wrong, 0 unknown, first at bit 1 (expected 1, seen 0)
    FAIL chain  1 length  1167 aclk: 1794 of 6848 bits wrong, 0 unknown, first at bit 1 (expected 0, seen 1)
    FAIL chain  2 length  1166 aclk: 1794 of 6848 bits wrong, 0 unknown, first at bit 2 (expected 1, seen 0)
    PASS chain  3 length  1151 rclk
    SCAN SHIFT SIMULATION FAIL

On R41's final netlists (``scan-sim-final``'s command, run by hand on R41's
build folder): both levels pass, every chain of the stop and the segment
(segment: build 122 s, shift 16 s).

5 Sign-off of R41, and R42
==========================

R41's sign-off ran on commit ``ea304fb`` in R41's build folder, from a
checkout beside the specification's lock (75 minutes)::

    FAIL  slack        39 of 42 items passed, 434 s
        fail hold/shift/SS: -0.006894 ns (at least 0), u_register_file.credit_limit[5]$_SDFFE_PP0P_/QN to g_stop[2].u_slot_manager.inorder_limit[5]$_DFF_P_/D; 2 of 24253 endpoints miss, by 0.01039 ns in all
        fail hold/shift/TT: -0.002446 ns (at least 0), ...
        fail hold/shift/FF: -0.005135 ns (at least 0), ...
    PASS  lvs          7 of 7 items passed, 918 s
    PASS  drc          3 of 3 items passed, 2793 s
    PASS  clocks       16 of 16 items passed, 4502 s
    SIGNOFF FAIL updraft_ring (not signed off): 28 passed; failed: slack

Every other check passed, the clock checks, equivalence and LVS with the
bypass muxes among them. The sign-off command times the scan flip-flops' D
pins in shift mode as well (the project's flat timing sets them false
there, since ``scan_en`` selects SI), and the aclk bypass of about 68 ps
had brought the register file's aclk launches that much closer to the slot
managers' rclk captures. The aclk mux now takes the place of its chain's
first buffer (commit ``6648b08``): about 49 ps in shift mode, which still
puts aclk in the late half of the rclk registers' spread.

R42 is R37's ECO database through the last ECO stage of ``6648b08`` (the
ECO stage held as built with ``make -o``): 58 delay buffers at the stops'
pins, 314 nets routed again with no violation, the stage's own timing
setup +8.1 ps at SS and hold +3.5 ps at FF. Flat timing (ps)::

    Mode   Corner  Setup    Hold    Scan clock spread  Verdict
    func   SS      +1.0     +12.6                      PASS
    func   TT      +141.5   +5.0                       PASS
    func   FF      +209.5   -3.3                       FAIL
    shift  SS      +4951.6  +21.5   86.0               PASS
    shift  TT      +5183.3  +10.9   70.0               PASS
    shift  FF      +5291.3  +3.5    59.2               PASS

    Means at SS: rclk 621.9, aclk 688.5, pclk 697.2 ps

The miss at FF is stop 1's ``event_packet_in`` into the register file
block's batch counter (-3.3 ps; 0.0 ps on ``agent1_in_data[261]`` into stop
1). The stage's fast pass had left 627 paths at the stops' pins under its
boundary aim, with no cell left to swap, since only paths under 16 ps got a
delay buffer before the route. That limit is now the boundary aim less
10 ps (commit ``64a3a13``), run as R43.

6 R43
=====

R43 is R37's ECO database through the last ECO stage of ``64a3a13``, as R42,
in a copy of R37's build folder, by::

    make -o <build>/flow/updraft_ring/eco.odb STOP_VIEWS=<R23's stop views> \
         ECO_LAST_VIEWS=<R26's stop views> FLOW_THREADS=8 updraft_ring-gds

The ``-o`` holds the ECO stage's database as R37 built it: the route
retry of ``6648b08`` changed the inputs of the post-route and ECO stages,
whose new runs would otherwise have replaced R37's. The stage put 368
delay buffers at the stops' pins and 3 at the register files' write pins,
routed 934 nets again with no violation (12 nets left longer than the
detour limit, as on R37), and its own timing read setup +8.1 ps at SS and
hold +3.5 ps at FF and +10.9 ps at TT; throttle clocks at 688.0, 725.2,
720.2 and 716.3 ps at SS. Flat timing (ps)::

    Mode   Corner  Setup    Hold    Scan clock spread       Verdict
    func   SS      +0.9     +21.5                           PASS
    func   TT      +143.0   +10.9                           PASS
    func   FF      +209.3   +3.5                            PASS
    shift  SS      +4952.1  +21.5   86.0 (592.0 to 678.0)   PASS
    shift  TT      +5183.6  +10.9   69.9                    PASS
    shift  FF      +5290.4  +3.5    59.1                    PASS

    Clock figures at SS, functional mode
    Domain  Mean    Min     Max     Skew   Window
    rclk    621.9   590.4   676.4   86.0   565 to 625
    aclk    688.5   675.1   714.5   39.4   678 to 750
    pclk    697.9   643.6   710.2   66.7   678 to 750

    Crossing pairs (earliest to latest)   SS              TT              FF
    aclk to rclk                          -84.9 / -18.9   -57.4 / -12.2   -44.2 / -8.0
    pclk to aclk                          4.1 / 38.1      5.3 / 24.8      0.9 / 16.4
    pclk to rclk                          -75.2 / -22.2   -53.8 / -19.0   -44.0 / -15.1
    rclk to aclk                          2.8 / 87.9      -4.7 / 62.2     -8.4 / 49.1
    rclk to pclk                          49.7 / 63.3     31.3 / 44.0     22.4 / 34.7

R43's sign-off ran on commit ``64a3a13`` in R43's build folder, from a
checkout beside the specification's lock, with ``--record`` (86 minutes,
15 cores shared with the clean build)::

    PASS  slack        42 of 42 items passed, 498 s
    PASS  lvs          7 of 7 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 2886 s
    PASS  clocks       16 of 16 items passed, 5147 s
    SIGNOFF PASS updraft_ring: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +8.1 ps at SS (a reorder table's ``search_seq`` into a
clock gate's enable), hold +3.5 ps at FF in both modes, shift-mode hold at
SS +10.3 ps on the path that R41 missed, clock slew 45.6 ps at TT, IR drop
1.954% (VDD) and 1.972% (VSS), power 252.6 mW, cell area 6,988.6 um2, wire
length 442,462 um (``runs/signoff.csv``).

The worst hold at FF is now inside the segment (+3.5 ps, a slot manager's
allocation register into its free map); the stops' pins follow at +3.7 ps
(``agent0_in_parity[62]`` into stop 0). The worst setup at SS is still
``throttle[2]`` into a clock gate of stop 2, +0.9 ps flat against +8.1 ps
in the stage's timing. The layout check passes (SLVT 7,205 of 49,273
cells, 14.6%; channels 8.64 um).

.. image:: images/updraft_ring_r43_final.png

7 The gap between the views and flat timing, traced
===================================================

The last ECO stage times the stops through their Liberty views, as the
sign-off command does, and flat timing has read hold at the stops' pins 8
to 21 ps worse since R35. Two paths of R37's layout at FF, each reported by
``report_checks`` in an OpenROAD session with the segment and the views of
R26's stop (as the stage loads them) and in the flat timing script's
report:

- ``u_stop1/event_packet_in`` into the register file block's batch counter:
  slack +17.1 ps through the view, +1.0 ps flat. The fast view's
  clock-to-output arc for that pin is 202.1 to 214.4 ps at loads of 1.44 to
  11.52 fF, and with the segment's early derate the pin's data leaves 200.2
  ps after the stop's rclk pin; flat, the same path (the stop's tree, the
  flip-flop, an inverter and an output buffer) leaves it about 185 ps after
  that pin, early-derated once. The views are written in a session that
  reads the stop's own constraints, whose 5% derates are active, so that
  each arc holds the late delay, and the segment derates it again.
- ``agent1_in_data[261]`` into stop 1's ingress: +20.8 ps through the view,
  +0.7 ps flat. The input's data reaches the stop's pin 12.6 ps earlier
  flat (388.8 against 401.4 ps), because the port budgets' reference
  register (``at_mean_arrival`` of the sign-off command's constraint
  helpers) is the register nearest the clock's mean arrival among those
  that the analysis sees: the segment's own through the views, every
  register of both levels flat. The rest, 7.5 ps, lies in the view's hold
  arc against the stop's tree, register and input buffers flat.

The stage's hold aim at the stops' pins (now 26 ps over its aim) covers both.
Views written without the derates would change every segment stage, all of
which are timed through the views, and have not been built
(``signoff/pending``, stop_view_timing).
