.. ===========================================================================
.. route_06.rst    power grid, static drop and the final layouts
.. ===========================================================================

====================================================
Runs route_04 to route_06: power grid and sign-off
====================================================

1. Runs
=======

route_04 and route_05 rebuilt the netlist at sha256 ``7ec9ead1`` from the
floorplan in a scratch work folder, each with a changed power grid and the
clock-tree hook of run route_03 (record route_02). route_06 is ``make final``
in ``build/flow/tdma`` on the netlist at sha256 ``9da1c4e5``, which synthesis
wrote at 06:11 with the reset synchronizers' new test bypass. It took 3 min
14 s on 8 pinned threads, floorplan to merged GDS. The B stepping was built
the same way with ``make final PNR_DESIGN=tdma_b`` in 3 min 24 s.

2. Supply feed
==============

The block is fed through its M9 straps, which are its supply pins. For the
drop analysis sign-off feeds them from flip-chip bumps above the block:
16 um pads 25 um apart in two rows (y = 30 and 90 um), VDD and VSS in turn
and staggered from row to row, so that each rail has a bump every 50 um
along a row. Each pad feeds the straps of its rail that lie under it
(``[power] sources`` in the sign-off configuration). The macros carry the
specification's 4 mW (256x128) and 2 mW (others).

3. Static drop
==============

Sign-off of route_02 measured 191.4 mW and failed the 3% limit on both
rails:

.. code-block:: text

   FAIL  ir ...
           fail drop/VDD: 11.818 % (at most 3), 82.7 mV at u_replay/u_hist_rf0/u_mem (181.024, 110.784)
           fail drop/VSS: 11.24 % (at most 3), 78.7 mV at u_replay/u_hist_rf0/u_mem (181.024, 110.016)

The worst points were the two history register files in column D and the
staging register files, and cells beside the staging stacks at the east end
dropped 6%. With every M9 strap fed at its full length, so that nothing was
lost along M9, the drop still read 10.1%. It therefore lay below M9, in the
thin straps that reach the register files: M5 straps of 0.12 um at 2.7 um
over the macros, which met M6 only every 10.8 um, and M7 every 21.6 um.

The grid was changed in two steps. For a quick reading of each, the solver
that sign-off had run on route_02 was run again on the new layout, with
route_02's instance power (so these figures are estimates). The results are
given in the table below.

.. table:: Worst static drop on VDD

   ========= ============================================== ================== ===========
   Layout    Grid                                           Bumps              All M9 fed
   ========= ============================================== ================== ===========
   route_02  M5 0.12 um at 5.4 um (2.7 um over macros),     11.82% (sign-off)  10.06%
             M6 at 10.8 um, M7 at 21.6 um, M8 and M9 at
             10.8 um
   route_04  M6 at 5.4 um, M7 at 10.8 um, M5 over macros    4.05%              2.56%
             0.216 um wide
   route_05  as route_04, with M8 and M9 at 5.4 um and M5   2.71%              not run
             over macros at 1.35 um
   ========= ============================================== ================== ===========

route_06 has the grid of route_05. Sign-off of its power and drop
(``--only power,ir``) measured 194.1 mW on the workload at the typical corner
and passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1566 s
           drop/VDD: 2.7643 % (at most 3), 19.3 mV at u_replay/u_hist_rf0/u_mem (181.996, 111.312)
           drop/VSS: 2.6179 % (at most 3), 18.3 mV at u_replay/u_hist_rf0/u_mem (181.996, 110.544)

The history register files still set the worst point, with 0.24 points of
margin.
The global route of route_05 stayed within 13 gcell edges over the adjusted
capacity, against 12 for route_02, and detailed routing found no violation.

4. Final layout figures
=======================

The figures of route_06 from the flow are given in the table below. Setup
and hold are the router's estimates after global routing.

.. table:: route_06 (tdma) from the flow

   ================================== ====================================================
   Figure                             Value
   ================================== ====================================================
   Die                                482.382 x 120.690 um
   Placed utilization                 43.7%
   Final utilization                  47.3% (17,434 um2 of cells)
   dma_clk latency, tree              419.0 to 439.9 ps (skew 21.0 ps), slow corner
   fabric_clk latency, tree           231.1 to 237.1 ps (skew 6.1 ps), slow corner
   SRAM clock pins from register mean -83.7 to -7.7 ps (slow), -48.5 to -7.5 ps (fast)
   Hold cells                         8,472 at the tree, 2,873 after global routing
   dma_clk WNS, slow                  14.0 ps
   Hold WNS, fast                     11.1 ps
   Global route                       66 gcell edges over the adjusted capacity
   Detailed route violations          0
   ================================== ====================================================

The floorplan and scan check passed on the placed DEF. On the final DEF it
reports the utilization only, which the repairs raise past the floorplan's
5% band, as expected.

5. Sign-off of route_06
=======================

