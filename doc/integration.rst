.. ===========================================================================
.. integration.rst    Carballo-TDMA integration notes
.. ===========================================================================

================================
Carballo-TDMA integration notes
================================

1. Block
========

``tdma`` is a hard block with 24 macros, delivered as GDS, LEF, a timing model
and pin-order files for two revisions built from one netlist. ``tdma`` is the
base revision and ``tdma_b`` the B-stepping revision with the shorter
outline. The accelerator places one instance per host link. Ports and
registers are given in the Carballo-TDMA external interface.

2. Clocks
=========

The block needs the two clocks in the table below. They are asynchronous to
each other, and every crossing is inside the block.

.. table:: Clocks at the block pins

   ============== ========= =============== ================================
   Clock          Frequency Pin             Uncertainty assumed inside
   ============== ========= =============== ================================
   ``dma_clk``    1.0 GHz   middle of south 30 ps setup, 10 ps hold
   ``fabric_clk`` 500 MHz   west            60 ps setup
   ============== ========= =============== ================================

The block is specified at these frequencies only. Other frequencies, and
other ratios between the clocks, are outside its specification
(Carballo-TDMA external interface, section 2).

The port timing assumes that the scratchpad cluster and the host-link bridge
launch and capture on ``dma_clk`` with external delays of 400 ps (north) and
450 ps (south), and the fabric with 1.0 ns on the west port. The block's port
registers on both long edges arrive close to the mean insertion delay of the
``dma_clk`` tree, so the chip tree can treat the block as one sink group. The
mean insertion delays from the clock pins to the registers, from
the routed layouts of commit 708bf3a (``scripts/port_skew.tcl`` on the final
netlist and parasitics), are given in the table below with the spread of the
port registers about that mean.

.. table:: Mean insertion delay and port-register spread

   ============== ======== ========== ========== ======================
   Clock          Revision Slow       Fast       Port registers
   ============== ======== ========== ========== ======================
   ``dma_clk``    tdma     398.8 ps   230.8 ps   -16.7 to +23.8 ps slow,
                                                 -22.5 to +21.5 ps fast
   ``dma_clk``    tdma_b   489.2 ps   268.1 ps   -18.5 to +21.7 ps slow,
                                                 -15.2 to +17.7 ps fast
   ``fabric_clk`` tdma     114.2 ps   70.4 ps    within 4.2 ps
   ``fabric_clk`` tdma_b   180.9 ps   98.4 ps    within 4.1 ps
   ============== ======== ========== ========== ======================

Every port register of both revisions lies within the plan's 30 ps of the
mean at both corners. Sign-off's clocks check of signoff_16, at SS, TT and
FF, puts the farthest ``dma_clk`` port register of ``tdma_b`` 23.6 ps from
the mean, against its 50 ps, and the farthest ``fabric_clk`` port register
4.1 ps from it, against 100 ps. On the layout of ``tdma`` at 708bf3a that
check did not finish (run signoff_17); on the earlier layout of signoff_16
it read 22.8 ps and 4.4 ps.

In scan shift both clocks run at 100 MHz and ``test_mode`` and
``scan_en`` are 1. In functional operation both must be tied to 0.

3. Resets
=========

``dma_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time, alone or together, without a clock running. Each must be held low for
at least 32 ns with both clocks running, which covers the synchronizers and
one handshake between the domains. A fabric reset also resets the DMA domain.
While a domain is in reset no port behind it accepts a transfer.

The host-link bridge must be reset together with the DMA domain (by
``dma_rst_n`` or ``fabric_rst_n``), and must discard every R beat, B response,
ATS completion and page group response to a request issued before that reset.
The scratchpad's read port must in the same way return no read response to a
request issued before that reset, because ``spr_rsp_valid`` has no ready and
its latency is not bounded against the 32 ns reset. The block keeps no memory
of those requests, and a late response would be taken for a new one. The
AHB-Lite manager must be reset by ``fabric_rst_n``, and a transfer in progress
at its assertion is abandoned.

4. Pins and the B stepping
==========================

The pin edges are given in the table below.

