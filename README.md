# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Routed segment (R16): partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r16_final.png)

The stop partition is signed off (R18, SIGNOFF PASS). The segment is not
signed off: its last sign-off run (R16) is SIGNOFF OPEN, and it has not yet
been rebuilt on the signed-off stop. Release 1.0 has not been made.

## Targets and results

The targets of the statement of work are listed below with the latest
measured figure and the run that gave it. Stop figures are from R18 (the
stop rebuilt by `make` from synthesis on commit `bdfbe4b`, with the RTL of
commit `04c05c5`; *ring_stop R18: the stop at 54% again*). Segment figures
are from R16 (*Both levels rebuilt from the committed flow*), the last
segment built to sign-off, on the RTL of commit `cb63db5` and the stop of
R15; the segment has not yet been rebuilt on R18. The SRAM timing rests on a
typical-only model, so every figure through an SRAM is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `ring_stop`: **SIGNOFF PASS** (R18: 27 checks pass, setup +7.6 ps, hold +3.2 ps). `updraft_ring`: **SIGNOFF OPEN** (R16: 27 checks pass; slack and electrical open, each with its pending row) | R18, R16 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop +7.6 ps; segment -99.2 ps (182 endpoints, stop 3's credit loop at the top level) | R18, R16 |
| Hold, every corner and mode | 0 ps | stop +3.2 ps; segment -20.5 ps (FF); flat timing -105.9 ps (SS) on R15's rclk-to-aclk registers, which R18 now closes with the segment's aclk offset | R18, R16 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles | bench `workload` |
| Cells of the stop | about 21,000 | 20,742 synthesized at a queue depth of 6 (R01); 30,935 placed with scan, tree, hold and repair cells (R18) | R01, R18 |
| Partition utilization, routed | 54% | 54.00% (`scripts/check_layout.tcl`) | R18 |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 73,595 um2 (R16, 616.68 x 119.34 um), planned 74,446 um2 (621.00 x 119.88 um) | R18, R16 |
| Top channels between partitions | 10 um at most | 8.57 to 8.71 um | `check_layout`, R16 |
| SLVT share | 32% of cells at most | 6.9% of 30,935 (stop), 13.8% of 57,546 (segment) | R18, R16 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R18, R16 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | routed R16: rclk 620.1 ps, aclk 672.0 ps and pclk 666.6 ps (6 and 11 ps under); the designed tree at the placement estimate on R16's placement: 618.2, 681.2 and 686.1 ps, not yet routed | R16 flat timing, *the segment's clock tree by design* |
| Skew in a domain, crossing pairs | 100 ps at most | stop alone: rclk 37.6 ps, aclk 33.1 ps, pairs 28.6 ps (R18); routed segment: rclk 178.3 ps, pairs -100.4 and 114.0 ps (R16); designed tree at the estimate: rclk 46.6 ps, aclk 37.1 ps, pairs within 94.8 ps | R18, R16 |
| Static IR drop | 1% stop, 2% segment | stop 0.44% VDD, 0.34% VSS; segment 1.82% VDD, 1.87% VSS | R18, R16 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | function run |

## Status

Closed: the specification, interface and review table, with the review of
the revised reset and clock plan (DR-19 to DR-31); the protocol models; the
RTL of both levels, frozen at commit `cb63db5` with the later changes that
reviews and reports called for (specification section 15), among them the
agent and power resets taken on their own clock's edges, the ring reset
released after the divider's, the timed release of `rst_ring_n` and the
egress half-0 stage under a phase rule; the self-checking testbench, whose
new checks failed on the RTL before those changes (*Reset and clock plan
after the first pass*), with coverage and mutants at both levels; constraints
by mode, with shift-mode inputs at 1 to 4 ns and every crossing group of
both levels in specification section 16; the stop from synthesis to GDS,
views and sign-off at 54% (R18); the project's own checks (`scripts/check_layout.tcl`,
`scripts/flat_timing.tcl`, `scripts/clock_report.tcl`,
`scripts/crossing_report.tcl`, `scripts/check_abstract.tcl`, scan and reset
simulations) in `make signoff` and `make handoff`.

Open, each with its figure in `signoff/pending`:

- The segment is being rebuilt on the R18 stop (R19, *updraft_ring R19: the
  segment routed on the R18 stop*): routed with no router violation, its
  flat timing before repair puts the three clock means in their windows and
  each domain's skew under 100 ps, but stop 3's crossing pairs reach 163 ps
  and, before any repair after routing, setup misses by 136 ps at SS and
  hold by 11 ps at SS and 34 ps at FF. Two stages of the aclk trunk routed
  32 and 37 ps slower than their rclk twins, which makes stop 3's aclk pin
  late; routing both trunks alike is the next change. Its last sign-off (R16)
  missed setup by 99.2 ps and hold by 20.5 ps, with slew over the limit on
  49 pins. A trial build on the R17 stop met setup after its tree stage
  (+7.8 ps at SS) but its global route overflowed after the route stage's
  hold pass, and its slot managers still sat 110 to 220 um from their
  stop's credit pins. A region per slot manager over the wide channel under
  its stop kept the registers there in a trial placement but lost 97 ps of
  setup at the placement estimate, so it is not in the flow yet.
- The segment's ECO stage still routes every signal net again, which moved
  hold by about 13 ps a route on R16. Three trials of a route of only the
  changed nets stopped on `DRT-1231` or on the channels' density
  (*updraft_ring: trials of an ECO stage on changed nets*).
- The clock targets of the segment: the designed tree meets them at the
  placement estimate, with margins of 3 to 7 ps at SS, and has not been
  routed.
- Flat timing of the segment with the R18 stop, the crossing report and the
  skew report on the final layouts of both levels, and release 1.0.
- The hand-off: the segment's Liberty views have no arc on the ports that
  aclk and pclk time, since those clocks are made inside the block, and the
  abstract check fails on that (R16). The kit's extraction rules hold one
  corner, so each level has one SPEF for every corner.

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

`make test` took 12 minutes on a clean clone of commit `7b71296` with an
empty home folder, on 15 cores. `make layout-check` runs the utilization,
channel and SLVT checks on both final layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
