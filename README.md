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

![tdma after placement, run route_14; route_16 has the same placement](runs/tdma_place.png)

**Status: `tdma` signed off at HEAD; `tdma_b` passes every check in
partial runs.** The `dma_clk` tree now starts from a balanced trunk along
the long axis, built by the project's own script, with the tree builder's
leaves below its four taps (`runs/route_16.rst`, picture
`runs/tdma_clock.png`). `make signoff SIGNOFF_CONFIGS=signoff/tdma.toml`,
run as one command on a clean clone of fae5c4d, rebuilt both revisions to
GDS, gave SIGNOFF PASS for `tdma` in a whole run (signoff_06, 28 checks
passed) and passed the own checks of both revisions (6 of 6), in 2 h 53
min. The whole run of `tdma_b` on this layout was not made; each of its
checks but coverage and mutants, which judge the RTL and bench that both
revisions share, passed in partial runs on it (`runs/signoff_06.rst`). The
last whole run of `tdma_b`, signoff_04, passed on the layout before the
trunk (route_12).

## RTL freeze

The RTL is frozen at commit 1a39eb4 (tag `rtl-freeze`), the last commit
that changes `rtl/`. After freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit. At freeze the
synthesized netlist has 85,468 cells (25,185 registers, 24 macros), the die
of `tdma` measures 481.68 x 120.42 um (58,004 um2) and that of `tdma_b`
481.68 x 114.48 um (55,143 um2), with cores of 56,708 and 53,860 um2.

## Targets against measured results

The figures below come from the runs named in each row, all on layout
route_16: the whole run signoff_06 of `tdma` and the own checks of the same
`make signoff` command (commit fae5c4d), and the partial runs of `tdma_b`
(commits fae5c4d to 568896c, same layout), recorded in
`runs/signoff_06.rst`. Timing rests on the SRAMs' typical-only views with a
10% derate, so every SRAM path figure is an estimate, and so are power and
IR drop, which take the macros' power from the limits.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| dma_clk setup, func | 1.0 ns at SS 0.63 V 100 C, 5% OCV, slack >= 0 | tdma +24.9 ps (SS), +178.9 (TT), +240.0 (FF); tdma_b +23.7 ps (SS), +180.7 (TT), +237.2 (FF) | signoff_06; tdma_b layout run | met |
| Hold, func | slack >= 0 at SS and FF | tdma +30.6 ps (SS), +12.0 ps (FF); tdma_b +29.8 ps (SS), +12.0 ps (FF) | signoff_06; tdma_b layout run | met |
| Scan shift timing | 100 MHz | tdma setup +375.9 ps (SS), hold +12.0 ps (FF), removal +92.8 ps (FF); tdma_b setup +380.1 ps (SS), hold +12.0 ps (FF), removal +75.9 ps (FF) | signoff_06; tdma_b layout run | met |
| Slew, capacitance | Liberty's limits | tdma 13 of 13 items, worst 0.229 ns against 0.32; tdma_b 13 of 13 items, worst 0.221 ns | signoff_06; tdma_b layout run | met |
| Scan chains | full scan | 8 chains (1,241 fabric; 3,415 to 3,416 dma) flushed at 100 MHz on both final netlists | own checks of signoff_06's command | met |
| Port-register skew | sign-off 50 ps (5% of the period); plan 30 ps at every corner | tdma 20.4 ps (SS), 22.1 ps (FF) own, 17.7 (SS), 19.6 (TT), 20.3 (FF) in sign-off; tdma_b 15.8 (SS), 13.7 (FF) own, 16.0 (SS), 12.8 (TT), 13.5 (FF) in sign-off | own checks of signoff_06's command; signoff_06; tdma_b audit run | met |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | tdma 33.9 ps, 0 of 25,157 over; tdma_b 35.3 ps, 0 of 25,157 over | signoff_06; tdma_b audit run | met |
| Static IR drop | within 3% per rail | tdma VDD 2.76%, VSS 2.61% at 194.1 mW; tdma_b VDD 2.64%, VSS 2.43% at 194.1 mW | signoff_06; tdma_b layout run | met |
| Equivalence | final netlist equal to the RTL, scan held off | EQUIVALENT on both final netlists (equivalence checker); sign-off's equiv and rtl checks passed on both | own checks of signoff_06's command; signoff_06; tdma_b layout and func runs | met |
| Outline | 4:1, long edges N and S | 481.68 x 120.42 um (tdma), 481.68 x 114.48 um (tdma_b) | route_16 | met |
| Utilization | 42% start, about 47% after the strip | 43.9% placed (tdma), 47.6% placed (tdma_b) | own checks of signoff_06's command | met |
| Signal layers | M1 to M7, power M8 and M9 | held by the floorplan check on both revisions and sign-off's routing check | `make ci-floorplan`; signoff_06; tdma_b layout run | met |
| SLVT share | at most 35% | 4.0% (tdma), 5.1% (tdma_b) of the final netlist | own checks of signoff_06's command | met |
| Throughput | 0.99 lines per cycle each way | read 1.0000, write 0.9903 | bench workload (runs/function_02.rst); goals of signoff_06 and the tdma_b func run | met |
| Sustained burst rates | 1.0 (2 lines or more), 0.5 (1 line) | 1.0000 each way for 2-, 3- and 8-line bursts; 0.5005 / 0.5000 for 1-line | bench rates run (runs/function_02.rst) | met |
| Translation hit to AR/AW | 6 cycles | 6 cycles (AR and AW) | bench registers run, figures of signoff_06 | met |
| Coverage | 90% of lines and branches | lines 99.1% (1,913 of 1,930), branches 98.5% (982 of 997); the 15 uncovered branches are listed by sign-off | signoff_06 | met |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 and 16 of 20 | signoff_06 | met |
| Cells | about 50,000 (corrected about 85,000 to 90,000) | 85,468 synthesized | commit 1a39eb4 | met (corrected plan) |
| Macros | 24 | 24 | synthesis of commit 1a39eb4 | met |
| Sign-off | SIGNOFF PASS on both revisions | tdma: SIGNOFF PASS, 28 passed (signoff_06, route_16); tdma_b: no whole run on route_16, every check passed in partial runs; SIGNOFF PASS on route_12 (signoff_04) | runs/signoff_06.rst, runs/signoff_04.rst | tdma met, tdma_b open |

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
- The hand-over checks of the bench (alias run) allow 16 cycles a read
  behind a refused write, and 16 cycles a write behind a refused read,
  against the same transfers with nothing held. The specification gives
  the eight refused cycles but no bound on the transfers, so the 16 cycles
  are the bench's own allowance.
