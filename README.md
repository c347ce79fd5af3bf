# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Segment R28, final layout: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r28_final.png)

**Both levels end SIGNOFF PASS; the project's own flat timing and clock
targets do not all pass.** The stop partition `ring_stop` is signed off on
the committed RTL, constraints and flow: R26 (commit `777bc80`) ends
SIGNOFF PASS at every check, setup met by 1.2 ps and hold by 2.6 ps, and
its run again on `efcdc3c` in the segment's build folder gives the same
figures. The segment `updraft_ring` is signed off as R28 (commit
`f1067b7`): SIGNOFF PASS, 29 checks, setup met by 5.0 ps at SS and hold by
2.2 ps at FF in both modes, slew and clock slew within their limits, IR
drop 1.95% (VDD) and 1.97% (VSS) against 2%. R28 is R27's ECO database
through a last ECO stage of threshold-voltage swaps, a few sized cells and
clock buffers, and a route of the nets that those change (*updraft_ring
R28*). Not met: flat timing of both levels together (setup -7.0 ps at SS,
hold -13.7 ps at FF and -4.3 ps at TT) and the 100 ps bound on crossing
pairs (pclk to rclk -158.7 ps from a throttle register), both from the
project's own scripts, which the sign-off command does not judge. Release
1.0 is these two databases: `signoff run --release` passed at both levels
on commit `839389d`, tagged `v1.0` (*Release 1.0: the release runs*).
Neither level has been rebuilt from a clean checkout by one `make
signoff`: the segment's layout rests on R23's stop views and on R24's
route stage (*updraft_ring R28*, section 1). Figures below name their run;
the segment's come from commit `f1067b7` (R28) unless they name R21
(`1a4d3f9`), the stop's from `777bc80` (R26).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: R26 **SIGNOFF PASS** (27 checks passed; again on `efcdc3c`). `updraft_ring`: R28 **SIGNOFF PASS** (29 checks passed). Both with `--release` on `839389d` (release 1.0): SIGNOFF PASS | R26, R28, release 1.0 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop: +1.2 ps (R26); segment with the stops' views: +5.0 ps (R28); flat: -7.0 ps, from `throttle[0]` into stop 0 | R26, R28 |
| Hold, every corner and mode | 0 ps | stop: +2.6 ps (R26); segment with the stops' views: +2.2 ps (R28, FF); flat: -13.7 ps (FF), -4.3 ps (TT), at the register files' write data from the stops | R26, R28 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells | about 99,000 placed in the block | stop 31,801 (R26), segment's own 57,559 (R28), block 184,763 | `scripts/cell_table.tcl`, specification section 9 |
| Partition utilization, routed | 54% | 53.78% (R26, `scripts/check_layout.tcl`; 54.12% by the sign-off command) | `scripts/check_layout.tcl`, R26 |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 74,445 um2 (621.00 x 119.88 um) | R26, R28 |
| Top channels between partitions | 10 um at most | 8.64 um | `check_layout`, R28 |
| SLVT share | 32% of cells at most | 7.3% of 30,608 (stop), 14.5% of 48,892 (segment) | R26, R28 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R26, R28 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 619.4 ps, aclk 685.0 ps, pclk 712.5 ps, all met | R28 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | R28: rclk 79.2 ps, aclk 38.9 ps, pclk 85.5 ps; pairs -83.8 to 86.8 ps except pclk to rclk, down to -158.7 ps from `throttle[0]` (over; R26 -86.4 ps); stop alone: rclk 35.8 ps, aclk 26.3 ps, pairs -22.4 to 29.0 ps | R28 flat timing, R26 stop |
| Static IR drop | 1% stop, 2% segment | stop 0.45% VDD, 0.36% VSS; segment 1.95% VDD, 1.97% VSS | R26, R28 |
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

- Flat timing with R26's stop (R28): setup -7.0 ps at SS from
  `throttle[0]` into stop 0, and hold -13.7 ps at FF and -4.3 ps at TT,
  mostly the stops' eject flit registers into the register files' write
  data, which read 9 to 16 ps worse flat than with the stops' views that
  sign-off and the flow time the segment with. No miss lies inside the
  stops. A trial with 15 ps more hold margin at the register files (R29)
  took hold to -6.3 ps at FF and +3.5 ps at TT, setup unchanged
  (*updraft_ring R28*, section 4).
- Crossing pairs from pclk to rclk down to -158.7 ps (R28; R27 -123.9 ps,
  R26 -86.4 ps): the throttle registers sit under the stops' pins, up to
  150 um from the pclk leaf buffers, and the clock buffer beside each, which
  brought their clock slew at TT from 247.9 ps (R27) to at most 45.1 ps
  within the 60 ps limit, adds its delay after 79 ps of leaf wire. Every
  clock mean lies in its window and every other pair within 100 ps.
- The segment's flow does not yet converge on its own: the ECO stage routes
  every signal net after each hold pass, which moves hold by up to 25 ps,
  and the last ECO stage repairs what that leaves (*updraft_ring R27* and
  *R28*).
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
- `make signoff` from a clean checkout, at a pinned thread count, has not
  been run: R28's layout rests on R23's stop views and on R24's route
  stage, each stage up to date by the content of its inputs, and a clean
  rebuild of both levels takes longer than a working session.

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

`make test` passed on a clean clone of commit `09e6320` with an empty home
folder in 16 minutes, on 15 cores shared with a layout run (and on
`f1067b7` in 13 minutes). `make
layout-check` runs the utilization, channel and SLVT checks on both final
layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
