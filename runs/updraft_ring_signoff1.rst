=========================================
updraft_ring: first full sign-off run
=========================================

1 Run
=====

``signoff run signoff/updraft_ring.toml --record`` ran on the routed segment
of R11 (after the final stage had renamed the nets that shared a cell's
name), with the stop's R10 views, netlist and GDS. It is the first run of
the segment in which every check reported. The segment's own lists of
constant outputs, unread inputs and functional-mode scan crossings were
added before it, with their reasons from the interface.

2 Verdicts
==========

The verdict of each check is listed in the table below.

==============  ========  ===================================================================
Check           Verdict   Figure or first failure
==============  ========  ===================================================================
lock, size      pass
structure       pass      16 constant outputs and 20 unread inputs, each listed with a reason
crossings       pass      scan crossings of functional mode listed as static
bench           pass      16 runs, sink rate 1000 flits per 1000 cycles
coverage        pass      100% lines and branches
equiv           pass      final netlist against the synthesized one
design          pass
placement       pass
grid            pass
gatesim         pass      24 runs on both netlists
macros          pass
parasitics      pass
corners         pass
power           pass
mutants         pass      29 of 30 and 18 of 20 killed
lvs             pass
electrical      fail      592 pins over the 320 ps slew limit, worst 44.6 ns on a tie net;
                          scan_out[32] to scan_out[35] without a port buffer
slack           fail      setup -80.6 ps func SS at a reorder-table clock gate of stop 3;
                          hold -13.4 ps func FF at SRAM write data, -155.6 ps shift SS on
                          inputs that reach registers of the divided clocks
routing         fail      24 router spacing violations at ``u_stop1``'s west ring pins
ir              fail      VDD 10.0%, VSS 10.4% (limit 2%) from 24 bump points
rtl             fail      727 of 7,625 registers and 36 stop inputs not paired with the RTL
drc             fail      27,797 V6 spacing markers in the via arrays between M6 and M7
==============  ========  ===================================================================

The checks clocks, sdc, constrained, exceptions, levels, goals, faults and
record had not reported when this record was written.

3 Causes
========

One tie cell drove 1,293 pins across the segment, because synthesis maps
all constants to one cell of each kind, so its net had a slew of 44.6 ns.
The floorplan stage now gives each load its own tie cell
(``repair_tie_fanout``, 1,292 high and 255 low). The scan stage adds the
scan_out gates of the segment's own four chains after the port buffers, so
the clock-tree stage now puts a buffer at each output that a gate drives.

The shift-mode misses are inputs that count from the mean arrival of
scan_clk and reach registers of the divided clocks, 119 ps later by design.
The flow never timed shift mode, because OpenSTA passes no clock through a
clock gate whose SE is held at 1, and every register of the divided clocks
sits behind such a gate in that mode. The repair stages now have hold passes
in shift mode at both corners, with scan_mode left free in those sessions.
On the R11 tree that pass found 2,382 endpoints, against the sign-off
command's 2,315, and inserted 4,584 hold buffers for 0.5% more area.

The spacing violations are at ``u_stop1``'s west edge, where an M5 VSS
strap of the segment ran 0.22 um from the stop and an M6 strap ended at its
edge. The stops' grid now keeps the core straps a halo of 0.54 um away.

The IR figure came from 24 feed points on the M7 straps, a row of bumps
every 50 um. A block under the chip's mesh is fed wherever an M8 strap of
the chip crosses its M7 straps, so the feed points are now every crossing
of the segment's M7 straps with chip M8 straps at a 10.8 um pitch, written
by ``scripts/power_sources.py``, and each SRAM draws 2 mW. On the R11 grid
that gave:

.. code-block:: text

   fail drop/VDD: 2.9507 % (at most 2), 20.7 mV at g_stop[0].u_eject_buffer.g_bank[4].u_sram.u_macro
   fail drop/VSS: 2.7753 % (at most 2), 19.4 mV at g_stop[0].u_eject_buffer.g_bank[4].u_sram.u_macro

All of the 20 worst nodes are the register files' supply points. Fewer than
0.01% of the cells' nodes drop more than 1%. Each register file now gets M5
straps of its own every 0.96 um, one of them over its middle, joined to the
core's M6 straps.

The RTL check could not pair two groups of registers. Synthesis mapped the
reorder table's ``first_slot`` and ``second_slot`` arrays as a memory of two
48-bit words, whose register names do not follow the RTL, and it merged the
four equal copies of the lap limit and tag wait in the register file. The
arrays are packed now, and the two settings are held once for all stops
(specification, section 15).

The V6 markers are pdngen's via arrays between the M6 and M7 straps, whose
cuts stand 34 nm apart where the deck wants 45 nm. Both connections now have
a cut pitch of 0.34 by 0.08 um.

4 Flat timing
=============

The flat-timing figures in *updraft_ring: first routed segment* came from a
netlist written before the nets were renamed apart from the cells, which sta
linked wrongly. Run again on the renamed netlist, the slow corner in
functional mode gave:

.. code-block:: text

   func  slow    setup WNS   -264.1 ps  TNS  -129718.5 ps
   func  slow    hold  WNS   -129.4 ps  TNS  -424960.5 ps
   func slow aclk          14949    715.4    657.3    751.2     93.9  678 to 750
   func slow pclk             15    701.2    701.0    701.5      0.5  678 to 750
   func slow rclk          29809    625.2    581.1    734.0    152.9  565 to 625
   func slow rclk to aclk         9520     -27.7     138.0  u_stop0/u_egress.first_data[71] ...

The means of aclk and pclk lie in their windows, and rclk 0.2 ps above its
window. The stops' aclk pins are 95 to 117 ps after their rclk pins against
the 75 ps that the partition's crossing pairs allow, which gives the
crossing pairs of up to 138 ps and the hold misses on the stop's own
rclk-to-aclk registers. The clock-tree stage now aims each point early by
its own difference between routed arrival and placement estimate, measured
here with ``flow/scripts/clock_points.tcl`` and flat timing (from 0 to 46 ps,
largest at the stops' aclk pins).

The shift-mode session first stopped on an empty clock list, then found
34,428 registers with no clock arrival, behind clock gates whose SE is held
at 1. The script now reads a copy of the sequential libraries without the
gate's arc condition, and failed its check until then. Shift mode at SS then
gave hold -141.7 ps and scan_clk mean 657.1 ps over 44,773 registers.
