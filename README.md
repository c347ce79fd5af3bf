# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Segment R37, final layout: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r37_final.png)

**Both levels end SIGNOFF PASS, and the project's flat timing of both
levels together passes in every mode and corner.** The stop partition
`ring_stop` is signed off on the committed RTL, constraints and flow: R26
(commit `777bc80`) ends SIGNOFF PASS at every check, setup met by 1.2 ps
and hold by 2.6 ps, and a `make signoff` from a clean checkout rebuilt it
exactly (*Clean build 1*). The segment `updraft_ring` is signed off as R37
(commit `5f8844c`, the flow of `1478491` on main): SIGNOFF PASS, 29 checks,
setup met by 5.4 ps at SS and hold by 3.5 ps at FF in both modes, clock
slew 45.7 ps at TT, IR drop 1.95% (VDD) and 1.97% (VSS) against 2%. R37 is
R28's ECO database through the last ECO stage, which feeds each throttle
register from a pclk branch of its own tapped up the tree, aims hold 22 ps
higher at the stops' pins and puts delay buffers where slower flavours
cannot reach that aim; the stage timed the stops through the views that
the sign-off command reads (*updraft_ring R37*). Flat timing: setup +4.4
ps at SS, hold +0.7 ps at FF, every clock mean and skew and every crossing
pair within its target (worst pair -83.5 ps, aclk to rclk). Release 1.1
(tag `v1.1` on `a864e1e`, *Release 1.1: the release runs*) is R26 and R35,
the segment's previous layout, which misses flat hold at FF by 1.8 ps; R37
has not been through `signoff run --release`. The segment has not yet been
rebuilt to the end by one `make signoff` from a clean checkout (see
Status). Figures below name their run; the segment's come from commit
`5f8844c` (R37) unless they name R21 (`1a4d3f9`), R28 (`f1067b7`) or R35
(`2bf5742`), the stop's from `777bc80` (R26).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: R26 **SIGNOFF PASS** (27 checks passed; again on `efcdc3c` and in *Clean build 1*). `updraft_ring`: R37 **SIGNOFF PASS** (29 checks passed). Release 1.1 (`a864e1e`, R26 and R35): SIGNOFF PASS with `--release` at both levels | R26, R37, release 1.1 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop: +1.2 ps (R26); segment with the stops' views: +5.4 ps (R37); flat: +4.4 ps | R26, R37 |
| Hold, every corner and mode | 0 ps | stop: +2.6 ps (R26); segment with the stops' views: +3.5 ps (R37, FF); flat: +0.7 ps at FF, +8.9 ps at TT, +14.4 ps at SS; shift +3.5 ps at FF | R26, R37 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells | about 99,000 placed in the block | stop 31,801 (R26), segment's own 57,662 (R37), block 184,866 | `scripts/cell_table.tcl`, specification section 9 |
| Partition utilization, routed | 54% | 53.78% (R26, `scripts/check_layout.tcl`; 54.12% by the sign-off command) | `scripts/check_layout.tcl`, R26 |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 74,445 um2 (621.00 x 119.88 um) | R26, R37 |
| Top channels between partitions | 10 um at most | 8.64 um | `check_layout`, R37 |
| SLVT share | 32% of cells at most | 7.3% of 30,608 (stop), 14.6% of 48,995 (segment) | R26, R37 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R26, R37 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 619.7 ps, aclk 684.9 ps, pclk 694.5 ps, all met | R37 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | R37: rclk 85.9 ps, aclk 38.7 ps, pclk 56.7 ps; pairs -83.5 to 86.5 ps, pclk to rclk -72.0 to -30.1 ps (R28 -158.7 ps); stop alone: rclk 35.8 ps, aclk 26.3 ps, pairs -22.4 to 29.0 ps; shift mode's scan clock spreads over 122.2 ps at SS (not judged, see Status) | R37 flat timing, R26 stop |
| Static IR drop | 1% stop, 2% segment | stop 0.45% VDD, 0.36% VSS; segment 1.95% VDD, 1.97% VSS | R26, R37 |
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
of the functional mode (R37, *updraft_ring R37*); and the stop's rebuild
from a clean checkout (*Clean build 1*).

Open, each with its figure in `signoff/pending`:

- The scan clock in shift mode: on R37 its registers spread over 122.2 ps
  at SS, since the divided clocks' offset chains held in shift mode too.
  The last ECO stage now gives each chain a clock mux on `scan_mode` that
  bypasses it in shift mode; trial R41 (commit `ea304fb`) passes flat
  timing in every mode and corner with the scan clock within 85.9 ps at SS
  (69.8 TT, 59.0 FF) and every functional target met, but by 0.8 ps of
  setup at SS and 0.1 ps of hold at FF (*updraft_ring R39 to R43*). The
  stage's aims were raised for that (`665afd3`); no signed-off layout has
  the bypass yet. The flat timing script now judges skew in both modes.
- The segment is timed through the stop's Liberty views by its flow and by
  the sign-off command, and those views read hold at the stops' pins 8 to
  21 ps better than flat timing: the views hold late-derated arcs, which
  the segment derates again, and the port budgets' reference register
  differs between the two analyses (traced in *updraft_ring R39 to R43*,
  section 6). The flat timing script judges those paths.
- The segment's flow does not yet converge on its own: the ECO stage routes
  every signal net after each hold pass, which moves hold by up to 25 ps,
  and the last ECO stage repairs what that leaves (*updraft_ring R27*, *R28*,
  *R33 to R35* and *R37*). The throttle registers' new clock branches vary
  with the route (694.4 to 711.4 ps at SS on R35, 693.0 to 714.1 ps on R37;
  R36 put one at 752.0 ps), and R37's flat hold at FF is met by 0.7 ps.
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
  checked views are R28's; R35's and R37's have not been written. The kit's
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
  netlist and figures, 1 hour 42 minutes to GDS); its segment reached its
  ECO stage, and the run was then started again on `a64eb5b` in the same
  build folder, so that the segment's later stages use the current flow. R37 itself rests on R23's
  stop views and on R24's route stage, each stage up to date by the content
  of its inputs, with its last ECO stage on R26's views.
- Release: R37 has not been through `signoff run --release`; release 1.1 is
  R26 and R35, release 1.0 R26 and R28.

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

`make test` passed on a clean clone of commit `839fdf5` with an empty home
folder in 18 minutes, on 15 cores shared with a layout run (and on
`09e6320` in 16 minutes); later commits change documents only. `make
layout-check` runs the utilization, channel and SLVT checks on both final
layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
