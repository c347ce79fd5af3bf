# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Segment R35, final layout: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r35_final.png)

**Both levels end SIGNOFF PASS; the project's flat timing of both levels
together still misses hold at FF by 1.8 ps.** The stop partition
`ring_stop` is signed off on the committed RTL, constraints and flow: R26
(commit `777bc80`) ends SIGNOFF PASS at every check, setup met by 1.2 ps
and hold by 2.6 ps, and its run again on `efcdc3c` in the segment's build
folder gives the same figures. The segment `updraft_ring` is signed off as
R35 (commit `2bf5742`): SIGNOFF PASS, 29 checks, setup met by 5.6 ps at SS
and hold by 3.5 ps at FF in both modes, slew and clock slew within their
limits, IR drop 1.95% (VDD) and 1.97% (VSS) against 2%. R35 is R28's ECO
database taken again through the last ECO stage, which now feeds each
throttle register from a pclk branch of its own, tapped up the tree, and
puts delay buffers at the register files' write pins that swaps cannot
mend (*updraft_ring R33 to R35*). Flat timing meets setup (+5.0 ps at SS),
every clock mean and skew and every crossing pair (worst -83.6 ps, aclk to
rclk), and misses hold at FF by 1.8 ps on 13 endpoints at the stops' pins,
which the stops' views read 8 to 22 ps better than flat timing does.
Release 1.0 (tag `v1.0` on `839389d`, *Release 1.0: the release runs*) is
R26 and R28, the segment before this change. Neither level has been
rebuilt from a clean checkout by one `make signoff` to the end: such a run
began on commit `bd528e6` in a build folder of its own and had rebuilt the
stop exactly as R26, signed off, when these figures were written (see
Status). Figures below name their run; the
segment's come from commit `2bf5742` (R35) unless they name R21 (`1a4d3f9`)
or R28 (`f1067b7`), the stop's from `777bc80` (R26).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: R26 **SIGNOFF PASS** (27 checks passed; again on `efcdc3c`). `updraft_ring`: R35 **SIGNOFF PASS** (29 checks passed). Release 1.0 (`839389d`, R26 and R28): SIGNOFF PASS with `--release` at both levels | R26, R35, release 1.0 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop: +1.2 ps (R26); segment with the stops' views: +5.6 ps (R35); flat: +5.0 ps | R26, R35 |
| Hold, every corner and mode | 0 ps | stop: +2.6 ps (R26); segment with the stops' views: +3.5 ps (R35, FF); flat: -1.8 ps at FF (13 endpoints at the stops' pins), +3.5 ps at TT, +6.9 ps at SS | R26, R35 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells | about 99,000 placed in the block | stop 31,801 (R26), segment's own 57,571 (R35), block 184,775 | `scripts/cell_table.tcl`, specification section 9 |
| Partition utilization, routed | 54% | 53.78% (R26, `scripts/check_layout.tcl`; 54.12% by the sign-off command) | `scripts/check_layout.tcl`, R26 |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 74,445 um2 (621.00 x 119.88 um) | R26, R35 |
| Top channels between partitions | 10 um at most | 8.64 um | `check_layout`, R35 |
| SLVT share | 32% of cells at most | 7.3% of 30,608 (stop), 14.6% of 48,904 (segment) | R26, R35 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R26, R35 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 619.7 ps, aclk 685.1 ps, pclk 690.3 ps, all met | R35 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | R35: rclk 85.8 ps, aclk 38.9 ps, pclk 53.4 ps; pairs -83.6 to 86.6 ps, pclk to rclk -68.6 to -31.0 ps (R28 -158.7 ps); stop alone: rclk 35.8 ps, aclk 26.3 ps, pairs -22.4 to 29.0 ps; shift mode's scan clock spreads over 122.5 ps at SS (not judged, see Status) | R35 flat timing, R26 stop |
| Static IR drop | 1% stop, 2% segment | stop 0.45% VDD, 0.36% VSS; segment 1.95% VDD, 1.97% VSS | R26, R35 |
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

- Flat timing with R26's stop (R35): hold -1.8 ps at FF on 13 endpoints at
  the stops' pins: ten inside stop 1's ingress from `agent1_in_data`, the
  register file block's `batch[1]` from stop 1's `event_packet_in`, and two
  ring flit inputs. The segment's own timing at FF, with the views of the
  same stop, reads these pins 8 to 22 ps better (+7.6 to +20.6 ps); the
  cause of that gap is not traced. Setup (+5.0 ps at SS) and every other
  corner and mode pass (*updraft_ring R33 to R35*, section 3). A trial that
  aims 22 ps higher at the stops' pins and builds on the sign-off's own stop
  views (R36) is recorded there too.
- The scan clock in shift mode: its registers spread over 122.5 ps at SS
  (R35), since the tree keeps the divided clocks' offset after rclk in shift
  mode too. The project's flat timing judges skew in the functional mode
  only; shift hold is met at every corner.
- The segment's flow does not yet converge on its own: the ECO stage routes
  every signal net after each hold pass, which moves hold by up to 25 ps,
  and the last ECO stage repairs what that leaves (*updraft_ring R27*, *R28*
  and *R33 to R35*). The throttle registers' new clock branches vary with the
  route (R35: 694.4 to 711.4 ps at SS; a rerun on other views put one at
  752.0 ps).
- The post-route stage's full route left 123 nets looped around stop 2 on
  R24 and R26, from loops already in its global route's guides, which a
  global route in a session of its own does not make (not traced); the ECO
  stage now routes such nets again on guides from such a session, which
  left 11 of 122 (*updraft_ring R26*, section 3).
- The hand-off: the segment's Liberty views have no arc on the ports that
  aclk and pclk time, since those clocks are made inside the block, and the
  abstract check fails on that (4,789 ports). Its other misses are traced:
  the ring flit figures came from timing R23's stop views against R26's stop
  netlist (with R23's netlist only 40 figures at each corner are over the
  tolerance), and those 40 are scan_in setup figures under the functional
  mode's asynchronous bound, which leaves out the whole capture clock
  latency flat but not the stop's inner latency inside its view. The views
  on main's build are R28's; R35's have not been written. The kit's
  extraction rules hold one corner, so each level has one SPEF for every
  corner.
- One surviving mutant of the segment (`slot_manager.sv:211`) rests on an
  argument that no port or readable register sees it, since the sign-off
  command's proof of it ended at its time limit (*Bench: surviving mutants*,
  sections 2 and 3); the other two of the three that were untraced are
  killed by the `buffer` run's fill to a limit of 40.
- `make signoff` from a clean checkout, at a pinned thread count (8): one
  run began at 00:32 UTC on 2026-12-27 on commit `bd528e6`, whose last ECO
  stage is R28's, in an empty build folder of its own (*Clean build 1*).
  Its stop repeats R26 exactly (SIGNOFF PASS, 27 checks, the same DEF,
  netlist and figures, 1 hour 42 minutes to GDS); its segment was still
  being built when these figures were written. R35 itself rests on R23's
  stop views and on R24's route stage, each stage up to date by the content
  of its inputs.
- Release: R35 has not been through `signoff run --release`; release 1.0 is
  R26 and R28.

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
