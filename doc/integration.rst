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

The port timing assumes that the scratchpad cluster and the host-link bridge
launch and capture on ``dma_clk`` with external delays of 400 ps (north) and
450 ps (south), and the fabric with 1.0 ns on the west port. The block's port
registers on both long edges arrive close to the mean insertion delay of the
``dma_clk`` tree, so the chip tree can treat the block as one sink group. The
mean insertion delays from the clock pins to the registers, from
the routed layouts of run route_20 (``scripts/port_skew.tcl`` on the final
netlist and parasitics), are given in the table below with the spread of the
port registers about that mean.

.. table:: Mean insertion delay and port-register spread

   ============== ======== ========== ========== ======================
   Clock          Revision Slow       Fast       Port registers
   ============== ======== ========== ========== ======================
   ``dma_clk``    tdma     432.6 ps   242.7 ps   -22.2 to +21.4 ps slow,
                                                 -25.6 to +23.8 ps fast
   ``dma_clk``    tdma_b   482.6 ps   269.8 ps   -25.8 to +36.2 ps slow,
                                                 -16.0 to +23.2 ps fast
   ``fabric_clk`` tdma     209.7 ps   113.0 ps   within 3.2 ps
   ``fabric_clk`` tdma_b   189.2 ps   103.2 ps   within 3.4 ps
   ============== ======== ========== ========== ======================

One port register of ``tdma_b`` (``u_walker/u_read.queue_row[0][35]``)
arrives 36.2 ps after the mean at the slow corner, beyond the plan's 30 ps
and within sign-off's 50 ps.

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
The block keeps no memory of those requests, and a late response would be
taken for a new one.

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

In the B stepping the north edge is 5.94 um (22 rows, 5% of the 120.42 um
die height of ``tdma``) further south. South and west pins are at exactly the
same positions as in the base revision, and no west pin lies in the removed
strip. North pins keep their order and x positions and move south with the
edge. Both revisions have the same ports and the same timing model arcs. The
macros inside may sit differently.

5. Power
========

Power enters on M9 pins over the M8 and M9 mesh of the block. The chip grid
must connect to every M9 power pin. The block holds static IR drop within 3%
on each rail measured from its own pins, so the chip grid's drop to those pins
adds to it and must be budgeted at the chip level.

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

6. Latency and rate
===================

A burst whose translation hits reaches ``axi_arvalid`` or ``axi_awvalid`` 6
``dma_clk`` cycles after the walker emits it, when nothing contends. Each
direction moves one line per cycle for bursts of 2 lines or more with link and
ATS round trips up to 400 cycles. The conditions for the rate, and the write
stall after a translation fault, are given in the Carballo-TDMA specification,
section 5.

7. What the chip must guarantee
===============================

The block relies on the following behaviour of the chip and the host link:

* the host-link bridge is reset with the DMA domain and discards responses to
  requests from before the reset (section 3)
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

8. Hand-off views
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
while they differ from the views just built. None is committed yet, because
the layouts will change with the next netlist.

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
