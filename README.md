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

![placed tdma](runs/tdma_place.png)

**Status: not signed off.** See the table below and `signoff/pending`.

## Targets against measured results

TABLE

## Building

The tools needed are listed in `tools/README.rst`, together with the step
each one runs. The sign-off command `signoff` is a needed tool.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make bench` | the testbench runs, as sign-off runs them |
| `make synth` | synthesis at the slow corner, cells by unit |
| `make place`, `make cts`, `make route`, `make final` | the layout stages |
| `make eqcheck` | equivalence of the synthesized netlist with the RTL |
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
