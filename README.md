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

![tdma after placement, run route_14 (commit 8574b4a)](runs/tdma_place.png)

**Status: not signed off.** Both revisions reach a routed, merged GDS after an
ECO stage. The whole sign-off run signoff_03 of `tdma` (layout route_13,
commit 5ace1f7) ended in SIGNOFF FAIL with 27 checks passed and one failed:
113 register clock pins had 101.5 ps of slew at the typical corner against
60 ps, all on the long clock wires of port registers that the ECO had moved
to other leaves. The moves were then taken out (commit 8574b4a); the layout
that the flow now builds (route_14) reads 35.9 ps at worst, but has had no
whole run. The bench meets both throughput goals. The port registers of
`tdma` lie up to 39.6 ps from the mean, inside sign-off's 50 ps but outside
the plan's 30 ps.

## RTL freeze

The RTL is frozen at commit 1a39eb4 (tag `rtl-freeze`), the last commit
that changes `rtl/`. After freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit. At freeze the
synthesized netlist has 85,468 cells (25,185 registers, 24 macros), the die
of `tdma` measures 481.68 x 120.42 um (58,004 um2) and that of `tdma_b`
481.68 x 114.48 um (55,143 um2), with cores of 56,708 and 53,860 um2.

## Targets against measured results

The figures below come from the runs named in each row. Sign-off figures
come from the whole runs signoff_03 (`tdma`, layout of route_13, commit
5ace1f7) and signoff_02 (`tdma_b`, layout of route_12, commit 556c7da,
stopped before its verdict), recorded in `runs/signoff_02.rst`. The layout
route_14 differs from route_13 only in the 103 moved port registers and the
hold repair after them. Timing rests on the SRAMs' typical-only
views with a 10% derate, so every SRAM path figure is an estimate, and so
are power and IR drop, which take the macros' power from the limits.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| dma_clk setup, func | 1.0 ns at SS 0.63 V 100 C, 5% OCV, slack >= 0 | tdma +44.4 ps (SS), +172.6 (TT), +232.2 (FF); tdma_b +23.6 ps (SS) | signoff_03, signoff_02 | met |
| Hold, func | slack >= 0 at SS and FF | tdma +25.7 ps (SS), +12.0 ps (FF); tdma_b +19.8 (SS), +12.0 (FF) | signoff_03, signoff_02 | met |
| Scan shift timing | 100 MHz | tdma setup +383 ps (SS), hold +12.0 ps (FF), removal +61.5 ps (FF) | signoff_03 | met |
| Slew, capacitance | Liberty's limits | no pin over (13 of 13 items) on both revisions | signoff_03, signoff_02 | met |
| Scan chains | full scan | 8 chains (1,241 fabric; 3,415 to 3,416 dma) flushed at 100 MHz on both final netlists | `make signoff-own` at 5ace1f7 | met |
| Port-register skew | sign-off 50 ps (5% of the period); plan 30 ps | tdma route_14: 39.2 ps (SS), 39.6 ps (FF), over the plan's 30: open; route_13: 31.9 ps in sign-off; tdma_b: 25.9 (SS), 25.4 (FF) | scripts/port_skew.tcl, signoff_03, runs/route_09.rst | open (plan) |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | route_13: 101.5 ps on 113 pins (FAIL); route_14: 35.9 ps, no pin over (own timing run, no whole run) | signoff_03, runs/route_09.rst | open (no whole run on route_14) |
| Static IR drop | within 3% per rail | tdma VDD 2.75%, VSS 2.61%; tdma_b VDD 2.64%, VSS 2.43% | signoff_03, signoff_02 | met |
| Outline | 4:1, long edges N and S | 481.68 x 120.42 um (tdma), 481.68 x 114.48 um (tdma_b) | route_13, route_12 | met |
| Utilization | 42% start, about 47% after the strip | 43.9% placed (tdma), 47.6% placed (tdma_b) | `make signoff-own` at 5ace1f7 | met |
| Signal layers | M1 to M7, power M8 and M9 | held by the floorplan check and sign-off's routing check | `make ci-floorplan` on route_14, routing check of signoff_03 | met |
| SLVT share | at most 35% | 5.9% (tdma), 6.1% (tdma_b) of the final netlist | `make signoff-own` at 5ace1f7 | met |
| Throughput | 0.99 lines per cycle each way | read 1.0000, write 0.9903 | bench workload at db8e0bb (runs/function_02.rst); goals check of signoff_03 at 5ace1f7 | met |
| Sustained burst rates | 1.0 (2 lines or more), 0.5 (1 line) | 1.0000 each way for 2-, 3- and 8-line bursts; 0.5005 / 0.5000 for 1-line | bench rates run at ac287d7 (runs/function_02.rst); bench check of signoff_03 | met |
| Translation hit to AR/AW | 6 cycles | 6 cycles (AR and AW) | bench registers run, figures of signoff_03 at 5ace1f7 | met |
| Coverage | 90% of lines and branches | passed (3 of 3 items), 15 uncovered branches listed by sign-off | signoff_03 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 (survivor 97 in the write prefetch buffer is new and has no better test yet) | signoff_03 | met |
| Cells | about 50,000 (corrected about 85,000 to 90,000) | 85,468 synthesized | commit 1a39eb4 | met (corrected plan) |
| Macros | 24 | 24 | synthesis of commit 1a39eb4 | met |
| Sign-off | SIGNOFF PASS on both revisions | tdma: SIGNOFF FAIL (27 passed, clocks failed on clock pin slew), route_14 not run; tdma_b: stopped after 20 passed, no verdict | runs/signoff_02.rst | open |

## Open items and known conflicts

- The requirements say that a full write history stalls younger writes only
  during fault storms. Under the replay rules any parked burst, a read or a
  write, makes new writes reserve history until the oldest parked burst is
  replayed, so every fault stalls writes for about the page response time
  plus one ATS round trip (design review DR-4). The workload meets the write
  goal by about 100 lines in its window of two faults; at the table's fault
  spacing over a long run writes would reach about 0.989.
- Port-register skew of `tdma`: whole late leaves of the issuer arrive 30 to
  40 ps after the mean. Moving their registers to other leaves broke the
  clock slew limit; a fix at the leaves of the tree was not tried.
- No whole run has been made on route_14 (`tdma`), and no whole run of
  `tdma_b` has reached a verdict.
- Mutant survivor 97 (`is_probe` in the write prefetch buffer) has no better
  test yet.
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
| `make eco` | clock-tree, timing and limit repair on the routed database |
| `make signoff` | the whole build to GDS, the whole sign-off of both revisions and the own checks |
| `make signoff-own` | the own checks: utilization, SLVT share, port-register skew, scan shift, reset check |

The test command is `make ci`. `build/` holds every generated file and
may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, descriptor and ordering outcomes.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
