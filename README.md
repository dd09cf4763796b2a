# Carballo-TDMA

Carballo-TDMA is the page-request-capable tensor DMA engine of a
shared-virtual-memory inference accelerator. It sits between one PCIe Gen5
x16 host link (AXI4, 512-bit data) and the on-die scratchpad, walks 4-D tiles
described by 256-bit descriptors written over AHB-Lite, translates host
virtual addresses through ATS, and moves one 64-byte line per cycle in each
direction. A translation fault sends a page request, parks the burst and
replays it after the group response, checking replayed lines against a
history of younger writes. The block is flat, in ASAP7 at 1.0 GHz, with six
units and 24 SRAM macros, and is built in two outlines: `tdma` and the
B stepping `tdma_b`, whose north edge moves 5% of the height south.

![tdma after placement, run route_14; route_15 differs only in its ECO stage](runs/tdma_place.png)

**Status: signed off.** Both revisions reach SIGNOFF PASS in a whole
sign-off run on the layout that the flow builds at HEAD: `tdma` in
signoff_05 (layout route_15, commit e672acd, 28 checks passed) and `tdma_b`
in signoff_04 (layout route_12, commit 102d8b0, 28 checks passed). The
flow at HEAD changes nothing in route_12: its ECO database comes out
bit-identical. The own checks of
`make signoff-own` pass on both (6 of 6 at e672acd). The late subtree of the
`dma_clk` tree that held the port registers of `tdma` up to 39.6 ps from the
mean is brought forward by the ECO stage (`runs/route_15.rst`), so they now
lie within the plan's 30 ps at both corners. `make signoff` has not been run
as one command; see the open items.

## RTL freeze

The RTL is frozen at commit 1a39eb4 (tag `rtl-freeze`), the last commit
that changes `rtl/`. After freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit. At freeze the
synthesized netlist has 85,468 cells (25,185 registers, 24 macros), the die
of `tdma` measures 481.68 x 120.42 um (58,004 um2) and that of `tdma_b`
481.68 x 114.48 um (55,143 um2), with cores of 56,708 and 53,860 um2.

## Targets against measured results

The figures below come from the runs named in each row: the whole runs
signoff_05 (`tdma`, layout route_15, commit e672acd) and signoff_04
(`tdma_b`, layout route_12, unchanged at HEAD, commit 102d8b0), recorded in
`runs/signoff_04.rst`, and the own checks of `make signoff-own` at e672acd.
Timing rests on the SRAMs' typical-only views with a 10% derate, so every
SRAM path figure is an estimate, and so are power and IR drop, which take
the macros' power from the limits.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| dma_clk setup, func | 1.0 ns at SS 0.63 V 100 C, 5% OCV, slack >= 0 | tdma +21.3 ps (SS), +174.3 (TT), +234.3 (FF); tdma_b +23.6 ps (SS), +177.9 (TT), +244.3 (FF) | signoff_05, signoff_04 | met |
| Hold, func | slack >= 0 at SS and FF | tdma +24.3 ps (SS), +12.1 ps (FF); tdma_b +19.8 ps (SS), +12.0 ps (FF) | signoff_05, signoff_04 | met |
| Scan shift timing | 100 MHz | tdma setup +383.0 ps (SS), hold +12.1 ps (FF), removal +89.8 ps (FF); tdma_b setup +415.9 ps (SS), hold +12.0 ps (FF), removal +77.6 ps (FF) | signoff_05, signoff_04 | met |
| Slew, capacitance | Liberty's limits | tdma 13 of 13 items, no pin over (worst 0.220 ns against 0.32); tdma_b 13 of 13 items, no pin over | signoff_05, signoff_04 | met |
| Scan chains | full scan | 8 chains (1,241 fabric; 3,415 to 3,416 dma) flushed at 100 MHz on both final netlists | `make signoff-own` at e672acd | met |
| Port-register skew | sign-off 50 ps (5% of the period); plan 30 ps at every corner | tdma 26.5 ps (SS), 20.0 ps (FF) own, 27.1 (SS), 20.2 (TT), 19.7 (FF) in sign-off; tdma_b 25.9 (SS), 25.4 (FF) own, 25.5 / 26.2 in sign-off | `make signoff-own` at e672acd, signoff_05, signoff_04 | met |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | tdma 35.1 ps, 0 of 25,157 over; tdma_b 32.1 ps, 0 of 25,157 over | signoff_05, signoff_04 | met |
| Static IR drop | within 3% per rail | tdma VDD 2.76%, VSS 2.61%; tdma_b VDD 2.64%, VSS 2.43% at 195.1 mW | signoff_05, signoff_04 | met |
| Equivalence | final netlist equal to the RTL, scan held off | EQUIVALENT on both final netlists (equivalence checker), and sign-off's equiv check passed on both | `make signoff-own` at e672acd, signoff_05, signoff_04 | met |
| Outline | 4:1, long edges N and S | 481.68 x 120.42 um (tdma), 481.68 x 114.48 um (tdma_b) | route_15, route_12 | met |
| Utilization | 42% start, about 47% after the strip | 43.9% placed (tdma), 47.6% placed (tdma_b) | `make signoff-own` at e672acd | met |
| Signal layers | M1 to M7, power M8 and M9 | held by the floorplan check on both revisions and sign-off's routing check | `make ci-floorplan`, signoff_05, signoff_04 | met |
| SLVT share | at most 35% | 5.9% (tdma), 6.1% (tdma_b) of the final netlist | `make signoff-own` at e672acd | met |
| Throughput | 0.99 lines per cycle each way | read 1.0000, write 0.9903 | bench workload (runs/function_02.rst); goals check of signoff_05 and signoff_04 | met |
| Sustained burst rates | 1.0 (2 lines or more), 0.5 (1 line) | 1.0000 each way for 2-, 3- and 8-line bursts; 0.5005 / 0.5000 for 1-line | bench rates run (runs/function_02.rst); figures of signoff_04 | met |
| Translation hit to AR/AW | 6 cycles | 6 cycles (AR and AW) | bench registers run, figures of signoff_05 and signoff_04 | met |
| Coverage | 90% of lines and branches | lines 99.1% (1,913 of 1,930), branches 98.5% (982 of 997) on both; the 15 uncovered branches are listed by sign-off | signoff_05, signoff_04 | met |
| Mutants | 85% of 30, 70% of 20 | tdma 27 of 30 and 16 of 20 (survivor 97 now caught by the registers run); tdma_b 27 of 30 and 15 of 20 on the earlier bench | signoff_05, signoff_04 | met |
| Cells | about 50,000 (corrected about 85,000 to 90,000) | 85,468 synthesized | commit 1a39eb4 | met (corrected plan) |
| Macros | 24 | 24 | synthesis of commit 1a39eb4 | met |
| Sign-off | SIGNOFF PASS on both revisions | tdma: SIGNOFF PASS, 28 passed (signoff_05); tdma_b: SIGNOFF PASS, 28 passed (signoff_04) | runs/signoff_04.rst | met |

