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

![tdma, final layout of signoff_15: cells in the colour of their unit, macros grey, the dma_clk trunk red and its taps' nets orange](runs/tdma_layout.png)

The picture shows the final layout of `tdma` built by run signoff_15
(commit de94d1c) from the RTL of the current freeze. Front end green, walker purple, translation
cache blue, issuer orange, write staging teal, replay unit red, tree and
repair buffers grey.

**Status: SIGNOFF PASS on both revisions, with one requirement open.**
The clean `make signoff` of commit de94d1c (run signoff_15,
`runs/signoff_15.rst`) built both layouts from the RTL of the freeze at
d67a474 and ended with SIGNOFF PASS on `tdma` (29 checks passed) and on
`tdma_b` (30 passed, frozen 4 of 4 among them), and all eight own checks
passed. One requirement stays open in `signoff/pending`: the long-run write
rate of DR-4 (open items below). `make view-check` fails on two figures of
these layouts (below). `signoff run --release` has not been run on this
RTL. Release 1.0 (commit eb9ef41) carries the layouts of route_20.

## RTL freeze

The RTL is frozen at commit d67a474, the last change to `rtl/`; the
specification, section 10.1, lists every change since the first freeze at
1a39eb4 and the test that failed before it. The freeze synthesis has 93,948
cells (25,599 registers, 24 macros). The die of `tdma` measures 481.68 x
120.42 um (58,004 um2) and that of `tdma_b` 481.68 x 114.48 um
(55,143 um2); both are frozen, so a netlist change moves the utilization and
not the outline. The core fills each die (e5011b9), and `tdma_b` leaves
three rows empty under its north edge. After the freeze an RTL change needs
a reason from a report or a failing test, named in its commit.

## Targets against measured results

The figures below come from the clean `make signoff` at commit de94d1c
(run signoff_15, `runs/signoff_15.rst`): its own checks and the reports of
the checks of its two whole runs, unless the row names another run.
Timing rests on the SRAMs' typical-only views with a 10% derate, so every
SRAM path figure is an estimate, and so is IR drop, which takes the
macros' power from the limits.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| dma_clk setup, func | 1.0 ns at SS 0.63 V 100 C, 5% OCV, slack >= 0 | tdma +12.4 ps (SS), +153.5 (TT), +218.9 (FF); tdma_b +29.3 ps (SS), +172.4 (TT), +226.9 (FF); TNS 0 | slack check of signoff_15, 45 of 45 on both | met |
| Hold, func | slack >= 0 at SS and FF | tdma +29.5 ps (SS), +12.0 ps (FF); tdma_b +31.5 ps (SS), +11.9 ps (FF) | signoff_15 | met |
| Scan shift timing | 100 MHz, `scan_en` timed on its 4 ns budget | setup tdma +454.2 ps, tdma_b +381.6 ps (SS); hold +12.0 / +11.9 ps and reset removal +30.9 / +50.7 ps (FF); paths from `scan_en` +4,823 / +4,204 ps setup (slow) and +80.0 / +38.3 ps hold (fast) | signoff_15; `scan_en` paths from the router's timing of the final databases in the shift constraints, on a build whose final DEFs equal those of signoff_15 | met |
| Slew, capacitance | Liberty's limits | electrical check 13 of 13 items on both revisions | signoff_15 | met |
| Scan chains | full scan | 8 chains (1,243 fabric; 3,474 x 3 and 3,475 x 4 dma), the same flops in the same order in both revisions, flushed at 100 MHz on both final netlists | own checks of signoff_15 | met |
| Port-register skew | sign-off 50 ps; plan 30 ps at every corner | tdma -14.1 to +15.5 ps (slow), -13.8 to +25.8 (fast); tdma_b -25.2 to +24.2 ps (slow), -13.2 to +18.3 (fast) | own checks of signoff_15 (plan); clocks check of signoff_15: dma_clk 25.8 ps (tdma, FF) and 26.3 ps (tdma_b, SS) at most, fabric_clk 4.9 ps at most | met |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | 32.3 ps (tdma), 34.3 ps (tdma_b) | clocks check of signoff_15 | met |
| Static IR drop | within 3% per rail | tdma 2.91% (VDD) and 2.59% (VSS); tdma_b 2.70% (VDD) and 2.37% (VSS) | ir check of signoff_15 | met |
| Power | none stated | 196.1 mW (tdma) and 197.1 mW (tdma_b) at TT on the workload; 159.3 mW of it in the macros, from the limits' macro powers | power check of signoff_15 | estimate |
| Equivalence | final netlist equal to the RTL, scan held off | EQUIVALENT on both final netlists (own check); sign-off's equiv and rtl checks pass on both | own checks and signoff_15 | met |
| One netlist | tdma_b from the frozen netlist of tdma | sign-off's frozen check of tdma_b against the final DEF of tdma: logic, pin order and pins (north excepted) 4 of 4 | signoff_15 | met |
| Kept pins | south and west exact, north in order at their x | 2,745 pins as in the base (south 1,505, north 1,133, west 107), on the final DEFs | own checks of signoff_15 | met |
| Outline | 4:1, long edges N and S; frozen dies | 481.68 x 120.42 um (58,004 um2, limit 58,004); 481.68 x 114.48 um (55,143 um2, limit 55,143), unchanged | goals check of signoff_15 | met |
| Utilization | 42% start, about 47% after the strip, one point either side | 42.8% start, 44.8% placed (tdma); 46.8% start, 49.0% placed (tdma_b, three rows left empty under its north edge) | own checks of signoff_15; CI holds the starting figures | met |
| Signal layers | M1 to M7, power M8 and M9 | held by the floorplan check on both revisions and sign-off's routing check | CI run of f96935b; routing check of signoff_15 | met |
| SLVT share | at most 35% | 7.1% (tdma), 8.9% (tdma_b) of the final netlist | own checks of signoff_15 | met |
| Throughput | 0.99 lines per cycle each way | workload run: read 0.9999, write 0.9903; with R of every ready burst interleaved at random, reads of 2-line bursts 0.9989 and of 3-line bursts 0.9914, writes 1.0000; over a long run at the table's fault spacing writes reach about 0.989 (lines lost at each fault of the workload run, DR-4) | bench check of signoff_15; specification section 5 | workload and interleaved R met; long run not met (pending) |
| Write stall at a fault | T_resp + T_ats + R - HISTORY_DEPTH, 1,448 cycles on the workload, within 5% | 1,405 to 1,409 write lines lost at a read-page fault (three `fault_hold` phases, limit 1,520) | rates run in the bench check of signoff_15 | met for read faults; write faults not judged |
| Sustained burst rates | 1.0 with R in AR order and 0.99 with R interleaved (2 lines or more), 0.5 (1 line) | R in AR order: 1.0000 each way for 2-, 3- and 8-line bursts; four oldest ready bursts interleaved: reads 0.9996, 0.9982 and 0.9954, writes 1.0000; 1-line 0.5005 / 0.5000; first touch of fresh pages 0.9992 / 1.0000 (2-line rows), 0.9981 / 1.0000 (pages in one set) and 0.5001 / 0.5000 (1-line rows) | rates run in the bench check of signoff_15 | met |
| Translation hit to AR/AW | 6 cycles | 6 cycles (AR and AW) | registers run in the bench check of signoff_15 | met |
| Coverage | 90% of lines and branches | lines 99.3% (2,024 of 2,039), branches 99.0% (1,079 of 1,090) | coverage check of signoff_15 | met |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90.0%, one more proved equivalent, one set aside) and 20 of 20 control mutants | mutants check of signoff_15 | met |
| Cells | about 50,000 (corrected about 85,000 to 90,000) | 93,948 synthesized at the freeze (25,599 registers); 118,278 (tdma) and 117,166 (tdma_b) in the final layouts | synthesis at the freeze (d67a474); layout reports of signoff_15 | 4% above the corrected plan; within the sign-off limit of 100,000 |
| Macros | 24 | 24 | signoff_15 | met |
| Hand-off views | GDS, LEF, timing model and pin-order files of both revisions | all built by make handoff; LEF, Liberty and pin order committed, held by sign-off's rebuilt check (4 of 4 on both); view check within 8.9 ps on ports, but the minimum period of fabric_clk at slow reads 12.4 ps (tdma) and 10.6 ps (tdma_b) longer in the view than in the block, against 10 ps | signoff_15; make view-check on a build whose final DEFs equal those of signoff_15 | views met; view check not met on two figures |
| Sign-off | SIGNOFF PASS on both revisions, and every own check passing | SIGNOFF PASS tdma (29 passed) and tdma_b (30 passed), none failed; own checks 8 of 8; `signoff run --release` not run on this RTL | signoff_15 | met |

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
plan's 30 ps) failed.

