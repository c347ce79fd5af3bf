# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Segment R21, final layout: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r21_final.png)

**Not signed off.** Neither level is signed off on the committed design.
The stop's layout R18 passed sign-off (SIGNOFF PASS) under the stop's
constraints of that time, which did not carry the segment's clock offset on
the setup side; the committed stop (RTL, constraints and flow after R22),
built as R23 and R25, ends SIGNOFF FAIL on setup at 2 endpoints (-5.6 ps,
R25), every other check passing. The segment R21, built on R18,
meets setup and hold at every corner and mode at its own level but ends
SIGNOFF FAIL on slew (30 pins at SS, one clock pin at TT) and on the VSS
drop (2.01%), and its flat timing with the stops misses setup inside the
stops by 57.7 ps. Release 1.0 has not been made. Figures below name their
run; the segment's come from commit `1a4d3f9` (R21), the stop's from
`bdfbe4b` (R18) and `86a14fd` (R25).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: R18 **SIGNOFF PASS** under its former constraints; R25 (the committed RTL, constraints and flow) **SIGNOFF FAIL**: setup -5.6 ps on 2 endpoints (a ring input into the in-order decision), every other check of the run passing, hold +2.5 ps. `updraft_ring`: R21 **SIGNOFF FAIL**: setup +4.3 ps and hold +3.1 ps at every corner and mode; open are slew on 30 pins at SS (worst 393.2 ps against 320 ps), one clock pin's slew at TT (72.2 ps against 60 ps) and the VSS drop (2.01% against 2%); the record file holds R16's figures | R18, R21 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop: R18 +7.6 ps, R25 -5.6 ps; segment with the stops' views: +4.3 ps (R21); flat: -57.7 ps inside the stops of R18 (aclk to rclk) | R18, R21 |
| Hold, every corner and mode | 0 ps | stop: R18 +3.2 ps, R25 +2.5 ps; segment with the stops' views: +3.1 ps (R21); flat: -11.0 ps (FF) from the stops into the register files | R18, R21 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells | about 99,000 placed in the block | stop 32,128 (R18), segment's own 56,948 (R21), block about 185,000 | `scripts/cell_table.tcl`, specification section 9 |
| Partition utilization, routed | 54% | 54.00% (R18), 54.12% (R25) | `scripts/check_layout.tcl` |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 74,446 um2 (621.00 x 119.88 um) | R18, R21 |
| Top channels between partitions | 10 um at most | 8.64 um | `check_layout`, R21 |
| SLVT share | 32% of cells at most | 6.9% of 30,935 (stop), 14.4% of 48,281 (segment) | R18, R21 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R18, R21 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 618.9 ps, aclk 683.1 ps met; pclk 673.5 ps, 4.5 ps under its window | R21 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | rclk 96.1 ps, aclk 50.1 ps, pairs -96.8 to 88.8 ps (SS); stop alone (R18): rclk 37.6 ps, aclk 33.1 ps, pairs 28.6 ps | R21 flat timing, R18 |
| Static IR drop | 1% stop, 2% segment | stop 0.44% VDD, 0.34% VSS; segment 1.82% VDD, 2.01% VSS (over) | R18, R21 |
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

- Setup inside the stops in the segment's flat timing (-57.7 ps on R21):
  the segment's clock windows put every stop's aclk pin about 84 ps after
  its rclk pin, and paths from aclk to rclk registers lose that and the
  trunks' derates (*updraft_ring R20*, section 5). The stop's constraints
  now carry it (136 ps of setup uncertainty from aclk to rclk); R22 showed
  every register path closing so, and the configuration inputs missing,
  which the configuration stage and a 150 ps budget on `config_throttle`
  (its register placed under the stop's pin by the segment) answer. R25,
  built to them, misses setup by 5.6 ps on 2 endpoints (*ring_stop R25*).
  The segment on R23 (R24), through its route stage, has no setup miss
  inside the stops in flat timing: its worst flat path is its own credit
  loop (-64.2 ps before the repair after routing, which took the same path
  to +10.4 ps with the views); the pclk-to-rclk pairs reach -109.1 ps there,
  since the throttle registers under the stops' pins join the pclk tree
  late, and its post-route route left two nets of stop 2's credit loop with
  routes far longer than their placement (setup -1377 ps on the ECO stage's
  first reading, not traced) (*updraft_ring R24*).
- Flat hold at FF (-11.0 ps) and TT (-3.0 ps) from the stops' eject flit
  registers into the register files, and at FF on the AXI4-Lite inputs
  (-6.5 ps), which the segment's own sign-off with the stops' views finds
  met (R21); the difference is not traced. The shift-mode misses first seen
  (-71.7 ps) were D checks of scan flip-flops, which scan_en holds on SI;
  `scripts/flat_timing.tcl` now sets those false in shift mode.
- Slew at SS on 30 pins of the segment (R21), 13 of them hold cells of the
  repair after routing, and one clock pin's slew at TT; the ECO stage's
  hold passes now take HB2xp67 and HB3xp67 (`aecd6d9`), not yet built. The
  pclk mean (4.5 ps under its window) has its aim moved in the same commit.
- The segment's VSS drop, 2.01% (R21), at a cluster of the clock tree's
  delay chain buffers under stop 2.
- The hand-off: the segment's Liberty views have no arc on the ports that
  aclk and pclk time, since those clocks are made inside the block, and the
  abstract check fails on that (R21: 4,789 ports without an arc, and 40
  scan_in figures over its 10 ps tolerance, not traced). The kit's extraction
  rules hold one corner, so each level has one SPEF for every corner.
- Three surviving mutants of the segment, not yet traced and without a
  test (*Bench: surviving mutants*, section 2).
- `runs/signoff.csv` holds R18's stop figures and R16's segment figures,
  the last runs recorded with `--record` that the project keeps, so the
  sign-off's record check fails on the committed design at both levels.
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
