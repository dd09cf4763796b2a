.. ===========================================================================
.. route_09.rst    scan_en slew, the ECO stage and port-register skew
.. ===========================================================================

=======================================================
Runs route_09 to route_13: ECO stage and port registers
=======================================================

1. Runs
=======

Each run took both revisions (or ``tdma`` alone) from synthesis to a merged
GDS with ``make final`` on 8 pinned threads, about 3 to 4 minutes a
revision. The runs are listed in the table below.

.. table:: Runs of this record

   ======== ======== ======= ====================================================
   Run      Commit   Netlist Change
   ======== ======== ======= ====================================================
   route_09 2d5f516  d8494a2c the flow of route_07 on the current scripts
   route_10 5263ce0  d8494a2c scan_en free for the layout's repairs, ECO stage
   route_11 1a2962c  d8494a2c routed tree evened out in the ECO (``tdma`` only)
   route_12 36d8e42  a767b6d9 per-direction dispatch and the fill-way fix
   route_13 5ace1f7  a767b6d9 port registers moved to leaves near the mean
                             (``tdma`` only; ``tdma_b`` keeps route_12)
   route_14 8574b4a  a767b6d9 the moves taken out again (``tdma`` only)
   ======== ======== ======= ====================================================

2. Slew on the scan_en tree
===========================

The timing checks of sign-off on the layouts of route_09 found pins over the
0.32 ns slew limit at the slow corner, 23 in ``tdma`` and 10 in ``tdma_b``:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst scan_en_trunk1_20/A 0.4348 ns (at most 0.32)

Every one lay on the ``scan_en`` tree. The trunk buffer ``scan_en_trunk2_1``
had been sized down to BUFx2 and drove 49 fF. The functional constraints hold
``scan_en`` at 0, so the router's repairs saw a constant net, neither timed
nor limited it (0 violations in the router's own count, 10 once the case
analysis was lifted). The clock-tree hook and the ECO now lift it and make
the paths from ``scan_en`` false, since the pin is static in the functional
mode and sign-off times it in scan shift. The electrical check of the whole
run signoff_01 then passed with 13 of 13 items.

3. ECO stage
============

``make eco`` runs ``flow/eco.tcl`` on the router's database before fillers
(``5_2_route``) and writes ``5_4_eco``, which the final stage takes in place
of ``5_route``. It times the design on extracted wires, evens out the routed
tree, and repairs slew, capacitance, setup and hold with routing after each
round. In route_13 only, it also moved port registers (section 4). Its figures, from the router's own
extraction, are given in the table below (setup at the slow corner, hold at
the fast corner).

.. table:: ECO figures, dma_clk

   ======== ======== ================= ================= ===================
   Run      Revision Before (setup/hold) After (setup/hold) Port registers
   ======== ======== ================= ================= ===================
   route_10 tdma     +41.3 / +4.6 ps   +40.8 / +12.4 ps  not moved
   route_10 tdma_b   +24.9 / -0.2 ps   +24.7 / +12.0 ps  not moved
   route_11 tdma     +41.3 / +4.6 ps   +33.4 / +12.5 ps  not moved
   route_12 tdma     +38.8 / +2.1 ps   +38.8 / +12.5 ps  not moved
   route_12 tdma_b   +18.8 / +8.1 ps   +19.5 / +12.5 ps  not moved
   route_13 tdma     +38.8 / +2.1 ps   +38.8 / +12.4 ps  103 moved
   ======== ======== ================= ================= ===================

The router's estimate after global routing had ``tdma_b`` at -9.0 to -9.7 ps;
extracted, it meets setup, so the ECO made no setup change there.

4. Port-register skew
=====================

Sign-off holds registers on port paths within 30 ps of their clock's mean
arrival at every corner, and ``scripts/port_skew.tcl`` measures the same on
the final netlist and SPEF. Its results on each layout are given in the
table below.

.. table:: Worst dma_clk port register from the mean

   ======== ======== ============ ============ ==========================
   Run      Revision Slow corner  Fast corner  Over 30 ps (slow / fast)
   ======== ======== ============ ============ ==========================
   route_10 tdma     +37.1 ps     +18.1 ps     21 / 0
   route_11 tdma     +15.4 ps     -20.1 ps     0 / 0
   route_12 tdma     +39.2 ps     +39.6 ps     108 / 72
   route_12 tdma_b   +25.9 ps     +25.4 ps     0 / 0
   route_13 tdma     +31.2 ps     +29.1 ps     37 / 0
   route_14 tdma     +39.2 ps     +39.6 ps     108 / 72
   ======== ======== ============ ============ ==========================

In route_11 the routed tree repair (``repair_clock_tree -max_skew 30``) kept
one round and brought every port register within 16 ps. On the netlist of
route_12 it undid its only round, because hold fell to -2.2 ps, and the late
registers stayed: whole leaves of the issuer (``clknet_leaf_138`` to ``143``,
``159``, ``179``, ``403`` to ``410``) arrive 30 to 40 ps after the mean. The
ECO now moves each port register more than 22 ps from the mean to the
nearest leaf of the free tree, within 80 um, whose registers arrive up to
10 ps ahead of the mean. Registers behind a clock gate are left alone, and
none is moved behind one. 103 registers moved. 20 found no such leaf within
reach, and some moved registers came out late through the longer wire, so
37 remain over 30 ps at the slow corner (worst 31.2 ps,
``u_issuer/drop_full[4]``). A second pass and a reach of 150 um were tried;
the moved registers overloaded their new leaves and the worst came out at
74.2 ps, so they were left out.

The whole run signoff_03 on route_13 then failed its clocks check on clock
pin slew at the typical corner, which sign-off limits to 60 ps on ASAP7:

.. code-block:: text

   fail slew/func/TT: 101.53 ps (at most 60), u_issuer/commit_addr[4]$_DFFE_PP_/CLK; 113 of 25157 pins over

The pins over are those of the moved registers, at the end of clock wires up
to 80 um long. The same run passed its port-register check, whose window on
ASAP7 at 1 ns is 50 ps (5% of the period), at 31.9 ps. The moves were
therefore taken out of the ECO (route_14). Without them the worst register
clock slew at TT is 35.9 ps, with no pin over 60 ps, and the port registers
lie up to 39.2 ps from the mean, which meets sign-off's 50 ps and misses the
30 ps of the plan. The miss stands in ``signoff/pending``.

5. What was not done
====================

No whole run was made on route_14. A leaf-level fix for the late leaves of
the issuer (moving them a stage up the tree, or a tree built with the
issuer's port registers as a group of their own) was not tried.