One whole sign-off run (``signoff run signoff/tdma.toml --out build/so_full
-j 4``) was started on route_06 at 06:20. Its timing audit and simulation
steps ran one after another, and at 07:40 it had judged the checks below. Its
other checks (mutants, gatesim, rtl, drc, clocks, sdc, constrained,
exceptions, levels, goals, record) had no verdict yet, so the run gives no verdict in this record. Power and drop were
judged in a run of their own (section 3). No ``runs/signoff.csv`` exists yet,
so the record check cannot pass until a whole run is made with ``--record``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 775 s
   PASS  equiv        6 of 6 items passed, 1087 s
   PASS  crossings    6 of 6 items passed, 2932 s
   PASS  parasitics   3 of 3 items passed, 3101 s
   FAIL  electrical   12 of 13 items passed, 3101 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_wready
   FAIL  slack        42 of 45 items passed, 3108 s
           fail setup/shift/SS: -4.075 ns (at least 0), fabric_rst_n to u_frontend/u_cpl_ack_sync/sync_meta$_SDFF_PP0_/D; 4 of 53463 endpoints miss, by 16.14 ns in all
           fail setup/shift/TT: -3.7463 ns (at least 0), fabric_rst_n to u_frontend/u_cpl_ack_sync/sync_meta$_SDFF_PP0_/D; 4 of 53463 endpoints miss, by 14.9 ns in all
           fail setup/shift/FF: -3.5684 ns (at least 0), fabric_rst_n to u_frontend/u_cpl_ack_sync/sync_meta$_SDFF_PP0_/D; 4 of 53463 endpoints miss, by 14.23 ns in all
   PASS  corners      11 of 11 items passed, 3109 s
   PASS  coverage     3 of 3 items passed, 4033 s
   PASS  bench        16 of 16 items passed, 4272 s
   PASS  power        4 of 4 items passed, 4272 s
   PASS  routing      6 of 6 items passed, 4518 s
   PASS  ir           2 of 2 items passed, 4728 s
   PASS  macros       23 of 23 items passed, 4851 s

The worst slack of each clock, read from the run's path reports, is given in
the table below. The functional mode meets setup and hold at every corner.

.. table:: route_06 slack from sign-off, functional mode (ps)

   ========== ====== ====== ====== ====== ====== ======
   Clock      Setup                Hold
   ---------- -------------------- --------------------
   \          SS     TT     FF     SS     TT     FF
   ========== ====== ====== ====== ====== ====== ======
   dma_clk    40.5   192.4  253.0  22.3   9.9    3.9
   fabric_clk 337.7  526.0  628.6  37.8   22.9   11.7
   ========== ====== ====== ====== ====== ====== ======

The slew misses of route_02 and the shift removal misses are gone. The four
shift setup misses all run from a reset pin (``fabric_rst_n`` or
``dma_rst_n``) into a handshake synchronizer's first stage. The shift
constraints give the reset pins an input delay of 4 ns and bound the same
paths by the 1 ns crossing limit, which no layout can meet, so these stay
with the constraints.

The repair took out the port buffer of ``axi_wready``. The clock-tree hook
now buffers every input that reaches anything but a single buffer. That rule
was run as route_07 in a scratch work folder from the placement of route_06.
It added 20 port buffers, and sign-off's electrical check found no port
without a buffer, but 16 pins of the ``test_mode`` net over the slew limit
(342 ps), because the new port buffer was marked as kept and the step that
raises the drive of that net stopped at it. The step now passes kept cells
by, and route_08 (the same placement again) routed with no violation, 14.0 ps
of setup slack (slow) and 10.1 ps of hold slack (fast) by the router's
estimate, with 8,472 and 2,858 hold cells. Sign-off's electrical check
passed on it (13 of 13 items), and nothing else was run on it. route_06
stays the database in ``build/flow/tdma``, and the next ``make final`` there
builds route_08's scripts.

The run ended at about 08:00 without writing its report, so no whole-run
verdict exists for route_06. The shift setup misses came from the shift SDC,
which gave the reset pins the 4 ns port budget and also put them under the
1 ns crossing bound; commit 8461786 starts that bound at registers, and the
early sign-off then passes.

6. B stepping
=============

``tdma_b`` was built from the same netlist in the outline with the 22-row
north strip (482.382 x 114.750 um). The floorplan and scan check passed on
its placed DEF against the base DEF, with all 2,745 pins kept. The figures
after global routing are -0.6 ps of setup slack at one endpoint (slow
corner), 10.1 ps of hold slack (fast), 52.2% utilization, 13,566 hold cells,
58 gcell edges over the adjusted capacity and no detailed route violation.
One SRAM clock pin arrives 38 ps after the registers' mean there, because the
tap is chosen by tree level and not by arrival. ``tdma_b`` has no sign-off
configuration yet and was not signed off.
