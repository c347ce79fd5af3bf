# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Segment R21, final layout: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r21_final.png)

**Partly signed off.** The stop partition `ring_stop` is signed off on the
committed RTL, constraints and flow: R26 (commit `777bc80`) ends SIGNOFF PASS
at every check, with setup met by 1.2 ps and hold by 2.6 ps. The segment
`updraft_ring` is not: its last complete layout, R21 (built on the former
stop R18), meets setup and hold at every corner and mode at its own level but
ends SIGNOFF FAIL on slew (30 pins at SS, one clock pin at TT) and on the VSS
drop (2.01%), and its flat timing with R18 in each stop misses setup inside
the stops by 57.7 ps; the segment on the committed stop has been built only
to its route stage (R24). Release 1.0 has not been made. Figures below name
their run; the segment's come from commit `1a4d3f9` (R21), the stop's from
`777bc80` (R26).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: R26 **SIGNOFF PASS** (27 checks passed). `updraft_ring`: R21 **SIGNOFF FAIL**: setup +4.3 ps and hold +3.1 ps at every corner and mode; open are slew on 30 pins at SS (worst 393.2 ps against 320 ps), one clock pin's slew at TT (72.2 ps against 60 ps) and the VSS drop (2.01% against 2%); the record file holds R16's figures for the segment | R26, R21 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop: +1.2 ps (R26); segment with the stops' views: +4.3 ps (R21); flat: -57.7 ps inside the stops of R18 (aclk to rclk), the stop now closed to that offset | R26, R21 |
| Hold, every corner and mode | 0 ps | stop: +2.6 ps (R26); segment with the stops' views: +3.1 ps (R21); flat: -11.0 ps (FF) from the stops into the register files | R26, R21 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells | about 99,000 placed in the block | stop 32,128 (R18), segment's own 56,948 (R21), block about 185,000 | `scripts/cell_table.tcl`, specification section 9 |
| Partition utilization, routed | 54% | 53.78% (R26, `scripts/check_layout.tcl`; 54.12% by the sign-off command) | `scripts/check_layout.tcl`, R26 |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 74,446 um2 (621.00 x 119.88 um) | R18, R21 |
| Top channels between partitions | 10 um at most | 8.64 um | `check_layout`, R21 |
| SLVT share | 32% of cells at most | 7.3% of 30,608 (stop), 14.4% of 48,281 (segment) | R26, R21 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R18, R21 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 618.9 ps, aclk 683.1 ps met; pclk 673.5 ps, 4.5 ps under its window | R21 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | rclk 96.1 ps, aclk 50.1 ps, pairs -96.8 to 88.8 ps (SS); stop alone (R26, SS): rclk 35.8 ps, aclk 26.3 ps, pairs -22.4 to 29.0 ps | R21 flat timing, R26 |
| Static IR drop | 1% stop, 2% segment | stop 0.45% VDD, 0.36% VSS; segment 1.82% VDD, 2.01% VSS (over) | R26, R21 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | function run |

## Status

Closed: the specification, interface and review table (DR-01 to DR-32); the
protocol models; the RTL of both levels, frozen at commit `cb63db5` with
the later changes that reviews and reports called for (specification
section 15), the last of them the stop's configuration stage after R22; the
self-checking testbench, with coverage and mutants at both levels;
constraints by mode, with every crossing group of both levels in
specification section 16; the segment's clock trunks, which now route alike
under one rule, and the trim of each stop's aclk pin after the last route
(R20, R21); the project's own checks (`scripts/check_layout.tcl`,
`scripts/flat_timing.tcl`, `scripts/clock_report.tcl`,
`scripts/crossing_report.tcl`, `scripts/check_abstract.tcl`, scan and reset
simulations) in `make signoff` and `make handoff`.

Open, each with its figure in `signoff/pending`:

- The segment on the committed stop. R21's flat timing missed setup inside
  the stops (-57.7 ps) because R18 was closed without the segment's aclk
  offset on the setup side (*updraft_ring R20*, section 5); the stop now
  carries it and passes (R26). The segment on R23's views (R24, the same
  stop as R26 at its boundary) has no flat miss inside the stops at its
  route stage. Its post-route route left 123 nets looped around stop 2
  (setup -1377 ps on the ECO stage's first reading); the cause, the router
  writing its detours into the nets' guides, and the fix, a new route of
  such nets on the global route's own guides, are in commit `130b9be`.
  The pclk-to-rclk pairs from the throttle registers under the stops' pins
  reached -109.1 ps on R24's route; the ECO stage now delays the power
  sideband's registers and trims the pclk root chain (`0a012c0`). Neither
  is yet built to a final layout.
- Flat hold at FF (-11.0 ps) and TT (-3.0 ps) from the stops' eject flit
  registers into the register files, and at FF on the AXI4-Lite inputs
  (-6.5 ps), which the segment's own sign-off with the stops' views finds
  met (R21); the difference is not traced. The ECO stage's hold passes now
  keep 15 ps more hold at those capture pins (`0d77f61`), not yet built. The shift-mode misses first seen
  (-71.7 ps) were D checks of scan flip-flops, which scan_en holds on SI;
  `scripts/flat_timing.tcl` now sets those false in shift mode.
- Slew at SS on 30 pins of the segment (R21), 13 of them hold cells of the
  repair after routing, and one clock pin's slew at TT; the ECO stage's
  hold passes now take HB2xp67 and HB3xp67 (`aecd6d9`), not yet built to a
  final layout. The pclk mean (4.5 ps under its window on R21) is now set
  by the ECO stage's trim of the pclk root chain.
- The segment's VSS drop, 2.01% (R21), at a cluster of the clock tree's
  delay chain buffers under stop 2; the ECO stage now spreads such stacks
  of clock cells over the rows around them (`a3ba41c`), not yet built.
- The hand-off: the segment's Liberty views have no arc on the ports that
  aclk and pclk time, since those clocks are made inside the block, and the
  abstract check fails on that (R21: 4,789 ports without an arc, and 40
  scan_in figures over its 10 ps tolerance, not traced). The kit's extraction
  rules hold one corner, so each level has one SPEF for every corner.
- One surviving mutant of the segment (`slot_manager.sv:211`) rests on an
  argument that no port or readable register sees it, since the sign-off
  command's proof of it ended at its time limit (*Bench: surviving mutants*,
  sections 2 and 3); the other two of the three that were untraced are
  killed by the `buffer` run's fill to a limit of 40.
- `runs/signoff.csv` holds R26's stop figures and R16's segment figures;
  the segment's record check fails until a passing run records it.
- `make signoff` from a clean checkout and release 1.0.

The segment's supply feed assumes the chip's M8 straps cross its M7 straps
every 10.8 um (`scripts/power_sources.py`), an integration requirement of
the hand-off (*updraft-ring integration notes*).

## Use

The project needs the installed tools of its machine: `signoff` (the sign-off
command), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform. `rumur` (a Debian
package) is needed only for `make model`.

| Command        | Does                                                                        |
|----------------|-----------------------------------------------------------------------------|
| `make test`    | The continuous-integration test: lock, design and bench sign-off checks at both levels, the partition through global placement with its floorplan check, and the early sign-off run of both levels |
| `make model`   | The Murphi models of the ring protocol                                      |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make handoff` | GDS, LEF, Liberty views at SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff/`, with the segment's views checked against its flat timing |

`make test` passed on a clean clone of commit `6e7926d` with an empty home
folder in 16 minutes, on 15 cores shared with a layout run. `make
layout-check` runs the utilization, channel and SLVT checks on both final
layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