.. table:: Pin edges

   ====== ============================================= ===========
   Edge   Interfaces                                    Layers
   ====== ============================================= ===========
   north  ``spw_``, ``spr_`` (about 1,130 pins)         M5, M7
   south  ``axi_``, ``ats_``, ``prq_``, ``dma_clk``,    M5, M7
          ``dma_rst_n`` (about 1,550 pins)
   west   ``ahb_``, ``irq``, scan, ``fabric_clk``,      M4, M6
          ``fabric_rst_n``
   east   none
   ====== ============================================= ===========

The 512-bit data pins on the north and south edges are in bit order and
aligned with the slices that store those bits. The pin-order files list every
pin with its edge, layer and position.

In the B stepping the north edge is 6.21 um (23 rows, 5% of the 123.12 um
die height of ``tdma``) further south. South and west pins are at exactly the
same positions as in the base revision, and no west pin lies in the removed
strip. North pins keep their order and x positions and move south with the
edge. Both revisions have the same ports and the same timing model arcs. The
macros inside may sit differently.

The dies of the current layouts (Carballo-TDMA specification, section 6.3)
are 10.8 um wider than those of signoff_15, and the base die is 2.7 um
taller, so every pin has moved from where the views of signoff_15 had it:
north and south pins by up to 10.8 um along their edge and west pins by up
to 2.5 um. Edges, layers, sizes and order are unchanged.

5. Power
========

Power enters on M9 pins over the M8 and M9 mesh of the block. The chip grid
must connect to every M9 power pin. The block holds static IR drop within 3%
on each rail measured from its own pins, so the chip grid's drop to those pins
adds to it and must be budgeted at the chip level.

The drop analysis feeds the block from flip-chip bumps above it: 16 um pads
25 um apart in two rows at y = 30 and 90 um, VDD and VSS in turn and
staggered from row to row, so that each rail has a bump every 50 um along a
row. Each pad feeds the M9 straps of its rail under it, at its centre and
6 um either side. The straps lie at x = 5.68 um (VDD) and 3.08 um (VSS) plus
multiples of 5.4 um, 91 a rail in both revisions, and both bump rows lie
inside the B stepping's height, so one bump pattern serves both. Strap
positions count from the die corner. The core of ``tdma_b`` ends nine rows
(2.43 um) below its north edge, so its M9 straps end there too. A chip that
feeds the block otherwise must redo the analysis.

Sign-off's IR-drop check read 2.30% on VDD and 2.01% on VSS for ``tdma``
(run signoff_17), with the worst point of both rails at the replay unit's
history register file (``u_replay/u_hist_rf0``), and 2.12% and 1.95% for
``tdma_b`` (run signoff_16), at the staging register files
(``u_staging/u_stage_rf6`` and ``u_stage_rf7``), each within the plan's 3%.
Its power check put the workload's power at TT at 198.4 mW (``tdma``) and
198.7 mW (``tdma_b``).

The macro powers used for the block's IR-drop analysis are given in the table
below. The cell power is taken from the workload activity at the first power
analysis.

.. table:: Macro power

   ========================= ===== ==== =====
   Macros                    Count Each Total
   ========================= ===== ==== =====
   fakeram_256x128 (reorder) 8     4 mW 32 mW
   other macros              16    2 mW 32 mW
   ========================= ===== ==== =====

Signals use M1 to M7 only. M8 and M9 over the block are taken by its grid and
are not available for chip routing.

6. Port budgets
===============

The block's constraints give each interface the external delays in the
table below, in both revisions, measured from the mean arrival of the
block's clock at its registers (section 2). The chip must meet them on its
side of each pin: a signal into the block must arrive no later than the
input budget after the clock edge at the block's registers, and a signal out
of the block is given the output budget to reach its capture register.

.. table:: Port budgets

   ============================ ============== ======== ======== ==========
   Interface                    Clock          Input    Output   Edge
   ============================ ============== ======== ======== ==========
   ``spw_``, ``spr_``           ``dma_clk``    0.40 ns  0.40 ns  north
   ``axi_``, ``ats_``, ``prq_`` ``dma_clk``    0.45 ns  0.45 ns  south
   ``ahb_``, ``irq``            ``fabric_clk`` 1.0 ns   1.0 ns   west
   scan, clock and reset pins   both           0.45 ns  0.45 ns  south, west
   every port in scan shift     both at 10 ns  4.0 ns   4.0 ns
   ============================ ============== ======== ======== ==========

