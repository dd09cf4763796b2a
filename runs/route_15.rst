.. ===========================================================================
.. route_15.rst    late dma_clk subtree and port-register skew
.. ===========================================================================

==========================================
Run route_15: late subtree of the dma_clk tree
==========================================

1. Cause
========

On route_14 the own port-register check read 39.2 ps (slow) and 39.6 ps
(fast) against the 30 ps of the plan's floorplan section. The late port
registers were not scattered. Every one of them hung below
``clkbuf_4_12_0_dma_clk``, a buffer with a single load
(``clkbuf_5_14_0_dma_clk``) that the tree builder had put in series to delay
a subtree it took to be early. The subtrees of the tree at the slow corner,
from the routed database's extracted wires, are summarized in the table
below (offsets from the mean of all 23,912 register clock pins).

.. table:: Subtrees of route_14 at the slow corner

   ======================== ========= ======== ============== ===========
   Buffer                   Registers Mean     Port registers Input
   ======================== ========= ======== ============== ===========
   clkbuf_2_1__f (BUFx4)    4,752     +13.9 ps -16.3 to +39.2 -342.7 ps
   clkbuf_4_12_0 (BUFx12f)  2,577     +32.0 ps +29.5 to +39.2 -232.8 ps
   clkbuf_6_36_0 (BUFx24)   1,361     +37.6 ps +35.1 to +39.2 -134.9 ps
   clkbuf_6_35__f (BUFx12f) 960       +32.2 ps +29.5 to +33.3 -158.6 ps
   clkbuf_4_8_0 (BUFx6f)    1,716     +0.6 ps  +19.8 to +22.3 -238.0 ps
   ======================== ========= ======== ============== ===========

The other level-4 buffers take their inputs at -232 to -239 ps, so the tree
is balanced down to that level. Below it the subtree of ``clkbuf_6_36_0``
has two stages of 67 and 75 ps (nets of 78 and 60 um), where the rest of
the tree has 35 to 50 ps a stage.

2. Fix
======

``flow/clock_late.tcl``, run by the ECO stage after the routed tree repair,
acts only on subtrees with a port register beyond 30 ps:

1. The series buffer ``clkbuf_4_12_0`` comes out (slow corner: its delay
   is 30.9 ps, and the subtree moves about 27.6 ps against the mean).
2. At the fast corner the cells of that subtree gain less and its wires
   the same, so the subtree of ``clkbuf_6_36_0`` stayed 27.3 to 31.2 ps
   late. Its 58 tree buffers take the LVT flavor of the same cell, which
   changes no wire.

Three other steps were tried on the ECO database and dropped. They are
listed in the table below, with the fast-corner port-register range that
each left (before: -15.2 to +31.8 ps).

.. table:: Steps tried and dropped

   ==================================================== ===================
   Step                                                 Result
   ==================================================== ===================
   double-width wires on the nets of clkbuf_5_14_0 and  -15.4 to +36.1 ps
   clkbuf_6_36_0
   the same two nets on M6 and M7                       -15.4 to +35.5 ps
   LVT on the whole subtree of clkbuf_5_14_0            slow setup 2.3 ps
                                                        after repair
   ==================================================== ===================

The step moves port registers earlier, and the input paths into them lose
setup: the ECO's slow-corner figure fell from 38.8 ps to 8.7 ps on the input
``spw_ready``. Where the step changed the tree, the ECO now repairs setup to
15 ps, which resized one cell. On ``tdma_b`` no port register lies beyond
30 ps (25.9 and 25.4 ps), the step changes nothing, and its ECO database is
bit-identical to that of route_12.

3. Result
=========

The figures before and after are given in the table below. Port-register
skew comes from ``scripts/port_skew.tcl`` on the final netlist and SPEF,
clock slew from a timing run at the typical corner on the same files, and
the ECO's slack from its log (extracted wires).

.. table:: route_14 and route_15 (tdma)

   ================================ ============== ==============
   Figure                           route_14       route_15
   ================================ ============== ==============
   port-register skew, slow         39.2 ps (108)  26.5 ps (0)
   port-register skew, fast         39.6 ps (72)   20.0 ps (0)
   worst register clock-pin slew,   35.9 ps        35.9 ps
   typical
   ECO setup slack, slow            38.8 ps        17.0 ps
   ECO hold slack, fast             12.5 ps        12.5 ps
   hold buffers added by the ECO    937            1,023
   cell area                        17,618.2 um2   17,618.4 um2
   ================================ ============== ==============

The counts in brackets are port registers over 30 ps. The stage report,
which times the routed database on global-route estimates rather than
extracted wires, reads 0.1 ps of setup at the slow corner (route_14:
19.2 ps), the figure in the run table. A sign-off run of the slack and
electrical checks alone on route_15 read +21.3 ps of setup and +12.1 ps of
hold, with 13 of 13 electrical items passed. Over the 25,157
register clock pins no pin is over the 60 ps limit. The SRAM clock pins
reach 49.0 ps.
The run was made at commit 29057f0 on 8 pinned threads (4 min 20 s).