Three flow changes then made the layouts of route_21 (`runs/route_21.rst`,
commit 1fd1e4a), which signoff_10 signed off with every own check passing:
the core inset of two rows, a last tree step that brings late port
registers forward, and a set-pin delay chain for each reset synchronizer
stage.

The RTL mends of the freeze at 664c4d7 changed the netlist, and the
layouts of both revisions were built again from it with the same flow.
The scan-shift constraints now time `scan_en` on its 4 ns port budget, and
CI holds the starting utilization to its band. The pins did not move: the
LEF abstracts and pin-order files equal those of 1fd1e4a, and only the
Liberty views changed (8e97e2a). Run signoff_12 (commit 0324670) signed
these layouts off on both revisions.

The mend of 8eb28a0 changed the netlist again. The layout of `tdma` was
built again with the same flow, and that of `tdma_b` with three rows left
empty under its north edge (038317b), which keeps its starting utilization
in its band. No signal pin moved: the pin-order files and the signal pins
of both LEF abstracts equal those of 1fd1e4a. The M9 supply pins of
`tdma_b` now end at its core's north edge, and the M8 strap that it had at
that edge is gone (a91d865). Run signoff_13 (commit a91d865) signed
these layouts off on both revisions.

The bank-set mend of d67a474 added 411 um2 of cells, and the core now
fills each die (e5011b9), so 2,590 of the 2,745 pins of each revision lie
up to 0.576 um along their edge from where the views of signoff_13 had them;
edges, layers, sizes and order are unchanged. The clock-tree stage's chain
reordering no longer moves a buffer that also feeds logic (0ed1b1d), the
clock-tree stage delays the reset input of each reset synchronizer's bypass
gate, which scan shift times, and the ECO aims setup at 10 ps (c1ecfca).
Run signoff_15 (commit de94d1c) signed these layouts off on both
revisions. No ECO script or patch of the earlier layouts is left unused by
the new ones; the variants of run arbiter_01 are kept beside its record,
outside the build.

