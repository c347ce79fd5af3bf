# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Placed segment: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_placed.png)

## Targets and results

The targets of the statement of work are listed below with the latest
measured figure. Placement figures are at the slow corner with ideal clocks,
scan flip-flops, clock gates, 5% OCV and the specification's uncertainties,
from run R04 at commit `cb63db5`, and routed figures of the stop from its
first sign-off run R05 (sources of commit `c7a52f5`, before its post-route
stage). Bench figures are from commit `cb63db5`. The
SRAM timing rests on a typical-only model, so every figure through an SRAM is
an estimate. No level is signed off yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | placed rclk WNS -21.4 ps (stop), -8.6 ps (segment) | R04 |
| Divided clocks | aclk 1777.6 ps, pclk 3555.2 ps | placed aclk WNS +221.1 ps (stop), +234.8 ps (segment), pclk +624.6 ps | R04 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells of the stop | about 21,000 | 20,744 synthesized at a queue depth of 6 | R01 |
| Cells of the top's own logic | about 15,000 (corrected to 30,000) | 29,877 synthesized, with the 24 macros | R01 |
| Partition utilization, routed | 54% | 47.8% placed; routed cell area 5,440 um2 in a 10,161 um2 core (53.5%) | R04, R05 |
| Top channels between partitions | 10 um at most | 8.6 um | R04 |
| SLVT share | 32% of cells at most | 4.8% of 23,984 (stop), 12.3% of 38,947 (segment), placed | R04 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop routed on M2 to M6 with no overflow and no router violation; segment not routed | R05 |
| Insertion delay, skew, crossing pairs | 595 / 714 ps, 100 ps | stop's own share at SS: 177 ps rclk and 169 ps aclk, skew 26 ps, crossing pairs 21 ps at most; the segment is not measured yet | R05 |
| Static IR drop | 1% stop, 2% segment | stop passes the sign-off command's IR check; segment not measured | R05 |
| Sign-off | SIGNOFF PASS at both levels | not signed off. Stop: 22 checks pass (DRC, LVS, routing, grid, IR, clocks, power, equivalence among them), 5 fail (setup -4.1 ps, hold -36.2 ps in shift, electrical, structure, gatesim start state). Segment: lock, design, bench, coverage, mutants and the early run pass | R05, `make test` |

## Status

Closed: the specification, interface and review table; the two protocol
models; the RTL of both levels at full size; the self-checking testbench
with twelve runs, coverage and mutants passing at both levels; constraints
by mode; the flow through placement at both levels with placed timing
within 5% of the period; the continuous-integration test.

Also closed: the stop's clock trees, routing, GDS and views, with a first
full sign-off run; the scan shift simulation of both levels (44 chains).

Open: the stop's remaining sign-off misses; the segment's timing repair
after its clock tree (-92 ps), routing, GDS, views and sign-off; flat
timing and the segment's insertion, skew and crossing-pair figures; RTL
freeze. Every miss, the bench's own gaps
included, is listed in `signoff/pending`.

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

`make test` took 12 minutes on a clean clone of commit `b3c3205` with an
empty home folder, on 15 cores.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
