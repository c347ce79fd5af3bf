# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Routed segment (R14): partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_routed.png)

## Targets and results

The targets of the statement of work are listed below with the latest
measured figure. Stop figures are from its sign-off run R15 (the stop
rebuilt by `make` from an empty build folder on commit `4566a40`, with the
flow of R10), segment figures from its fourth routed run R14 (the
flow of commit `7c5d3b4`, with the ECO stage's second round as in the
commit that records R14), placement figures from R04 (commit `cb63db5`). The SRAM timing rests on a typical-only model, so
every figure through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: **SIGNOFF PASS** (27 checks, R15). `updraft_ring`: not signed off; R14 passes electrical, IR, DRC-free routing, LVS, the RTL check, equivalence, structure, crossings, gate-level simulation, grid, power, placement, macros, corners, parasitics and the function checks, and its slack check is open (-54.6 ps setup); the timing audit and DRC results are in the run record | R15, R14 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop setup +0.2 ps; segment -54.6 ps (49 endpoints, ring input ports into the end stops) | R15, R14 |
| Hold, every corner and mode | 0 ps | stop +3.6 ps (shift, FF); segment +4.9 ps (shift, FF); flat timing -77.9 ps (SS), -39.7 ps (FF) on the stop's rclk-to-aclk registers | R15, R14 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells of the stop | about 21,000 | 20,742 synthesized at a queue depth of 6 | R01, R15 |
| Partition utilization, routed | 54% | 54.28% (`scripts/check_layout.tcl`) | R15 |
| Top channels between partitions | 10 um at most | 8.57 to 8.71 um | `check_layout`, R14 |
| SLVT share | 32% of cells at most | 4.9% of 30,181 (stop), 14.2% of 57,392 (segment) | R15, R14 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R15, R14 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | aclk 684.4 ps and pclk 692.4 ps (met), rclk 642.0 ps (17 ps over its window) | R14 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | stop alone: 32.2 ps, pairs 28.0 ps; segment: rclk skew 216.3 ps (missed), every crossing pair within -98.5 to 89.3 ps (met) | R15, R14 |
| Static IR drop | 1% stop, 2% segment | stop 0.63% VDD, 0.46% VSS; segment within 2% on both supplies | R15, R14 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | function run |

## Status

Closed: the specification, interface and review table; the protocol models;
the RTL of both levels, frozen at commit `cb63db5` with four later changes
that sign-off reports called for (specification section 15); the
self-checking testbench (with the counter-write edge between cleared and
counted events), with coverage and mutants at both levels and
every surviving mutant either killed or shown invisible at the ports
(*Bench: surviving mutants*); constraints by mode; the stop from synthesis
to GDS, views and SIGNOFF PASS; the segment to a routed database with no
router violation and GDS (its timing views last written for R13c); sign-off runs of the segment (R11, R12,
R13 with its ECO layouts R13b and R13c, and R14, *updraft_ring: fourth
routed segment*); scan shift simulation of both levels; the project's own checks
(`scripts/check_layout.tcl`, `scripts/flat_timing.tcl`,
`scripts/clock_report.tcl`, scan and reset simulations) in `make signoff`.

Open: the segment's sign-off, with each miss and its figure in
`signoff/pending`. The segment's figures are still R14's: R16, the segment
rebuilt by `make` on the rebuilt stop (R15), routed with no violation after
its repair, but its ECO stage stops on 88 router violations (shorts on M2
between the new hold cells' nets and older nets beside stop 0's register
files) that stay when every net is routed again, so R16 has no final
database or sign-off run. The ring input ports into the end stops have no window
between setup and hold at SS: on R16's route the two slacks add up to
-10.8 ps before any delay cell is added, because the stop's own setup and
hold arcs on those pins span 375 ps and the 5% derates on the 420 ps and
635 ps of clock path ahead of the stop pin and of the port budgets'
reference take 175 ps more (*Both levels rebuilt from the committed flow*,
section 4; R14 had put its -54.6 ps down to trunk wire). The window can
only be widened inside the stop, by a ring input budget whose minimum lies
below 0; a trial at -70 ps added 2,778 hold cells to the stop's tree stage
and 1.5 points of utilization (section 5 there), so the next stop needs
more room. The stop must also be closed again with the segment's aclk
offset (R14's flat timing: -77.9 ps of hold at SS on its own rclk-to-aclk
registers); a trial with the offset as a hold uncertainty between rclk and
aclk is accepted by the sign-off command but lands at 56% utilization
against the partition's 54% (*ring_stop: the segment's aclk offset*). Both
trials are outside the project. The agent inputs' shift-mode hold cells no
longer fit the 2.7 um port strip along the north edge; the flow leaves
them out of its last shift-mode hold pass, and the pending row for slack
names them. The
rclk mean insertion (R14: 642.0 ps) and skew (216.3 ps) miss their
targets. The segment's supply feed assumes the chip's M8 straps cross its
M7 straps every 10.8 um (`scripts/power_sources.py`), an integration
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

`make test` took 14 minutes on a clean clone of commit `eeaeb1c` with an
empty home folder, on 15 cores shared with a layout run. `make layout-check` runs the utilization,
channel and SLVT checks on both final layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