The views of each revision are listed in the table below, with their sizes
from signoff_15. The pin-order file, the LEF abstract and the gzipped
Liberty views are committed in `views/`; the others are only built.

| View | tdma | tdma_b | Committed |
|---|---|---|---|
| GDS | 176.8 MB | 183.8 MB | no |
| LEF abstract | 0.52 MB | 0.52 MB | yes |
| Liberty, slow and fast | 7.1 and 7.1 MB (1.62 and 1.58 MB gzipped) | 7.2 and 7.2 MB (1.63 and 1.59 MB gzipped) | gzipped |
| Netlist | 26.6 MB | 25.9 MB | no |
| SPEF | 162.5 MB | 185.0 MB | no |
| SDC, func and shift | 1.2 and 4.5 MB | 1.3 and 4.5 MB | no |
| Pin order | 0.27 MB | 0.27 MB | yes |

`make view-check` on a build whose final DEFs equal those of signoff_15
fails on two figures: the minimum period of `fabric_clk` at the slow corner
reads 12.4 ps (`tdma`) and 10.6 ps (`tdma_b`) longer in the view than in
the routed block, against its 10 ps, on the pessimistic side of a 2.0 ns
period. Every port figure lies within 8.9 ps (table in the integration
notes, section 9, which says what was and was not traced of the cause).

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
  and every ready burst at random. An order built to send the lines of many
  bursts to one bank set would cost more, and no run tries one. 3-line
  reads in the interleave run keep 0.0014 to 0.0027 above 0.99 at seeds 1 to
  4. The bench's sustained and first-touch phases judge writes at 0.99 too,
  since one stated rate serves both directions of a phase; the ordered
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
  corner, which the Liberty views of both revisions give 12.4 ps (`tdma`)
  and 10.6 ps (`tdma_b`) longer than the routed blocks, against the check's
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
own checks do. On a clean clone of f96935b, with an empty HOME and no
environment but PATH, `.ci/run` passed 8 of 8 steps in 906 s. The layout
chain is the long one (synthesis 50 s, placement of both revisions 255 s,
floorplan check 27 s, early sign-off 554 s, equivalence 20 s); the function
checks (bench, coverage, mutants) took 593 s.
`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, descriptor and ordering outcomes.
- `doc/design_review.rst`: the review table of the plan and the run that covers each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
