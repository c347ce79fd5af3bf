# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Routed segment (R11): partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_routed.png)

## Targets and results

The targets of the statement of work are listed below with the latest
measured figure. Stop figures are from its sign-off run R10 (commit
`935d836`), segment figures from its first routed run R11 (this commit),
placement figures from R04 (commit `cb63db5`). The SRAM timing rests on a
typical-only model, so every figure through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: **SIGNOFF PASS** (26 checks). `updraft_ring`: not signed off; after the net rename its second run passed equivalence, parasitics, gate-level simulation and power, and failed slack (setup -80.6 ps, hold -155.6 ps in shift), electrical (slew), structure, crossings and routing; DRC had not finished | R10, R11 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop setup +2.0 ps; segment -38.6 ps after routing (ring inputs of stops 0 and 3); flat timing -259.6 ps on scan-input max-delay paths | R10, R11 |
| Hold, every corner and mode | 0 ps | stop +2.0 ps (shift, FF); segment flat timing -86.4 ps (SS), -57.4 ps (FF) on the stop's rclk-to-aclk registers | R10, R11 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells of the stop | about 21,000 | 20,742 synthesized at a queue depth of 6 | R01, R10 |
| Partition utilization, routed | 54% | 54.28% (`scripts/check_layout.tcl`) | R10 |
| Top channels between partitions | 10 um at most | 8.57 to 8.71 um | `check_layout`, placed R11 |
| SLVT share | 32% of cells at most | 4.9% of 30,187 (stop), 12.2% of 39,170 (segment, placed) | R10, R11 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, no violation; segment to M7 with 24 spacing violations at `u_stop1`'s west ring pins | R10, R11 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 618.8 ps (met), aclk 672.4 ps and pclk 649.4 ps (missed) | R11 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | stop alone: 31.7 ps, pairs 27.6 ps; segment: rclk skew 162.8 ps, aclk-to-rclk pair -108.5 ps | R10, R11 |
| Static IR drop | 1% stop, 2% segment | stop 0.63% VDD, 0.46% VSS; segment not judged yet | R10 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | function run |

## Status

Closed: the specification, interface and review table; the protocol models;
the RTL of both levels, frozen at commit `cb63db5` (specification section 15);
the self-checking testbench, with coverage and mutants at both levels and
every surviving mutant either killed or shown invisible at the ports
(*Bench: surviving mutants*); constraints by mode; the stop from synthesis to
GDS, views and SIGNOFF PASS; scan shift simulation of both levels; the
segment to a routed database, GDS and views-ready netlist; the project's own
checks (`scripts/check_layout.tcl`, `scripts/flat_timing.tcl`,
`scripts/clock_report.tcl`, scan and reset simulations) in `make signoff`.

Open: the segment's sign-off. Flat timing shows that routing moved the
segment's clock balance (the stops' clocks 88 ps early against the segment's
registers) and that the partition must be closed with the segment's aclk
offset. The fixes are listed in *updraft_ring: first routed segment*. Every
miss stands with its figure in `signoff/pending`.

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

`make test` took 13.5 minutes on a clean clone of commit `935d836` with an
empty home folder, on 15 cores. `make layout-check` runs the utilization,
channel and SLVT checks on both final layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
