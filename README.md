# updraft-ring

updraft-ring is a four-stop segment of a sixteen-stop bidirectional ring that
carries 64-byte packets between the agents of a server processor. It is built
in ASAP7 at a ring clock of 1.125 GHz (SS, 0.63 V, 100 C) and delivered as a
hard block, placed four times on the die. The segment holds four copies of
one hardened stop partition (`ring_stop`) and the shared logic and twenty
SRAMs of the top level (`updraft_ring`).

![Segment R48, final layout: partitions grey, SRAMs blue, flip-flops red, logic green, buffers orange](runs/images/updraft_ring_r48_final.png)

**The RTL changed after release 1.2.** Two faults were mended, each with a bench
test that failed before its mend (review rows DR-33 to DR-35): a stop at an
injection depth of 2 accepted one packet every two agent cycles when its
lane brought flits that it ejected (`bff0acf`), and a CREDIT_LIMIT written
below the slots in use deadlocked the stop (`0242cba`, with the margin of
`bc3ea18` that the pipeline model showed to be needed, and the timing of
`2287d43` and `1593ffe`). Release 1.2 (tag `v1.2` on `9480c38`: stop R26,
segment R43, SIGNOFF PASS under `signoff run --release` at both levels) is
of the RTL before those changes.

On the current RTL the stop partition `ring_stop` is **R44, SIGNOFF PASS**:
built by `make` from an empty build folder on a new machine (`bff0acf` for
its stages, which no later commit changes), signed off on `e197902` with
27 checks passed, setup met by 14.2 ps and hold by 1.0 ps (*ring_stop
R44*). Its clock report, which now counts the pairs captured at clock
gates, misses the stop's share of the crossing-pair target at those gates
(-142.9 ps at SS, see Status). The segment `updraft_ring` on the current
RTL is **R48, SIGNOFF PASS** (29 checks; setup +8.8 ps at SS and hold +2.1 ps at FF through the stops' views), built on R44's routed views (stages from
`6ab7fcf`, the flat-timing ECO stage of `cd84a04`; the passing sign-off
run on `5ec8332`, whose later changes from `cd84a04` are documents only). Its synthesis keeps one copy of the slot managers' limit
registers a stop, the gap between the stops and their register files is
8.10 um, and a last stage swaps six cells' threshold flavours where the
project's flat timing of both levels read setup and the rclk insertion
worse than the views did. Flat timing of R48 meets setup (+4.0 ps at SS),
hold (+2.1 ps at FF) and every insertion window in both modes; the pairs
captured at clock gates miss 100 ps (-207.6 ps at SS, see Status)
(*updraft_ring R46 to R48*).

Figures below name their run: R48's come from `cd84a04` (its passing sign-off
run from `5ec8332`), R44's from `e197902`, R26's from
`777bc80`, R43's from `64a3a13` (R21 `1a4d3f9`, R28 `f1067b7` and R37
`5f8844c` where named). R26 and R43 are of the RTL before `bff0acf`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | Current RTL: `ring_stop` R44 **SIGNOFF PASS** (27 checks, on `e197902` and again on `cd84a04`), `updraft_ring` R48 **SIGNOFF PASS** (29 checks, run of the segment alone; a run beside the stop's ended in an error on three checks for want of the stop's report). RTL before `bff0acf`: `ring_stop`: R26 **SIGNOFF PASS** (27 checks passed; again on `efcdc3c` and in *Clean build 1*). `updraft_ring`: R43 **SIGNOFF PASS** (29 checks passed; R37 before it). Release 1.2 (`9480c38`, R26 and R43): SIGNOFF PASS with `--release` at both levels (28 and 30 checks) | R26, R43, R44, R48, release 1.2 |
| Ring clock at SS, 0.63 V, 100 C | 888.8 ps | stop: +14.2 ps (R44), +1.2 ps (R26); segment with the stops' views: +8.8 ps (R48), +8.1 ps (R43); flat: +4.0 ps (R48), +0.9 ps (R43) | R26, R43, R48 |
| Hold, every corner and mode | 0 ps | stop: +1.0 ps (R44), +2.6 ps (R26); segment with the stops' views: +2.1 ps at FF (R48), +3.5 ps (R43); flat (R48): +2.1 ps at FF, +11.1 ps at TT, +17.0 ps at SS, shift +2.1 ps at FF | R26, R43, R48 |
| Sink rate, sustained workload | at least 995 flits per 1000 ring cycles | 1000 at each of the four stops | bench `workload` |
| Injection into an empty ring | one packet per agent cycle | 500 packets per 1000 ring cycles, and at every depth from 2 to 6 with the lane bringing flits that the stop ejects (the test stops' figure `depth_inject_packets_per_kcycle`; 250 at depth 2 before `bff0acf`) | bench `workload` |
| Cells | about 99,000 placed in the block | stop 30,868 (R44), 31,801 (R26), segment's own 58,902 (R48; 57,940 R43), block 182,374 (R48; 185,144 R43) | `scripts/cell_table.tcl`, specification section 9 |
| Partition utilization, routed | 54% | 53.91% (R44, `scripts/check_layout.tcl`; 54.25% by the sign-off command); R26 53.78% | `scripts/check_layout.tcl`, R44 |
| Die area | stop at most 11,270 um2, segment at most 77,030 um2 | stop 10,787 um2 (146.88 x 73.44 um); segment 74,445 um2 (621.00 x 119.88 um, R43), 76,122 um2 (621.00 x 122.58 um) from `6ab7fcf` | R26, R43, R48 |
| Top channels between partitions | 10 um at most | 8.64 um | `check_layout`, R43 and R48 |
| SLVT share | 32% of cells at most | 6.0% of 30,868 (stop, R44), 7.3% of 30,608 (stop, R26), 13.5% of 50,071 (segment, R48), 14.6% of 49,273 (segment, R43) | R26, R43, R48 |
| Routing layers | M1 to M6 (stop), up to M7 (segment) | stop on M2 to M6, segment to M7, no router violation at either level | R26, R43, R44, R48 |
| Insertion delay (SS) | rclk 595 ps, aclk and pclk 714 ps, each within 5% | R48: rclk 622.4 ps, aclk 694.2 ps, pclk 695.2 ps, all met (R43: 621.9, 688.5, 697.9 ps) | R48 flat timing |
| Skew in a domain, crossing pairs | 100 ps at most | R48 (flat, SS): rclk 70.5 ps, aclk 39.8 ps, pclk 63.4 ps; pairs at register captures -89.5 to 93.9 ps; scan clock in shift mode 85.7 ps at SS, 62.7 at TT, 52.7 at FF. Pairs captured at clock gates: aclk to rclk at the inject queues' gates -207.6 ps at SS, -146.5 at TT, -111.7 at FF, pclk to rclk -136.5 ps at SS, **not met**; rclk to aclk at the egress gates -61.0 ps, met. R43: rclk 86.0 ps, aclk 39.4 ps, pclk 66.7 ps; pairs at register captures -84.9 to 87.9 ps, pclk to rclk -75.2 to -22.2 ps (R28 -158.7 ps); scan clock in shift mode 86.0 ps at SS, 69.9 at TT, 59.1 at FF (R37: 122.2 ps); stop alone (R26): rclk 35.8 ps, aclk 26.3 ps, pairs -22.4 to 29.0 ps. Pairs captured at clock gates, counted from `e197902` on: stop R44 -124.8 ps (aclk to rclk) and -142.9 ps (rclk to aclk) at SS, over the stop's 40 ps share, **not met** | R48 and R43 flat timing, R26 and R44 stop |
| Static IR drop | 1% stop, 2% segment | stop 0.47% VDD (R44), 0.45% VDD and 0.36% VSS (R26); segment 1.86% VDD and 1.89% VSS (R48, `signoff run --only power,ir,levels`), 1.95% VDD and 1.97% VSS (R43) | R26, R43, R48 |
| Coverage | 90% lines and branches | stop 100% and 100%; segment 100% of lines and 276 of 277 branches (99.6%) | function run, mutant check on `52a1769` and after |

## Status

Closed: the specification, interface and review table (DR-01 to DR-35),
with the interface's statements at the ports made true of the design
(reset releases R5, R9 and R15, power sideband timing, CREDIT_USED, the
STOP_ENABLE latency, reads that meet writes, counter events, lane priority
and a throttled stop's tags); the protocol models, which now also write
CREDIT_LIMIT at any time; the RTL of both levels, frozen at commit `cb63db5`
with the later changes that reviews, reports and failing tests called for
(specification section 15), the last of them the injection room test of
`bff0acf` and the limit in force of `0242cba` to `1593ffe`; the
self-checking testbench, with coverage and mutants at both levels (both
pass on `2287d43`, and in continuous integration on `92eab05`) and the
tests of the two mends; the stop on the current RTL (R44,
SIGNOFF PASS, layout check PASS); the segment on the current RTL (R48, SIGNOFF PASS, with its flat timing, layout check, crossing report and scan simulation); constraints by mode, with every crossing
group of both levels in specification section 16; the project's own checks
(`scripts/check_layout.tcl`, `scripts/flat_timing.tcl`,
`scripts/clock_report.tcl`, `scripts/crossing_report.tcl`,
`scripts/check_abstract.tcl`, scan and reset simulations) in `make signoff`
and `make handoff`, the two clock scripts counting every capture pin of a
crossing path from `e197902` on (seen to fail on R44 with a limit set 1 ps
under its worst pair). The flat timing of R48 meets setup, hold and the
insertion windows in every mode and corner, and fails only on the pairs
captured at clock gates (below).

Open, each with its figure in `signoff/pending`:

- The pairs captured at clock gates miss the crossing-pair target. In the
  stop alone (R44) they miss its 40 ps share at every corner (-124.8 ps
  aclk to rclk at the inject queues' gates, -142.9 ps rclk to aclk at the
  egress entry gates, at SS). In the segment's flat timing (R48) the inject
  queues' gates miss 100 ps: aclk to rclk -207.6 ps at SS, -146.5 ps at
  TT and -111.7 ps at FF (528 pairs), and pclk to rclk, enabled through
  `config_throttle`, -136.5 ps at SS (8 pairs); the egress entry gates are
  within it (-61.0 ps). The gates' clock pins lie early in the tree
  (163.4 to 567.3 ps at SS, the rclk registers 588.3 to 658.8 ps), and the
  segment adds about 84 ps of aclk offset at each stop's pin. Not mended.
- The segment is timed through the stop's Liberty views by its flow and by
  the sign-off command. The views are written without the stop's derates
  from R44 on; on R48 they read setup at SS 32.3 ps better than flat timing
  on credit paths that run 604 ps inside a stop, since the segment's 5%
  derate acts on the views' delay arcs and not on their setup checks, and
  hold at FF 0.7 ps better. The segment's flat-timing ECO stage closes
  R48's paths by six flavour swaps; the views are not mended.
- The segment's flow does not close on its own: after its ECO stage
  (every signal net routed again after each hold pass) and its last ECO
  stage, a stage of named swaps answers what flat timing reads
  (`flow/scripts/eco_flat_updraft_ring.tcl`, *updraft_ring R46 to R48*,
  section 6). Those swaps are named for R48's database, and the stage stops
  on any other.
- The hand-off: the segment's Liberty views have no arc on the ports that
  aclk and pclk time, since those clocks are made inside the block, and the
  abstract check fails on that (4,789 ports, R28's views); the other misses
  are traced to timing one stop's views against another stop's netlist and
  to scan_in's asynchronous bound. The kit's extraction rules hold one
  corner, so each level has one SPEF for every corner.
- The stop's mutant check in its sign-off on the current RTL lists four
  survivors: three traced before (*Bench: surviving mutants*, *Reset and
  clock plan after the first pass*), and `ring_lane.sv:83`, a lane's
  reservation match with `resv_valid` stuck at 1, which no test kills. By
  reasoning from the slot manager's reservation register, not proved by a
  tool: the lane's registered mark is used only through `take_reserved =
  slot_reserved & credit_resv_ready` in `eject_arbiter`, and
  `credit_resv_ready` is 1 in a cycle only if `credit_resv_valid` was 1 in
  the cycle before (it is set only by `set_aside`, which needs
  `credit_resv_valid`, and cleared with it), so the mutant's mark, made in
  a cycle with `credit_resv_valid` at 0, is never taken.
- One surviving mutant of the segment rests on an argument that no port or
  readable register sees it, since the sign-off command's proof of it ended
  at its time limit (*Bench: surviving mutants*, sections 2 and 3).
- Release: release 1.2 (`v1.2`, R26 and R43) passed `signoff run
  --release` at both levels, from R43's build folder; release 1.1 is R26 and
  R35, release 1.0 R26 and R28. Those layouts are of the RTL before
  `bff0acf`, and their build folders are not on this machine.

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

`make test` passed on a clean clone of commit `92eab05` with an empty home
folder in 29 minutes (1,763 s), on 15 cores shared with the segment's
sign-off run (and on `1254dd6` in 1,431 s). `make layout-check` runs
the utilization, channel and SLVT checks on both final layouts.

The documents are in `doc/`: the specification, the interface, the design
review and the protocol models. Run records are in `runs/`.