Each input is driven through a BUFx4 and each output loaded with 5 fF in the
block's own timing. The resets are asynchronous and need no budget beyond
their minimum length (section 3).

7. Latency and rate
===================

A burst whose translation hits reaches ``axi_arvalid`` or ``axi_awvalid`` 6
``dma_clk`` cycles after the walker emits it, when nothing contends. Each
direction moves one line per cycle for bursts of 2 lines or more with link and
ATS round trips up to 400 cycles. The conditions for the rate, and the write
stall after a translation fault, are given in the Carballo-TDMA specification,
section 5.

8. What the chip must guarantee
===============================

The block relies on the following behaviour of the chip and the host link:

* the host-link bridge and the scratchpad's read port are reset with the DMA
  domain and return no response to a request from before the reset
  (section 3)
* the AHB-Lite manager is reset by ``fabric_rst_n`` (section 3)
* ATS completions, page group responses, scratchpad read responses and R and
  B beats are never back-pressured, and arrive only for requests the block
  made, at most one completion per ATS tag and one response per page group
* scratchpad read responses return in request order, at most one per cycle
* the AXI4 link keeps writes of ID 0 in issue order
* an ATS invalidation names one page, and a range is sent as one invalidation
  per page
* the host may hold a page group response until an invalidation is done, but
  must answer every page request eventually
* ``test_mode`` and ``scan_en`` are 0 in functional operation

9. Hand-off views
=================

``make handoff`` writes the views of both revisions from their final
layouts into ``build/views/REVISION/``. They are listed in the table below.
Both revisions hold the same netlist, so the LEF macro and the Liberty cell
are both named ``tdma``.

.. table:: Hand-off views

   ======================== ==================================================
   File                     Content
   ======================== ==================================================
   ``REVISION.gds``         layout merged with the kit's cells, SRAMs as empty
                            cells
   ``REVISION.lef``         abstract: outline, pins on M4 to M7 and M9,
                            obstructions over the used layers
   ``REVISION_slow.lib``    timing view at SS, 0.63 V, 100 C, also gzipped
   ``REVISION_fast.lib``    timing view at FF, also gzipped
   ``REVISION.v``           final netlist, tap cells left out
   ``REVISION.spef``        parasitics of the final layout
   ``REVISION_func.sdc``    constraints of the functional mode
   ``REVISION_shift.sdc``   constraints of scan shift
   ``REVISION_pins.tcl``    pin order, one ``place_pin`` command per signal
                            pin
   ``REVISION_clock.png``   picture of the ``dma_clk`` trunk
   ======================== ==================================================

The pin-order file lists the pins of each edge in order, south and north
from west to east and west from south to north, with layer, centre and
size. A chip floorplan can source it as it is. The supply pins on M9 are
not listed. ``make signoff`` holds the final layout of ``tdma_b`` to that
of ``tdma`` with the same script: south and west pins must be unchanged,
and north pins must keep their order, layer, size and x position.

The constraints of each mode are the block's own, read on the final
layout with both corners loaded and written out with every port delay
resolved. Each port delay names as its reference pin the register nearest
the mean clock arrival, so the block can be timed standalone in either
mode and at either corner with the netlist and SPEF alone. Note that
OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1, so in scan shift it leaves the registers behind the gates
untimed (23,988 endpoints of ``tdma`` on route_16). Sign-off times them.

The timing views are written with the clock's source latency at 0, so the
chip's tree supplies it, and without input drivers, so that no arc carries
the driver's delay. Each corner's view comes from a session with only that
corner's libraries loaded. Paths with ``-through`` or ``-to`` exceptions are
modelled without them, so the views can be tighter than the block is. Both
views use the one extraction of the final layout. The SRAM arcs inside rest
on typical-only views, as in the block's own timing.

