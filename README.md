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

![tdma, final layout of commit 708bf3a: cells in the colour of their unit, macros grey, the dma_clk trunk red and its taps' nets orange](runs/tdma_layout.png)

The picture shows the final layout of `tdma` at commit 708bf3a, which run
signoff_17 checked, built from the RTL of the current freeze. Front end
green, walker purple, translation cache blue, issuer orange, write staging
teal, replay unit red, tree and repair buffers grey.

**Status: SIGNOFF PASS on both revisions at e300b6a. At the current commit
`tdma_b` is unchanged and `tdma` passed a partial sign-off. One requirement
is open.**
The clean `make signoff` of commit e300b6a (run signoff_16,
`runs/signoff_16.rst`) built both layouts from the RTL of the freeze at
5914495 and ended with SIGNOFF PASS on `tdma` (29 checks passed) and on
`tdma_b` (30 passed, frozen 4 of 4 among them), and all eight own checks
passed. CI then refused the layout of `tdma`: its macro columns end on the
north die edge, and the macro grid's M5 straps became supply pins on M5.
Since d05b8a9 a hook after the grid generator takes those shapes out of the
pins. The final DEF of `tdma_b` is unchanged by it, bit for bit, and so are
its views. That of `tdma` changed, and run signoff_17
(`runs/signoff_17.rst`) passed 21 of sign-off's checks on it. Its clocks,
sdc, constrained and exceptions checks did not finish, and its goals check
reads failed only because a run without the bench has no bench figures
(the die-area goal passed). The own checks passed 8 of 8 and CI 8 of 8 on
the current layouts. No clean `make signoff` of the current commit has been
run. One requirement stays open in `signoff/pending`: the
long-run write rate of DR-4 (open items below). `make view-check` fails on
two figures (below). `signoff run --release` has not been run on this RTL.
Release 1.0 (commit eb9ef41) carries the layouts of route_20.

## RTL freeze

The RTL is frozen at commit 5914495, the last change to `rtl/`; the
specification, section 10.1, lists every change since the first freeze at
1a39eb4 and the test that failed before it. The freeze synthesis has 100,303
cells (26,669 registers, 24 macros). The die of `tdma` measures 492.48 x
123.12 um (60,634 um2) and that of `tdma_b` 492.48 x 116.91 um
(57,576 um2), sized for this netlist to start at 42.1% and 47.0%
(specification, section 6.3). The core fills each die, and `tdma_b` leaves
nine rows empty under its north edge. After the freeze an RTL change needs
a reason from a report or a failing test, named in its commit.

## Targets against measured results

The figures below come from the layouts of commit 708bf3a: those of `tdma`
from run signoff_17 (`runs/signoff_17.rst`) and those of `tdma_b`, whose
layout is the one signed off there, from the clean `make signoff` of run
signoff_16 (`runs/signoff_16.rst`), with the own checks run at 708bf3a.
The function figures come from the bench, coverage and mutants checks of
signoff_16, on the same RTL and testbench. Each row names its run.
Timing rests on the SRAMs' typical-only views with a 10% derate, so every
SRAM path figure is an estimate, and so is IR drop, which takes the
macros' power from the limits.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| dma_clk setup, func | 1.0 ns at SS 0.63 V 100 C, 5% OCV, slack >= 0 | tdma +21.8 ps (SS), +163.6 (TT), +231.1 (FF); tdma_b +22.8 ps (SS), +174.5 (TT), +232.2 (FF); TNS 0 | slack check, 45 of 45, of signoff_17 (tdma) and signoff_16 (tdma_b) | met |
| Hold, func | slack >= 0 at SS and FF | tdma +19.0 ps (SS), +11.8 ps (FF); tdma_b +31.3 ps (SS), +12.3 ps (FF) | signoff_17 (tdma), signoff_16 (tdma_b) | met |
| Scan shift timing | 100 MHz, `scan_en` timed on its 4 ns budget | setup tdma +482.0 ps, tdma_b +471.5 ps (SS); hold +11.8 / +12.3 ps and reset removal +32.1 / +41.8 ps (FF) | signoff_17 (tdma), signoff_16 (tdma_b) | met |
| Slew, capacitance | Liberty's limits | electrical check 13 of 13 items on both revisions | signoff_17 (tdma), signoff_16 (tdma_b) | met |
| Scan chains | full scan | 8 chains (1,243 fabric; 3,627 x 4 and 3,628 x 3 dma), the same flops in the same order in both revisions, flushed at 100 MHz on both final netlists | own checks at 708bf3a | met |
| Port-register skew | sign-off 50 ps; plan 30 ps at every corner | tdma -16.7 to +23.8 ps (slow), -22.5 to +21.5 (fast); tdma_b -18.5 to +21.7 ps (slow), -15.2 to +17.7 (fast) | own checks at 708bf3a (plan); sign-off's clocks check, 50 ps, passed on tdma_b in signoff_16 (23.6 ps at most) and did not finish on the tdma of 708bf3a in signoff_17 | met (plan); sign-off's check of tdma not finished |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | 35.1 ps (tdma_b); tdma 33.0 ps on the layout of signoff_16, not measured at 708bf3a | clocks check of signoff_16 | met on tdma_b; tdma not finished |
| Static IR drop | within 3% per rail | tdma 2.30% (VDD) and 2.01% (VSS); tdma_b 2.12% (VDD) and 1.95% (VSS) | ir check of signoff_17 (tdma) and signoff_16 (tdma_b) | met |
| Power | none stated | 198.4 mW (tdma) and 198.7 mW (tdma_b) at TT on the workload, 159.3 mW of it in the macros, from the limits' macro powers | power check of signoff_17 (tdma) and signoff_16 (tdma_b) | estimate |
| Equivalence | final netlist equal to the RTL, scan held off | EQUIVALENT on both final netlists (own check); sign-off's equiv check passes on both and its rtl check passes on both | own checks at 708bf3a; equiv and rtl checks of signoff_17 (tdma) and signoff_16 (tdma_b) | met |
| One netlist | tdma_b from the frozen netlist of tdma | sign-off's frozen check of tdma_b against the final DEF of tdma at 708bf3a: logic, pin order and pins (north excepted) 4 of 4 | signoff_17 (and signoff_16 against its own tdma) | met |
| Kept pins | south and west exact, north in order at their x | 2,745 pins as in the base (south 1,505, north 1,133, west 107), on the final DEFs | own checks at 708bf3a | met |
| Outline | 4:1, long edges N and S | 492.48 x 123.12 um (60,634 um2, limit 61,400); 492.48 x 116.91 um (57,576 um2, limit 58,400) | goals check of signoff_17 (tdma) and signoff_16 (tdma_b) | met |
| Utilization | 42% start, about 47% after the strip, one point either side | 42.2% start, 44.1% placed (tdma); 47.1% start, 49.4% placed (tdma_b, nine rows left empty under its north edge) | own checks at 708bf3a; CI holds the starting figures | met |
| Signal layers | M1 to M7, power M8 and M9 | held by the floorplan check on both revisions and sign-off's routing check | CI at 708bf3a; routing check of signoff_17 (tdma) and signoff_16 (tdma_b) | met |
| SLVT share | at most 35% | 9.0% (tdma), 11.0% (tdma_b) of the final netlist | own checks at 708bf3a | met |
| Throughput | 0.99 lines per cycle each way | workload run: read 0.9999, write 0.9903; R of every ready burst interleaved at random: reads of 2-line bursts 0.9985 and of 3-line bursts 0.9987; R in the deadline order: reads of 3-line bursts 0.9935 and 0.9957 in the two windows; writes 1.0000; over a long run at the table's fault spacing writes reach about 0.989 (lines lost at each fault of the workload run, DR-4) | bench check of signoff_16 (rates run at seed 2); specification section 5 | workload and interleaved R met; long run not met (pending) |
| Write stall at a fault | T_resp + T_ats + R - HISTORY_DEPTH, 1,448 cycles on the workload, within 5% | 1,405 to 1,409 write lines lost at a read-page fault (three `fault_hold` phases, limit 1,520) | rates run in the bench check of signoff_16 | met for read faults; write faults not judged |
| Sustained burst rates | 1.0 with R in AR order and 0.99 with R interleaved (2 lines or more), 0.5 (1 line) | R in AR order: 1.0000 each way for 2-, 3- and 8-line bursts; four oldest ready bursts interleaved: reads 0.9983, 0.9988 and 1.0000, writes 1.0000; 1-line 0.5005 / 0.5000; first touch of fresh pages 0.9987 / 1.0000 (2-line rows), 1.0000 / 1.0000 (pages in one set) and 0.5001 / 0.5000 (1-line rows) | rates run in the bench check of signoff_16 | met |
| Translation hit to AR/AW | 6 cycles | 6 cycles (AR and AW) | registers run in the bench check of signoff_16 | met |
| Coverage | 90% of lines and branches | lines 99.2% (2,033 of 2,050), branches 98.9% (1,062 of 1,074) | coverage check of signoff_16 | met |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90.0%, one more proved equivalent, one set aside) and 20 of 20 control mutants | mutants check of signoff_16 | met |
| Cells | about 50,000 (corrected about 85,000 to 90,000) | 100,303 synthesized at the freeze (26,669 registers); 124,494 (tdma) and 126,579 (tdma_b) in the final netlists, taps, fill and decaps aside | synthesis at the freeze (5914495); own checks at 708bf3a | 11% above the corrected plan; sign-off's size check passes |
| Macros | 24 | 24 | signoff_17 (tdma), signoff_16 (tdma_b) | met |
| Hand-off views | GDS, LEF, timing model and pin-order files of both revisions | all built by make handoff; LEF, Liberty and pin order committed, held by sign-off's rebuilt check (4 of 4 on both); view check within 9.1 ps on ports, but the minimum period of fabric_clk at slow reads 13.8 ps (tdma) and 15.9 ps (tdma_b) longer in the view than in the block, against 10 ps | signoff_17 (tdma), signoff_16 (tdma_b); make view-check at 708bf3a | views met; view check not met on two figures |
| Sign-off | SIGNOFF PASS on both revisions, and every own check passing | SIGNOFF PASS tdma (29 passed) and tdma_b (30 passed) at e300b6a; at 708bf3a the layout of tdma_b is that one, and that of tdma passed 21 checks of signoff_17 (clocks, sdc, constrained and exceptions did not finish, and bench, coverage and mutants were not run again on the same RTL and testbench); own checks 8 of 8; `signoff run --release` not run on this RTL | signoff_16, signoff_17 | met at e300b6a; partial at 708bf3a |

