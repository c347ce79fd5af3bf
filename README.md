# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Routed segment (R16): partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r16_final.png)

## Targets and results

The targets of the statement of work are listed below with the latest
measured figure. Stop figures are from its sign-off run R15 (the stop
rebuilt by `make` from an empty build folder on commit `4566a40`, with the
flow of R10), segment figures from R16 (the segment rebuilt on R15's views
from an empty build folder, with the flow changes of commits `4dcef20` and
`ff986c8` on the way and the ECO stage of commit `b66598d`; *Both levels
rebuilt from the committed flow*),
placement figures from R04 (commit `cb63db5`). The SRAM timing rests on a typical-only model, so
every figure through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: **SIGNOFF PASS** (27 checks, R15). `updraft_ring`: **SIGNOFF OPEN** (R16: 27 checks pass, among them IR, DRC, routing, LVS, clocks, the RTL check, equivalence, gate-level simulation and mutants; slack (-99.2 ps setup, -20.5 ps hold) and electrical (slew on 49 pins at SS) are open, each with its pending row) | R15, R16 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop setup +0.2 ps; segment -99.2 ps (182 endpoints; worst on stop 3's credit logic at the top level) | R15, R16 |
| Hold, every corner and mode | 0 ps | stop +3.6 ps (shift, FF); segment -20.5 ps (FF, both modes); flat timing -105.9 ps (SS), -73.4 ps (FF) on the stop's rclk-to-aclk registers | R15, R16 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells of the stop | about 21,000 | 20,742 synthesized at a queue depth of 6 | R01, R15 |
| Partition utilization, routed | 54% | 54.28% (`scripts/check_layout.tcl`) | R15 |
| Top channels between partitions | 10 um at most | 8.57 to 8.71 um | `check_layout`, R16 |
| SLVT share | 32% of cells at most | 4.9% of 30,181 (stop), 13.8% of 57,546 (segment) | R15, R16 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R15, R16 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | rclk 620.1 ps (met), aclk 672.0 ps and pclk 666.6 ps (6 and 11 ps under their window) | R16 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | stop alone: 32.2 ps, pairs 28.0 ps; segment: rclk skew 178.3 ps and the crossing pairs aclk to rclk (-100.4 ps) and rclk to aclk (114.0 ps) missed, aclk skew 69.5 ps met | R15, R16 flat timing |
| Static IR drop | 1% stop, 2% segment | stop 0.63% VDD, 0.46% VSS; segment 1.82% VDD, 1.87% VSS | R15, R16 |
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
router violation, GDS, LEF and Liberty views (R16); sign-off runs of the segment (R11, R12,
R13 with its ECO layouts R13b and R13c, R14, *updraft_ring: fourth
routed segment*, and R16, *Both levels rebuilt from the committed flow*); scan shift simulation of both levels; the project's own checks
(`scripts/check_layout.tcl`, `scripts/flat_timing.tcl`,
`scripts/clock_report.tcl`, scan and reset simulations) in `make signoff`.

Open: the segment's sign-off, with each miss and its figure in
`signoff/pending`. R16, the segment rebuilt on the rebuilt stop (R15), now
runs through its ECO stage to a final database, GDS, views and a full
sign-off run: setup -99.2 ps at SS on 182 endpoints, hold -20.5 ps at FF,
and slew over the limit on 49 pins at SS. The ECO stage routes every
signal net again from a new global route, since an incremental route of
the changed nets stopped at 88 router violations; each such route moves
hold by about 13 ps, so each ECO round leaves a miss of that size
(*Both levels rebuilt from the committed flow*, sections 6 and 7). The
ring input ports into the end stops have no window between setup and hold
at SS: on R16's route the two slacks add up to -10.8 ps before any delay
cell is added, because the stop's own setup and hold arcs on those pins
span 375 ps and the 5% derates on the 420 ps and 635 ps of clock path
ahead of the stop pin and of the port budgets' reference take 175 ps more
(section 4 there). The window can only be widened inside the stop, by a
ring input budget whose minimum lies below 0. The stop must also be
closed again with the segment's aclk offset (R16's flat timing: -105.9 ps
of hold at SS on its own rclk-to-aclk registers). A trial stop with both,
the ring-input minimum at -70 ps and the offset as a 90 ps hold
uncertainty from rclk to aclk, in an outline of 150.12 x 75.06 um, stood
at 53.7% of its core after the tree stage and met setup and hold after its
repair after routing, but its last route stopped at 5 violations among the west ring
input pins and their hold cells (section 8 there); it is outside the
project, and the next stop build must spread those cells. The divided
clocks' mean insertion (aclk 672.0 ps, pclk 666.6 ps) lies 6 and 11 ps
under its window, and rclk's skew (178.3 ps) and two crossing pairs
(-100.4 and 114.0 ps) miss (R16 flat timing). The segment's supply feed assumes the chip's M8 straps cross its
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

`make test` took 12 minutes on a clean clone of commit `298f028` with an
empty home folder, on 15 cores shared with a sign-off run. `make layout-check` runs the utilization,
channel and SLVT checks on both final layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