The setup and hold arcs of the timing views carry the block's derates
(5%, 10% on the SRAMs), but the clock-to-output arcs carry none. The chip
must therefore apply its cell delay derate to the ``tdma`` instance too,
as the block's constraints do (0.95 early, 1.05 late), or each output path
reads about 5% of its delay optimistic on both setup and hold.

The pin order, the abstract and both timing views of each revision are
committed in ``views/REVISION/``, the timing views gzipped. ``make
update-views`` copies them there from ``build/views/``, and sign-off fails
while they differ from the views just built. The committed views are those
of the layouts of 708bf3a.

``make view-check`` times each view at its corner in a wrapper that holds
one instance of it, with the port budgets of the Carballo-TDMA
specification, section 8, and the drivers, loads and derates of the
block's constraints. The port budgets count from the arrival at the
block's reference register, late on setup paths and early on hold paths,
as in the block's own timing. The worst input and output slack of each
interface is compared with the same figure of the routed block, and with
sign-off's where a sign-off run of the same layout is there. A view fails
where a figure, or its minimum period, differs from the block's by more
than 10 ps. On the layouts of route_16 every port figure of both revisions
lay within 6.1 ps of the block's, and every minimum period within 4.5 ps
(run views_01).

The committed LEF, Liberty and pin-order views equal the ones built from
the layouts of 708bf3a byte for byte (sign-off's rebuilt check of
signoff_17 for ``tdma`` and of signoff_16 for ``tdma_b``, whose layout is
the same). ``make view-check`` on those layouts put every port figure of
both revisions within 9.1 ps of the block's and the minimum period of
``dma_clk`` within 2.3 ps, but that of ``fabric_clk`` at the slow corner
reads 13.8 ps (``tdma``) and 15.9 ps (``tdma_b``) longer in the view
than in the block, so the check fails on those two figures. The view is
the more pessimistic there, against a ``fabric_clk`` period of 2.0 ns.
Where the difference comes from was not traced. Most port differences are
about 2 to 3 ps: the views read output setup worse and input setup better
than the block, because the block times each port's net to its buffer on
its routed wires and the view lumps that net into the pin's capacitance.
The largest by revision and corner are given in the table below.

.. table:: Timing views against the routed blocks, layouts of 708bf3a

   ======== ====== ================================ ======================
   Revision Corner Largest port difference          Minimum period
   ======== ====== ================================ ======================
   tdma     slow   -9.07 ps (``axi`` in hold)       +13.83 ps (fabric_clk)
   tdma     fast   -3.42 ps (``ats`` in setup)      +6.72 ps (fabric_clk)
   tdma_b   slow   -3.73 ps (``prq`` in setup)      +15.94 ps (fabric_clk)
   tdma_b   fast   -3.05 ps (``prq`` in setup)      +7.68 ps (fabric_clk)
   ======== ====== ================================ ======================

The views of release 1.0 (route_20) lay within 4.3 ps on every port figure
and 4.7 ps on every minimum period.

The full table, with the model's and the block's slack of every interface,
direction and check, is written to ``build/view_check/table.txt``.

10. Open items
==============

The items below are open in both revisions and matter at the chip level.

* Every translation fault, of either direction, stalls younger writes for
  800 to 1,400 cycles until the oldest parked burst has been replayed
  (Carballo-TDMA design review, DR-4, and specification, section 5). The
  requirements allow a full history to stall writes only in fault storms.
  Reads go on. At the specification's fault spacing writes reach about 0.989
  lines per cycle over a long run, against 0.99.
* Every figure that involves an SRAM rests on the macros' typical-only
  timing views, derated by 10%, and the IR drop takes the macro powers of
  section 5 rather than a simulated figure.
* Reads reach one line per cycle when the host link returns the R beats of
  each burst back to back in AR order. With the beats of different IDs
  interleaved in the orders of the specification, section 5 (the four oldest
  ready bursts, every ready burst at random, and the deadline order that
  keeps round trips within 400 cycles), 3-line reads move 0.9929 to 0.999
  lines per cycle, so a bridge that interleaves can cost up to 0.7% of the
  read rate. An order built to send the lines of many bursts to one bank set
  would cost more, and no run tries one.
* The views have not been checked in a chip-level run.
