.. ===========================================================================
.. cts_01.rst    first clock trees of tdma and their hold repair
.. ===========================================================================

====================================
Runs cts_01 to cts_04 and route_01
====================================

1. Runs
=======

The placement of run place_01 (``tdma``) was taken through the clock tree
with ``make cts``, three times, and the last through routing with ``make
route``. The clock-tree step builds the tree, reads the constraints again
with ``::clock_tree_built`` set, so that the port delays count from the mean
arrival of each clock at its registers, and then repairs setup and hold
(``flow/cts_post.tcl``).

2. cts_01: skew spent on setup
==============================

With the stock tree arguments the ``dma_clk`` tree came out unbalanced, with
latencies from 283.2 to 444.6 ps (161.5 ps of skew). Hold then failed at
17,691 endpoints, and hold repair stopped at its buffer limit after 20,676
buffers (the router's log lines are kept in ``tools/``).

The tree builder spends skew on setup unless it is bounded. The skew broke
the 30 ps that the port registers are allowed around the mean, and hold
repair ran out of buffers, so hold may have been left unmet. The tree is now
built with its skew bounded at 30 ps, set where the make include in
``tools/`` starts the flow.

3. cts_02 and cts_03: hold margin
=================================

With the bound the skew fell to 26.0 ps (latency 430.7 to 456.6 ps), but
hold repair still padded most scan paths. The scan paths join neighbouring
flops with no logic, so their hold slack at the fast corner lies close to the
10 ps uncertainty plus the skew, under the 20 ps repair margin. The margin
was lowered to 10 ps, which still covers the 4 to 6 ps by which hold reads
worse when the block is timed flat at the top. The figures are given in the
table below.

.. table:: Clock-tree runs of tdma

   ========= ============== ========= ============== ============ =========== ===========
   Run       Tree arguments Hold      dma_clk skew   Hold cells   dma_clk WNS Utilization
                            margin
   ========= ============== ========= ============== ============ =========== ===========
   cts_01    stock          20 ps     161.5 ps       20,676 (cap) -1.6 ps     49.5%
   cts_02    skew 30 ps     20 ps     26.0 ps        20,662 (cap) 12.3 ps     49.7%
   cts_03    skew 30 ps     10 ps     26.0 ps        18,904       4.9 ps      49.2%
   ========= ============== ========= ============== ============ =========== ===========

Before repair in cts_03, 4,419 endpoints failed hold at the fast corner, 1,737
of them scan inputs and the rest data pins of registers and SRAMs (down to
-50 ps). Hold met at both corners after repair (10.0 ps at the fast corner).

4. route_01
===========

cts_03 routed with no violation from the router's checker, 2 tracks of global
route overflow, and 3,392 more hold cells from the repair after global
routing. Slack estimated from the global route is 16.5 ps for ``dma_clk`` and
10.3 ps for hold at the fast corner, at 50.0% utilization.

5. cts_04
=========

The clock tree of place_02 (section 5 of run place_01's record) gave 25.4 ps
of skew, 19,850 hold cells, 0.1 ps of setup slack for ``dma_clk`` and 9.6 ps
of hold slack at the fast corner, at 49.5% utilization.

6. Open
=======

About 19,000 hold cells remain, some 1,400 um2. The SRAM clock pins still
hang on the register tree, and no branch of their own was built for them
(DR-11). The timing here is the router's estimate with the typical-only SRAM
views, not sign-off's, and the B stepping was not clocked or routed.