## Hand-off views

`make handoff` writes the views of both revisions from their final layouts
into `build/views/REVISION/`: GDS, LEF abstract, Liberty at the slow and
fast corners (each from a session with only that corner loaded), netlist,
SPEF, the SDC of the functional and the scan-shift mode, the pin-order file
and a picture of the trunk. The pin-order files, the LEF abstracts and the
gzipped Liberty views are committed in `views/` (`make update-views`), and
sign-off's rebuilt check holds them to the ones just built. GDS, netlists,
SPEF and SDC are only built. `make view-check` times each Liberty view as a
black box against the routed block at the same corner, and the kept-pin
check compares the pins of `tdma_b` with those of `tdma` on the final DEFs.
The integration notes describe each view and give the check's table.

## Release 1.0 and the layouts since

Release 1.0 is commit eb9ef41. A clean clone of it ran `make signoff` with
both configurations, its whole runs given `--release` (run signoff_09,
`runs/signoff_09.rst`): SIGNOFF PASS on both revisions, with and without
`--release`, and 5 of 7 own checks. The starting utilization of `tdma`
(43.3%) and the skew of one port register of `tdma_b` (36.2 ps against the
plan's 30 ps) failed. The RTL mends since then are listed in the
specification, section 10.1, and each run record in `runs/` gives the
layouts that it built.

The current layouts are built from the RTL of 5914495 on the dies of
0b2471b, with the supply pins of d05b8a9. Those dies are 10.8 um wider than
the dies of signoff_15, so every pin has moved along its edge (integration
notes, section 4); edges, layers, sizes and order are unchanged. The last
layouts that passed a clean `make signoff` are those of signoff_16 (commit
e300b6a): that of `tdma_b` is the current one, and that of `tdma` carries
M5 shapes in its supply pins. No ECO script or patch of the earlier layouts
is left unused by the new ones; the issuer variants of run arbiter_01 are
kept beside its record as patches on 8eb28a0, outside the build.

The views of each revision are listed in the table below, with their sizes
from a build of 708bf3a, whose final DEFs are those that signoff_17
checked. The pin-order file, the LEF abstract and the gzipped
Liberty views are committed in `views/`; the others are only built.

| View | tdma | tdma_b | Committed |
|---|---|---|---|
| GDS | 185.1 MB | 195.1 MB | no |
| LEF abstract | 0.52 MB | 0.52 MB | yes |
| Liberty, slow and fast | 7.1 and 7.2 MB (1.61 and 1.59 MB gzipped) | 7.1 and 7.1 MB (1.62 and 1.59 MB gzipped) | gzipped |
| Netlist | 28.1 MB | 27.7 MB | no |
| SPEF | 175.0 MB | 200.6 MB | no |
| SDC, func and shift | 1.3 and 4.7 MB | 1.2 and 4.6 MB | no |
| Pin order | 0.27 MB | 0.27 MB | yes |

`make view-check` on the layouts of 708bf3a fails on two figures: the
minimum period of `fabric_clk` at the slow corner reads 13.8 ps (`tdma`)
and 15.9 ps (`tdma_b`) longer in the view than in the routed block, against
its 10 ps, on the pessimistic side of a 2.0 ns period. Every port figure
lies within 9.1 ps (table in the integration notes, section 9).

## Open items and known conflicts

- The requirements say that a full write history stalls younger writes only
  during fault storms. Under the replay rules any parked burst, a read or a
  write, makes new writes reserve history until the oldest parked burst is
  replayed, so every fault stalls writes (design review DR-4, specification
  section 5). The `fault_hold` phases of the rates run hold the writes lost
  at a read-page fault to the stall of section 5 and 5% (1,405 to 1,409
  lines against 1,520); the stall of one write fault (811 cycles) is
  printed and not judged. The workload window measures writes at 0.9903
  lines per cycle, two faults in 300,000 cycles; at the table's spacing of
  one fault in each direction per 262,144 lines, the lines lost at each
  fault of the workload run (1,415 and 1,488) give about 0.989 over a long
  run. Listed in `signoff/pending` (write_stall_per_fault).
- The prefetch walk skips the hint of a page whose first burst the walker
  has already emitted, though that burst may still wait at its translation
  slot. In a scratch tile of one-line rows from idle, pages 3 and 4 were
  never hinted and page 7's first AR came 1,243 cycles after page 0's
  request, against 473 with every page hinted. Section 3.2 of the
  specification hints every page that a context will touch. No run covers
  it, and the RTL is not changed for it.
- The group-join rule of the replay unit rests on a property of the
  translation slot that no test can break: a burst can fault in the cycle
  it enters its context only by hitting the kept translation, whose page is
  that of the burst before. A group that has been answered but not yet
  released is never joined, so a burst that faults on its page opens a new
  group and sends a second page request for it, which the interface,
  section 3.4, allows.
- The doorbell hand-over phase runs `dma_clk` at 1.25 ns, because the
  crossing takes one doorbell per ten fabric nanoseconds, which at 1.0 ns is
  ten `dma_clk` cycles and just slow enough for the old count. The hand-over
  allowances (16 cycles a read or write) are the bench's own.
- In `passed_settled_phase` of the registers run, the burst that drops the
  passed prefetch entries takes the cache, and a fresh page whose entry is
  still waiting for its answer is then translated twice. The specification
  does not forbid it, and the phase does not judge it.
- The read rate of 0.99 with R interleaved (specification, section 5)
  rests on the orders that the bench draws: the four oldest ready bursts,
  every ready burst at random, and the deadline order. An order built to
  send the lines of many bursts to one bank set would cost more, and no run
  tries one. 3-line reads in the deadline order keep 0.0029 or more above
  0.99 in the simulator at the seeds run (run function_04). Sign-off runs
  the rates run at seed 2 only; the RTL with two holding registers passes
  its deadline windows at seeds 1 and 4 under Verilator and fails at 2, 3, 5
  and 6. The bench's sustained and first-touch phases judge writes at 0.99
  too, since one stated rate serves both directions of a phase; the ordered
  phases hold both to 1.0.
- Mutants 3, 12 and 27 of the 30 survive the bench. They change no output,
  by reading of the RTL: the walker's lead cannot reach its floor, the
  forced enable of reorder bank s0_b3 adds only reads whose data no one
  samples, and entry code 4 belongs only to descriptors without bursts.
  Control mutant 109 survived the bench of the rule-10 change, whose extra
  alias write moved the older write of `held_aw_replay_phase` to the other
  write-queue entry; the phase now queues two older writes and catches it
  in one release pattern of seven, so a shift of one cycle in the issuer
  could let it through again.
- The DMA reset's crossing relies on the rated clocks: the DMA half clears
  its completion toggle after 8 `dma_clk` cycles of reset, and the fabric
  half must be in reset by then, which takes at most 3 `fabric_clk` cycles.
  Other frequencies are outside the specification. The reset-edge
  testbench times the front end's DMA reset from inside the design, since
  a zero-delay run shows nothing at the ports, and no gate-level run with a
  delay between the sinks of that net was made.
- The mends of rules 13 and 14 cost some performance in rare cases: an
  invalidated prefetch entry that waits for ATS holds its buffer for up to
  one round trip, a completion of another page taken in the cycle after an
  invalidation is accepted is dropped and requested again, and a context
  that waits on its own ATS requests for 1,024 cycles can still drop a
  prefetched translation that it needs. `acceptance_window_phase` tests the
  context's own slot only, not a prefetch entry or the replay slot, and the
  `fault_hold` phases reach the drop only for write streams 616 to 640
  lines ahead of the fault.
- A probe of first-touch streams over tiles of 2 and 3 pages measured 0.72
  and 0.97 lines per cycle on the RTL. The walk sees the current descriptor
  and the two pending ones only, so it cannot keep eight pages ahead of
  tiles of fewer than 4 pages, and the specification gives no rate for
  them.
- The design review lists what no testbench run checks on the RTL, each
  with a test that would cover it: DR-20 (a requirement on the host-link
  bridge) uncovered, the stall of a write fault (DR-4) and DR-15 not
  judged, and DR-5, MC-3 and the removal window of DR-16 exercised
  only.
- `make view-check` fails on the minimum period of `fabric_clk` at the slow
  corner, which the Liberty views of both revisions give 13.8 ps (`tdma`)
  and 15.9 ps (`tdma_b`) longer than the routed blocks, against the check's
  10 ps. The views err on the safe side, and the cause was not traced
  (integration notes, section 9).
- Every figure that involves an SRAM rests on the macros' typical-only
  timing views with a 10% derate, and power and IR drop take the macro
  powers of the limits.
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
| `make reset_edge` | the reset_dma run in a testbench that times the DMA reset inside the front end, which must change only at a `fabric_clk` edge |
| `make eco` | routed tree repair, late subtrees brought forward, timing and limit repair on the routed database |
| `make handoff` | GDS, LEF, Liberty (slow and fast), netlist, SPEF, SDC of each mode and pin order of both revisions, in `build/views/` |
| `make update-views` | copies the built pin-order files, abstracts and Liberty views to `views/` |
| `make view-check` | each Liberty view as a black box against the routed block, interface by interface |
| `make picture` | the final layout of each revision, cells coloured by unit |
| `make signoff` | the whole build to GDS, the views, the own checks and the whole sign-off of both revisions (`SIGNOFF_SIDE_BY_SIDE=1` runs the two side by side) |
| `make signoff-own` | the own checks: utilization, SLVT share, port-register skew, kept pins, scan shift, equivalence of the final netlists, the four-state reset check and the DMA reset timing |

The test command is `make ci`. It runs three chains side by side, pinned to
cores of their own: the function checks on ten, synthesis to the early
sign-off and equivalence on four, and the two reset checks on one. The
floorplan step holds the placed DEFs to the floorplan targets and the
starting utilization of both revisions to its one-point band, as sign-off's
own checks do. On a clean clone of 708bf3a, with an empty HOME and no
environment but PATH, `.ci/run` passed 8 of 8 steps in 1,295 s, while two
sign-off runs shared the machine. The layout chain is the long one
(synthesis 59 s, placement of both revisions 366 s, floorplan check 34 s,
early sign-off 807 s, equivalence 29 s); the function checks (bench,
coverage, mutants) took 1,150 s.
`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, descriptor and ordering outcomes.
- `doc/design_review.rst`: the review table of the plan and the run that covers each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
