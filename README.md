# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Routed segment (R12): partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_routed.png)

## Targets and results

The targets of the statement of work are listed below with the latest
measured figure. Stop figures are from its sign-off run R10 (its layout;
signed off again on the current RTL at commit `f0eff33`), segment figures
from its second routed run R12 (commit `c8c9dbc`), placement figures from
R04 (commit `cb63db5`). The SRAM timing rests on a typical-only model, so
every figure through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: **SIGNOFF PASS** (26 checks). `updraft_ring`: not signed off; R12 passes DRC, LVS, routing, grid, structure, crossings, equivalence, gate-level simulation, power, levels, mutants, sdc, clocks and exceptions, and fails slack, electrical, IR, constrained (32 scan_out ports) and the RTL check | R10, R12 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop setup +2.0 ps; segment -68.2 ps on `scan_in` maximum-delay paths, -191.0 ps recovery on the reset inputs | R10, R12 |
| Hold, every corner and mode | 0 ps | stop +2.0 ps (shift, FF); segment -26.8 ps (func FF, SRAM write data), shift -3.7 ps (SS); flat timing -68.6 ps (SS) on the stop's rclk-to-aclk registers | R10, R12 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells of the stop | about 21,000 | 20,742 synthesized at a queue depth of 6 | R01, R10 |
| Partition utilization, routed | 54% | 54.28% (`scripts/check_layout.tcl`) | R10 |
| Top channels between partitions | 10 um at most | 8.57 to 8.71 um | `check_layout`, R12 |
| SLVT share | 32% of cells at most | 4.9% of 30,187 (stop), 13.0% of 55,775 (segment) | R10, R12 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R10, R12 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 635.3 ps and aclk 672.8 ps (missed), pclk 697.4 ps (met) | R12 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | stop alone: 31.7 ps, pairs 27.6 ps; segment: rclk skew 163.6 ps (missed), every crossing pair within -98.6 to 78.6 ps (met) | R10, R12 |
| Static IR drop | 1% stop, 2% segment | stop 0.63% VDD, 0.46% VSS; segment VDD within 2%, VSS 3.35% | R10, R12 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | function run |

## Status

Closed: the specification, interface and review table; the protocol models;
the RTL of both levels, frozen at commit `cb63db5` with two later changes
that the RTL check called for (specification section 15); the
self-checking testbench, with coverage and mutants at both levels and
every surviving mutant either killed or shown invisible at the ports
(*Bench: surviving mutants*); constraints by mode; the stop from synthesis
to GDS, views and SIGNOFF PASS; the segment to a routed database with no
router violation, GDS and views; the first full sign-off run of the segment
(R11, *updraft_ring: first full sign-off run*); scan shift simulation of
both levels; the project's own checks (`scripts/check_layout.tcl`,
`scripts/flat_timing.tcl`, `scripts/clock_report.tcl`, scan and reset
simulations) in `make signoff`.

Open: the segment's sign-off, with each miss and its figure in
`signoff/pending` and the causes in *updraft_ring: second routed segment*.
The flow fixes for the reset inputs and the scan-enable net are in the
scripts (commit after `c8c9dbc`) and have not been run. The stop must be
closed again with the segment's aclk offset. A trial rebuild with the
offset as a source latency closed its timing, but the sign-off command
refuses that form and a `config_*` budget under its locked 400 ps
(*ring_stop: the segment's aclk offset*). The segment's supply feed assumes the chip's M8 straps cross
its M7 straps every 10.8 um (`scripts/power_sources.py`), an integration
requirement of the hand-off.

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

`make test` took 15 minutes on a clean clone of commit `676b85f` with an
empty home folder, on 15 cores shared with a layout run. `make layout-check` runs the utilization,
channel and SLVT checks on both final layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
