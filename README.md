# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Segment R26, final layout: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r26_final.png)

**Partly signed off.** The stop partition `ring_stop` is signed off on the
committed RTL, constraints and flow: R26 (commit `777bc80`) ends SIGNOFF PASS
at every check, with setup met by 1.2 ps and hold by 2.6 ps. The segment
`updraft_ring` is not. Its layout R26 (built on R23's views, timed with
R26's stop) ends SIGNOFF FAIL on setup (-85.4 ps at SS), hold (-6.9 ps at
FF) and slew (63 pins at SS), all three from the hold cells of its ECO
stage, and on the clock slew at TT of the throttle registers (154.1 ps
against 60 ps); its IR drop (1.95% VDD, 1.97% VSS), DRC, LVS, routing and
the checks on RTL and netlist pass. R27, the same post-route database
through a revised ECO stage, misses setup by 44.3 ps on the credit loop,
hold by 3.9 ps and the slew limit on 80 hold-cell pins. Release 1.0 has not
been made. Figures below name their run; the segment's come from commits
`b20cca0` (R26) and `4878fad` (R27) unless they name R21 (`1a4d3f9`), the
stop's from `777bc80` (R26).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: R26 **SIGNOFF PASS** (27 checks passed). `updraft_ring`: R26 **SIGNOFF FAIL** (26 checks passed): setup -85.4 ps (SS), hold -6.9 ps (FF), slew on 63 pins at SS (worst 404.3 ps against 320 ps), all from the ECO stage's hold cells, and clock slew at TT on the 4 throttle registers (154.1 ps against 60 ps); IR, DRC, LVS, routing, power, bench, coverage, mutants, equivalence and gate simulation pass | R26 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop: +1.2 ps (R26); segment with the stops' views: -85.4 ps (R26; R21 +4.3 ps); flat: -85.4 ps, the segment's own path, and no miss inside the stops | R26 |
| Hold, every corner and mode | 0 ps | stop: +2.6 ps (R26); segment with the stops' views: -6.9 ps (R26, FF); flat: -8.4 ps (FF) | R26 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells | about 99,000 placed in the block | stop 32,128 (R18), segment's own 56,948 (R21), block about 185,000 | `scripts/cell_table.tcl`, specification section 9 |
| Partition utilization, routed | 54% | 53.78% (R26, `scripts/check_layout.tcl`; 54.12% by the sign-off command) | `scripts/check_layout.tcl`, R26 |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 74,446 um2 (621.00 x 119.88 um) | R26 |
| Top channels between partitions | 10 um at most | 8.64 um | `check_layout`, R26 |
| SLVT share | 32% of cells at most | 7.3% of 30,608 (stop), 14.2% of 48,842 (segment) | R26 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R26 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 619.8 ps, aclk 684.8 ps, pclk 698.0 ps, all met (R26: aclk 0.1 ps under) | R27 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | R26: rclk 87.1 ps, aclk 45.6 ps, pclk 93.4 ps, pairs -86.4 to 95.2 ps (SS); R27: pairs from throttle[0] to -123.9 ps (over); stop alone: rclk 35.8 ps, aclk 26.3 ps, pairs -22.4 to 29.0 ps | R26, R27 flat timing, R26 stop |
| Static IR drop | 1% stop, 2% segment | stop 0.45% VDD, 0.36% VSS; segment 1.95% VDD, 1.97% VSS | R26 |
| Coverage | 90% lines and branches | stop 100% and 100%; segment 100% of lines and 276 of 277 branches (99.6%) | function run, mutant check on `52a1769` and after |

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

- The segment's sign-off (R26): setup -85.4 ps at SS on 128 endpoints and
  slew over the limit on 63 pins at SS, both from hold cells of the ECO
  stage's hold passes, which load only the fast corner and took HB3xp67
  (90 ps at SS) since `aecd6d9`; hold -6.9 ps at FF at one scan input after
  the last route of every net (*updraft_ring R26*, section 2). R27, with
  those passes back on HB1xp67 and slews held to 160 ps at FF (`c31cee9`),
  misses setup by 44.3 ps on the credit loop, hold by 3.9 ps at FF and the
  slew limit at SS on 80 pins, again hold cells: each route of every net in
  the ECO stage still moves hold by up to 25 ps, and the hold passes see
  neither setup nor slew at SS (*updraft_ring R27*).
- Clock slew at TT on the throttle registers (R26 154.1 ps, R27 247.9 ps,
  against 60 ps): their pclk leaves run up to 150 um from the sideband's
  leaf buffers to the registers under the stops' pins; `45bd11b` puts a
  clock buffer beside each, not yet built.
- Flat timing with R26's stop: no miss inside the stops on R26 or R27 (R21
  with R18: -57.7 ps). R27 misses setup by 44.3 ps (its credit loop) and
  hold by 15.8 ps at FF and 8.3 ps at TT on segment paths; its clock means
  all lie in their windows (rclk 619.8, aclk 684.8, pclk 698.0 ps), but the
  pairs from the throttle register under stop 0 reach -123.9 ps, its pclk
  leaf lengthened by the last route (R26: -86.4 ps, every pair within
  100 ps, the aclk mean 0.1 ps under its window).
- The post-route stage's full route left 123 nets looped around stop 2 on
  R24 and R26, from loops already in its global route's guides, which a
  global route in a session of its own does not make (not traced); the ECO
  stage now routes such nets again on guides from such a session, which
  left 11 of 122 (*updraft_ring R26*, section 3).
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

`make test` passed on a clean clone of commit `0f16ddc` with an empty home
folder in 14 minutes, on 15 cores shared with a sign-off run. `make
layout-check` runs the utilization, channel and SLVT checks on both final
layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