## Open items and known conflicts

- The requirements say that a full write history stalls younger writes only
  during fault storms. Under the replay rules any parked burst, a read or a
  write, makes new writes reserve history until the oldest parked burst is
  replayed, so every fault stalls writes for about the page response time
  plus one ATS round trip (design review DR-4). The workload meets the write
  goal by about 100 lines in its window of two faults; at the table's fault
  spacing over a long run writes would reach about 0.989.
- A prefetch buffer entry is dropped only when a burst takes it, when it is
  marked to skip, or by its 1,024-cycle stale timer, not when the walk
  passes its page as rule 14 of the specification says. In the registers
  run 64 reads of one faulting page filled the read buffer with eight
  entries that no burst takes, and later hints waited about 1,025 cycles
  each. It costs first-touch prefetch, not correctness. The RTL is frozen
  and no failing test names it yet, so it is not changed.
- The hand-over check of the bench (alias run) allows 16 cycles a read
  against the same reads with nothing held. The specification gives the
  eight refused cycles but no bound on the reads, so the 16 cycles are the
  bench's own allowance. The hand-over of a refused read to waiting writes
  has no check.
- The `dma_clk` tree is built whole by the tree builder, its top levels
  included, with skew bounded at 30 ps. The specification's clocking section
  plans a trunk along the long axis placed by the project's own script, with
  the builder's leaves below it; that script was not written. The port
  registers meet the 30 ps window through the ECO's late-subtree step
  instead.
- The late-subtree step of the ECO costs setup on the input paths into the
  subtree it brings forward (38.8 to 17.0 ps in the ECO's own figures).
- `make signoff`, which rebuilds both revisions from a clean checkout and
  runs both whole runs and the own checks in sequence, has not been run as
  one command. Its parts were run at the commits named: synthesis and the
  flow of both revisions, the whole runs signoff_04 and signoff_05, and
  `make signoff-own`. The two whole runs took 169 and 171 minutes, most of
  it in the constraint audit.
- CI (`make ci`) passed 7 of 7 steps on a clean clone of e672acd in
  2,724 s.
- The design measures 85,468 cells against the planned 50,000; the
  specification gives the corrected plan and the cells by unit.
- The block is flat: there is no hierarchy to time flat, and no partition
  views are built.

## Building

The tools needed are listed in `tools/README.rst`, together with the step
each one runs. The sign-off command `signoff` is a needed tool.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make bench` | the testbench runs, as sign-off runs them |
| `make synth` | synthesis at the slow corner, cells by unit |
| `make place`, `make cts`, `make route`, `make final` | the layout stages |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make model` | the protocol models (needs the Debian package rumur) |
| `make xprop` | four-state check that no control output is unknown after reset |
| `make eco` | routed tree repair, late subtrees brought forward, timing and limit repair on the routed database |
| `make signoff` | the whole build to GDS, the whole sign-off of both revisions and the own checks |
| `make signoff-own` | the own checks: utilization, SLVT share, port-register skew, scan shift, equivalence of the final netlists, reset check |

The test command is `make ci`. `build/` holds every generated file and
may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, descriptor and ordering outcomes.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
