.. ===========================================================================
.. place_01.rst    first placement of the integrated netlist
.. ===========================================================================

=========================================
Run place_01: first placement of the RTL
=========================================

1. Run
======

The first netlist of the integrated RTL (``build/synth/tdma.v``, sha256
``3a9a12d1``, 82,457 cells of which 24,812 registers, 24 macros) was taken
through floorplan and placement for both outlines with ``make floorplan
place`` and ``make place PNR_DESIGN=tdma_b``, on 8 pinned threads. Each
outline took about 90 s and less than 3 GB. The constraints were
``constraints/tdma_func.sdc`` at sha256 ``fa009f1a``.

2. Floorplan
============

The cell area, with every flop counted at the size of its scan flop, came to
15,160 um2, twice the plan's estimate of 7,500 um2. The outline grew with it,
as the floorplan script sizes it at 42% of the core that the macros leave, so
the channels are 1.675 times their planned widths. The outlines are given in
the table below.

.. table:: Outlines

   ======================== ==================== ====================
   Quantity                 tdma                 tdma_b
   ======================== ==================== ====================
   Die                      479.520 x 119.880 um 479.520 x 113.940 um
   Core                     477.360 x 117.720 um 477.360 x 111.780 um
   North strip              none                 22 rows, 5.94 um
   Utilization, floorplan   42.0%                45.6%
   Utilization, placed      44.0%                47.8%
   ======================== ==================== ====================

The placed utilization includes the port buffers, the scan_en tree and the
resizer's buffers. The floorplan and scan check (``scripts/check_floorplan.py``)
passed on both placed DEFs, the B stepping against the base DEF. It reported
2,745 pins kept, 24 upright macros with no cell in their keep-outs, and chains
of 1,241 (fabric_clk) and 3,362 or 3,363 registers (dma_clk).

3. Timing and congestion
========================

The figures after placement, before any timing repair and with ideal clocks,
are given in the table below. Hold is the fast corner.

.. table:: Placed design, slow corner

   ============================ ================== ==================
   Figure                       tdma               tdma_b
   ============================ ================== ==================
   dma_clk WNS                  -124.5 ps          -36.2 ps
   dma_clk TNS                  -36,699 ps         -131 ps
   fabric_clk WNS               224.6 ps           259.8 ps
   Hold WNS (fast)              -9.8 ps            -9.5 ps
   Global route overflow        2 tracks           14 tracks
   Tightest gcell               105%               105%
   ============================ ================== ==================

Of the 1,107 failing dma_clk endpoints, 867 start at the translation tag
macro's read data (``u_xlate/u_tag_ram``), through the tag compare and way
select into the translation slots and prefetch entries (worst path 1,062 ps
against 938 ps). Those registers sit under column C, about 50 um south of the
tag macro's pin edge, because they also take the ATS completion from the
south pins. Most others run from ``fabric_rst_n`` through the reset
synchronizer's asynchronous set and the test-mode bypass into the DMA
domain's synchronous resets, against the 1 ns ``set_max_delay`` on the reset
pins.

A trial ``repair_timing`` on the placed database, not saved, met setup on
both clocks (1,107 endpoints, 39,795 cells resized, 2,294 buffers inserted,
area -0.9%). The flow repairs after the clock tree (run cts_01), so no change
was made to the placement for these paths.

Congestion is low: 23.9% of the routing resource is used, and the one gcell
above capacity lies in the channel between columns B and C, where the pin
edges of the tag and data macros face each other.

4. Fixes before this run
========================

Scratch runs of the scripts on the macro wrappers found three faults, which
were mended before the first real run:

* the staging macros abutted in a stack, and the router found M4 spacing
  faults between them and at the stacked columns' joints, so stacked macros
  now keep 0.48 um (ten M4 tracks) apart;
* an upper staging macro whose origin was off the M4 track pitch left 650
  pins without an access point, so every macro origin lies on that pitch;
* replacing the flops by scan flops dropped the synchronizers'
  ``set_false_path -hold`` from the constraints written at the floorplan, so
  ``scan_swap.tcl`` reads them again after the swap. Five false paths are in
  ``3_place.sdc`` as in ``1_synth.sdc``.

5. Rerun place_02
=================

The scan_en tree of the first run left 64 trunk buffers on the port's net.
``scan_stitch.tcl`` now adds levels of 16 until the port drives 16 at most
(1,024 leaves, 64 and 4 above them), and the run was repeated with the same
netlist as place_02. The figures moved little: ``dma_clk`` WNS -123.3 ps and
TNS -36,145 ps for ``tdma``, -37.3 ps and -129 ps for ``tdma_b``, with no
global route overflow left for ``tdma`` and 19 tracks for ``tdma_b``. The
floorplan and scan check passed on both placed DEFs.

6. Early sign-off
=================

``signoff run signoff/tdma.toml --early`` on the placed DEFs of place_01 gave
SIGNOFF PARTIAL with every early check passed, for ``tdma`` as below and for
``tdma_b`` alike:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 14 s
           note: only taps were judged, by the rows and by the 91993 of 91993 cells that lie on one
   PASS  constrained  19 of 19 items passed, 240 s
   PASS  exceptions   3 of 3 items passed, 241 s
   PASS  sdc          23 of 23 items passed, 244 s

The taps of the channel rows therefore meet the rule. The timing figures come
from placement estimates with the typical-only SRAM views, and are estimates.
