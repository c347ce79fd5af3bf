# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Routed segment (R13c): partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_routed.png)

## Targets and results

The targets of the statement of work are listed below with the latest
measured figure. Stop figures are from its sign-off run R10 (its layout;
signed off again on the RTL of commit `6af47a3`), segment figures from
its third routed run R13 and the ECO layout built on it, R13c (the flow of
commit `0a18fe9`), placement figures from
R04 (commit `cb63db5`). The SRAM timing rests on a typical-only model, so
every figure through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: **SIGNOFF PASS** (27 checks, R10 layout, current RTL). `updraft_ring`: not signed off; R13c passes DRC, LVS, routing, the RTL check, equivalence, structure, crossings, gate-level simulation, grid, power, placement, macros, levels, sdc, exceptions, constrained, corners, parasitics and the function checks, and fails slack (-45.3 ps setup, -2.6 ps hold), electrical (4 pins), clocks (clock-pin slew at TT on 34 pins) and IR (VSS 3.09%) | R10, R13b, R13c |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop setup +2.0 ps; segment -45.3 ps (27 endpoints, reorder table to slot manager credits); recovery and the `scan_in` bounds met | R10, R13c |
| Hold, every corner and mode | 0 ps | stop +2.0 ps (shift, FF); segment -2.6 ps (FF, 2 SRAM write-data endpoints); flat timing -91.0 ps (SS), -60.2 ps (FF) on the stop's rclk-to-aclk registers | R10, R13c |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells of the stop | about 21,000 | 20,742 synthesized at a queue depth of 6 | R01, R10 |
| Partition utilization, routed | 54% | 54.28% (`scripts/check_layout.tcl`) | R10 |
| Top channels between partitions | 10 um at most | 8.57 to 8.71 um | `check_layout`, R13 |
| SLVT share | 32% of cells at most | 4.9% of 30,187 (stop), 13.7% of 58,341 (segment, R13 before the ECO) | R10, R13 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R10, R13c |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 621.1 ps and pclk 691.3 ps (met), aclk 674.5 ps (3.5 ps under its window) | R13c flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | stop alone: 31.7 ps, pairs 27.6 ps; segment: rclk skew 177.6 ps (missed), every crossing pair within -95.3 to 98.5 ps (met) | R10, R13c |
| Static IR drop | 1% stop, 2% segment | stop 0.63% VDD, 0.46% VSS; segment VDD within 2%, VSS 3.09% | R10, R13c |
| Coverage | 90% lines and branches | 100% and 100% at both levels | function run |

## Status

Closed: the specification, interface and review table; the protocol models;
the RTL of both levels, frozen at commit `cb63db5` with four later changes
that sign-off reports called for (specification section 15); the
self-checking testbench, with coverage and mutants at both levels and
every surviving mutant either killed or shown invisible at the ports
(*Bench: surviving mutants*); constraints by mode; the stop from synthesis
to GDS, views and SIGNOFF PASS; the segment to a routed database with no
router violation, GDS and views; sign-off runs of the segment (R11, R12,
R13 with its ECO layouts R13b and R13c, *updraft_ring: third routed
segment*); scan shift simulation of both levels; the project's own checks
(`scripts/check_layout.tcl`, `scripts/flat_timing.tcl`,
`scripts/clock_report.tcl`, scan and reset simulations) in `make signoff`.

Open: the segment's sign-off, with each miss and its figure in
`signoff/pending` and the causes in *updraft_ring: third routed segment*:
setup -45.3 ps and hold -2.6 ps, four pins over the slew limit, clock-pin
slew at TT on 34 register clock pins, and VSS
drop in the port strip's lowest rail, which the strip's M5 straps do not
reach. The ECO layout R13c was built by hand from the flow's scripts in a
folder of its own and copied into the flow's folder; `make` rebuilds it
with the same scripts. The stop must be closed again with the segment's
aclk offset (flat timing -91.0 ps of hold at SS on its own rclk-to-aclk
registers). A trial with the offset as a source latency closed its timing,
but the sign-off command refuses that form (*ring_stop: the segment's aclk
offset*); a trial with the offset as clock uncertainty between rclk and
aclk was started and stopped unfinished, and is not recorded. The
segment's supply feed assumes the chip's M8 straps cross its M7 straps
every 10.8 um (`scripts/power_sources.py`), an integration requirement of
the hand-off.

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

`make test` took 14 minutes on a clean clone of commit `a2aba02` with an
empty home folder, on 15 cores shared with a layout run. `make layout-check` runs the utilization,
channel and SLVT checks on both final layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
