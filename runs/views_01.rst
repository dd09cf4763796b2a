.. ===========================================================================
.. views_01.rst    hand-off views of route_16 against the routed blocks
.. ===========================================================================

=====================================================
Hand-off views of route_16 against the routed blocks
=====================================================

1. Run
======

The views of both revisions were written by ``make handoff`` from the final
layouts of route_16, and ``make view-check`` timed each timing view in a
one-instance wrapper against the routed block at the same corner. Each
session had one corner's libraries loaded. The sign-off column of the table
comes from sign-off's slack runs on the same two layouts.

2. First wrapper
================

The first wrapper set no derates and took the reference register's early
arrival for output setup and its late arrival for output hold. Every output
row then read 24 to 32 ps worse than the block, on setup and hold alike.
The block's reports showed two causes.

* The block's timing takes the reference register's late arrival for
  output setup and its early arrival for output hold, as it does for the
  launch of inputs. On ``axi_wstrb[5]`` of ``tdma`` at the slow corner the
  required time counts from 1483.32 ps, the late arrival plus the period.
* The view's clock-to-output arcs carry no derate, while its setup and hold
  arcs do. Two slow views of ``tdma`` written with and without the
  ``set_timing_derate`` lines have equal clock-to-output tables, and setup
  tables that differ (41.77 against 23.37 ps in the first entry of one).

The wrapper now takes the reference register's arrivals as the block does
and sets the block's derates, which reach only the clock-to-output arcs.
The Carballo-TDMA integration notes, section 8, tell the chip to derate
the block instance as well.

.. table:: Output rows of tdma at the slow corner, model less block

   ================ ============= =========
   Row              First wrapper Now
   ================ ============= =========
   axi out setup    -24.49 ps     -3.24 ps
   axi out hold     -30.84 ps     +2.18 ps
   spw out setup    -27.78 ps     -3.65 ps
   spr out hold     -29.19 ps     +2.42 ps
   ================ ============= =========

3. Result
=========

Every port figure of both revisions at both corners lies within 6.1 ps of
the block's, and every minimum period within 4.5 ps. Two rows differ by
more than 5 ps, both input hold on ``axi_`` at the slow corner. Their ports
reach input buffers far from the pin, so the block times the port's driver
into a long routed net where the view has a lumped pin capacitance.

.. table:: Rows over 5 ps

   ======== ================ ======== ======== ========== =========================
   Revision Port             View     Block    Difference Input buffer from the pin
   ======== ================ ======== ======== ========== =========================
   tdma     ``axi_rid[0]``   63.59 ps 57.49 ps +6.10 ps   115 um
   tdma_b   ``axi_wready``   66.52 ps 72.32 ps -5.80 ps   69 um
   ======== ================ ======== ======== ========== =========================

On ``axi_rid[0]`` the driver's delay into the routed net is 42.95 ps early
in the block, and 30.20 ps into the view's pin.

4. Views that must fail
=======================

The fast view of ``tdma`` written with both corners loaded has the same
clock-to-output and check arcs as the good one. Only its minimum periods
are the slow corner's (983.29 ps for ``dma_clk``, against 604.38). The
check therefore compares minimum periods too, and fails that view on both
clocks by 379 and 483 ps. The slow view of ``tdma`` checked against the
block of ``tdma_b`` fails on 18 port rows and both periods. A view written
with the driving cells left in the constraints equals the good view.

5. Not checked
==============

The views were not read by a chip-level run. The clock-tree-path and pulse
width arcs of the views are not compared, and sign-off's input figures
cover only the ports whose path is the worst at its register.