- Two departures of the RTL from the specification were found while the
  reverse hand-over check was written, and are not changed because the RTL
  is frozen and no failing test names them:
  - The first burst that finds no page group free is taken into the replay
    unit's intake register and its context goes on; only the next such
    burst waits in its context, where rule 2 of the specification (4.1) has the
    faulting burst wait. While the intake waits, nothing can park in either
    direction, so by reading (not by a run) a faulting write that could
    join its group waits behind a read, against "a held write never holds
    a read and the reverse".
  - The front end's count of eight refused cycles restarts whenever a new
    descriptor reaches the queue, where the specification counts the
    cycles that the context has had no room. By reasoning, doorbells nine
    cycles apart or closer would hold off the hand-over until they pause.
    No test covers it.
- The whole run of `tdma_b` on route_16 was not made, because it would not
  have ended within the session after that of `tdma` (each takes about 160
  minutes, most of it in the constraint audit). `make signoff` with both
  configurations has therefore not been run as one command; with
  `SIGNOFF_CONFIGS=signoff/tdma.toml` it was. `signoff run --release` has
  not been run.
- The ECO's late-subtree step stays in the flow. It acts only where a port
  register lies beyond 30 ps of the mean, and on route_16 it changes
  nothing on either revision.
- CI (`make ci`, through `.ci/run` with an empty HOME) passed 7 of 7 steps
  on a clean clone of 568896c in 3,047 s. Later commits change only the
  README and `runs/`.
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
| `make handoff` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC of both revisions, and a picture of each trunk, in `build/views/` |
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
