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

![tdma after placement, run route_07 (commit a8a9c35)](runs/tdma_place.png)

**Status: not signed off.** Both revisions reach a routed, merged GDS, and
the bench, the mutant bars, the floorplan and scan checks, equivalence of the
placed netlist and the early sign-off pass in CI. The throughput goal, the
port-register skew at the slow corner, the B stepping's setup, and the whole
sign-off run remain open, each listed in `signoff/pending` with its figure.
The RTL is not frozen.

## Targets against measured results

The figures below come from the runs named in each row. Figures from the
router are its own estimates; figures from sign-off come from the whole run
recorded in `runs/`. Timing rests on the SRAMs' typical-only views with a
10% derate, so every SRAM path figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dma_clk setup, func | 1.0 ns at SS 0.63 V 100 C, 5% OCV, slack >= 0 | +40.5 ps (SS), +192.4 (TT), +253.0 (FF) | sign-off of route_06 (netlist of commit 3e543fb) |
| Hold, func | slack >= 0 at SS and FF | dma_clk +22.3 ps (SS), +3.9 ps (FF) | sign-off of route_06 |
| fabric_clk setup | 2.0 ns, slack >= 0 | +337.7 ps (SS) | sign-off of route_06 |
| Scan shift timing | 100 MHz | -4.075 ns at SS on 4 reset-pin paths of route_06: an SDC fault, fixed in commit 8461786 (early sign-off passes), whole run not repeated | sign-off of route_06 |
| Scan chains | full scan | 8 chains (1,241 fabric; 3,404 to 3,405 dma) flushed at 100 MHz | `make scan_shift`, runs/function_01.rst |
| Port-register skew | within 30 ps of the mean | 32.6 ps at SS (u_issuer/skid_full): open | scripts/port_skew.tcl, runs/own_checks.rst |
| Static IR drop | within 3% per rail | VDD 2.76%, VSS 2.62% at 194.1 mW | sign-off of route_06 |
| Outline | 4:1, long edges N and S | 482.4 x 120.7 um (tdma), 482.4 x 114.75 um (tdma_b) | route_06, route_07 |
| Utilization | 42% start, about 47% after the strip | 43.7% placed (tdma), 47.5% placed (tdma_b) | route_06 |
| Signal layers | M1 to M7, power M8 and M9 | held by the floorplan check | `scripts/check_floorplan.py` in CI |
| SLVT share | at most 35% | 1.9% of the routed netlist | runs/own_checks.rst |
| Throughput | 0.99 lines per cycle each way | 0.9894 read, 0.9895 write: open | bench workload, commit 3e543fb |
| Translation hit to AR/AW | 6 cycles | 6 cycles | bench registers run |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | commit 06589d5 |
| Cells | about 50,000 | 90,833 synthesized (corrected plan about 90,000) | commit a8a9c35 |
| Macros | 24 | 24 | synthesis |
| B stepping setup | slack >= 0 | -15.8 ps at 2 endpoints (router): open | route_07 |
| Sign-off | SIGNOFF PASS on both revisions | not reached | runs/route_06.rst |

## Open items and known conflicts

- The requirements say that a full write history stalls younger writes only
  during fault storms. Under the replay rules any parked burst, a read or a
  write, makes new writes reserve history until the oldest parked burst is
  replayed, so every fault stalls writes for about the page response time plus
  one ATS round trip (design review DR-4). Because descriptors start in
  submission order, reads queued behind a held write wait too. The workload
  therefore measures 0.9894 and 0.9895 lines per cycle against 0.99.
- Reads of 2- and 3-line bursts run at 0.57 lines per cycle against the
  specification's 1.0; the cause has not been traced.
- The design measures 90,833 cells against the planned 50,000; the
  specification gives the corrected plan and the cells by unit.
- The block is flat: there is no hierarchy to time flat, and no partition
  views are built.
- The whole sign-off run of route_06 and its findings are recorded in
  `runs/`; no whole run was made on the layouts of route_07.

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
| `make signoff` | the whole build to GDS and the whole sign-off |

The test command is `make ci`. `build/` holds every generated file and
may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers, descriptor and ordering outcomes.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
