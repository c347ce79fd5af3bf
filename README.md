# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Segment R43, final layout: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r43_final.png)

**Both levels end SIGNOFF PASS, and the project's flat timing of both
levels together passes in every mode and corner, with every clock target
met in both modes.** The stop partition `ring_stop` is signed off on the
committed RTL, constraints and flow: R26 (commit `777bc80`) ends SIGNOFF
PASS at every check, setup met by 1.2 ps and hold by 2.6 ps, and a `make
signoff` from a clean checkout rebuilt it exactly (*Clean build 1*). The
segment `updraft_ring` is signed off as R43 (commit `64a3a13`):
SIGNOFF PASS, 29 checks, setup met by 8.1 ps at SS and hold by 3.5 ps at
FF in both modes, clock slew 45.6 ps at TT, IR drop 1.95% (VDD) and 1.97%
(VSS) against 2%. R43 is R37's ECO database through the last ECO stage, which
feeds each throttle register from a pclk branch of its own tapped up the
tree, gives each divided clock's offset chain a clock mux that bypasses it
in shift mode, and puts delay buffers at the stops' pins where slower
flavours cannot reach its hold aim there (*updraft_ring R37*,
*updraft_ring R39 to R43*). Flat timing: setup +0.9 ps at SS, hold +3.5 ps
at FF, every clock mean and skew and every crossing pair within its target
(worst pair 87.9 ps, rclk to aclk), and the scan clock's registers within
86.0 ps at SS in shift mode (R37: 122.2 ps). Release 1.1 (tag `v1.1` on
`a864e1e`) was R26 and R35; **release 1.2 (tag `v1.2` on `9480c38`,
*Release 1.2: the release runs*) is R26 and R43**, SIGNOFF PASS under
`signoff run --release` at both levels. **A `make signoff` from a clean
checkout rebuilds the stop exactly, but not a closed segment**: built on
the routed stop's own views from synthesis on, its ECO stage ended at
-495.5 ps of setup (see Status), so R43, built stage by stage on earlier
stop views, is the signed-off segment.
Figures below name their run; the segment's come from commit `64a3a13`
(R43) unless they name R21 (`1a4d3f9`), R28 (`f1067b7`) or R37
(`5f8844c`), the stop's from `777bc80` (R26).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: R26 **SIGNOFF PASS** (27 checks passed; again on `efcdc3c` and in *Clean build 1*). `updraft_ring`: R43 **SIGNOFF PASS** (29 checks passed; R37 before it). Release 1.2 (`9480c38`, R26 and R43): SIGNOFF PASS with `--release` at both levels (28 and 30 checks) | R26, R43, release 1.2 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop: +1.2 ps (R26); segment with the stops' views: +8.1 ps (R43); flat: +0.9 ps | R26, R43 |
| Hold, every corner and mode | 0 ps | stop: +2.6 ps (R26); segment with the stops' views: +3.5 ps (FF) (R43); flat: +3.5 ps at FF, +10.9 ps at TT, +21.5 ps at SS; shift +3.5 ps at FF | R26, R43 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells | about 99,000 placed in the block | stop 31,801 (R26), segment's own 57,940 (R43), block 185,144 | `scripts/cell_table.tcl`, specification section 9 |
| Partition utilization, routed | 54% | 53.78% (R26, `scripts/check_layout.tcl`; 54.12% by the sign-off command) | `scripts/check_layout.tcl`, R26 |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 74,445 um2 (621.00 x 119.88 um) | R26, R43 |
| Top channels between partitions | 10 um at most | 8.64 um | `check_layout`, R43 |
| SLVT share | 32% of cells at most | 7.3% of 30,608 (stop), 14.6% of 49,273 (segment) | R26, R43 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R26, R43 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 621.9 ps, aclk 688.5 ps, pclk 697.9 ps, all met | R43 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | R43: rclk 86.0 ps, aclk 39.4 ps, pclk 66.7 ps; pairs -84.9 to 87.9 ps, pclk to rclk -75.2 to -22.2 ps (R28 -158.7 ps); scan clock in shift mode 86.0 ps at SS, 69.9 at TT, 59.1 at FF (R37: 122.2 ps); stop alone: rclk 35.8 ps, aclk 26.3 ps, pairs -22.4 to 29.0 ps | R43 flat timing, R26 stop |
| Static IR drop | 1% stop, 2% segment | stop 0.45% VDD, 0.36% VSS; segment 1.95% VDD, 1.97% VSS | R26, R43 |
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
simulations) in `make signoff` and `make handoff`; the flat timing of both
levels in every mode and corner, the clock means, skews and crossing pairs
of both modes, the scan clock's spread in shift mode among them (R43,
*updraft_ring R39 to R43*); and the stop's rebuild from a clean checkout
(*Clean build 1*).

