.. ===========================================================================
.. route_07.rst    both revisions from the netlist of commit a8a9c35
.. ===========================================================================

==============================================
Run route_07: both revisions to GDS at a8a9c35
==============================================

1. Run
======

The netlist of commit a8a9c35 (sha256 ``d8494a2c``, 90,833 cells, with the
reset synchronizers' kit-cell bypass and the cleared page-request type) was
taken from synthesis to a merged GDS for both outlines with ``make final``
(and ``PNR_DESIGN=tdma_b``), on 6 pinned threads, in a work folder of its own
(``build/flow_final``). ``tdma`` took 3 min 0 s and ``tdma_b`` 3 min 49 s.
Its grid and clock hooks are those of run route_06.

2. Results
==========

The router's figures after routing are given in the table below. Setup is
at the slow corner, hold at the fast corner, both with the typical-only SRAM
views derated by 10%.

.. table:: route_07 from the flow

   ============================ ================ ================
   Figure                       tdma             tdma_b
   ============================ ================ ================
   dma_clk setup WNS / TNS      +17.5 / 0 ps     -15.8 / -19.8 ps
   dma_clk hold WNS (fast)      +10.1 ps         +10.1 ps
   fabric_clk setup WNS         +314.7 ps        +316.0 ps
   Cells, with hold cells       111,765          113,284
   Cell area                    17,564 um2       17,695 um2
   Utilization, final           47.1%            51.4%
   Detailed route violations    0                0
   Antenna violations           0                0
   ============================ ================ ================

``tdma`` meets both clocks in the router's estimate. ``tdma_b`` misses setup
at two ``dma_clk`` endpoints by up to 15.8 ps; no ECO stage was run on it in
this session, and sign-off was not run on either layout of this run.