Open, each with its figure in `signoff/pending`:

- The segment is timed through the stop's Liberty views by its flow and by
  the sign-off command, and those views read hold at the stops' pins 8 to
  21 ps better than flat timing: the views hold late-derated arcs, which
  the segment derates again, and the port budgets' reference register
  differs between the two analyses (traced in *updraft_ring R39 to R43*,
  section 7). The flat timing script judges those paths.
- The segment's flow does not yet converge on its own: the ECO stage routes
  every signal net after each hold pass, which moves hold by up to 25 ps,
  and the last ECO stage repairs what that leaves (*updraft_ring R27*, *R28*,
  *R33 to R35*, *R37* and *R39 to R43*). The throttle registers' new clock
  branches vary with the route (693.0 to 714.1 ps at SS on R37, 688.0 to
  725.2 ps on R43), and R43's flat setup at SS is met by 0.9 ps, from
  `throttle[2]` into a clock gate of stop 2.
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
  latency flat but not the stop's inner latency inside its view. The
  checked views are R28's; R35's, R37's and R43's have not been written. The kit's
  extraction rules hold one corner, so each level has one SPEF for every
  corner.
- One surviving mutant of the segment (`slot_manager.sv:211`) rests on an
  argument that no port or readable register sees it, since the sign-off
  command's proof of it ended at its time limit (*Bench: surviving mutants*,
  sections 2 and 3); the other two of the three that were untraced are
  killed by the `buffer` run's fill to a limit of 40.
- `make signoff` from a clean checkout, at a pinned thread count (8):
  *Clean build 1* began at 00:32 UTC on 2026-12-27 on commit `bd528e6` in
  an empty build folder of its own. Its stop repeats R26 exactly (SIGNOFF
  PASS, 27 checks, the same DEF, netlist and figures, 1 hour 42 minutes to
  GDS, and again on `9b3276f`). Its segment has been started again in the
  same folder on each change of the segment's later stages, each stage up
  to date by the content of its inputs. Its ECO stage stopped at 08:54 on a
  pin without an access point (DRT-1231) in a route, which the route
  sessions now survive (`route_retry.sh`: the same pin failed again at
  12:37, and the second session routed). That ECO stage, on the routed
  stop's own views from synthesis on, ended at -495.5 ps of setup at SS
  after its clock trim (R37's, on R23's stop views: -44.3 ps), and the last
  ECO stage's first pass at -477.4 ps, worst on the credit loop of stop 3
  through two nets of 58.1 and 66.8 fF (*Clean build 1*, section 3).
  The segment built by `make signoff` from a clean checkout is therefore
  not closed. R43 rests on R23's stop views for its stages up to the ECO
  stage, and on R26's for the last ECO stage.
- Release: release 1.2 (`v1.2`, R26 and R43) passed `signoff run
  --release` at both levels, from R43's build folder without a rebuild;
  release 1.1 is R26 and R35, release 1.0 R26 and R28.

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

`make test` passed on a clean clone of commit `0d9b17c` with an empty home
folder in 17 minutes (and on `8dc7582` in 21 minutes, on 15 cores shared
with two layout runs); later commits change documents only. `make
layout-check` runs the utilization, channel and SLVT checks on both final
layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
