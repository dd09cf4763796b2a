.. ===========================================================================
.. signoff_04.rst    whole sign-off runs of tdma_b and tdma at HEAD's flow
.. ===========================================================================

======================================
Whole sign-off runs signoff_04 and 05
======================================

1. Runs
=======

Each run is a whole ``signoff run`` with ``--record`` on the layout that the
flow builds at the commit named, in an output folder of its own. The two
runs overlapped for an hour. They are listed in the table below.

.. table:: Whole runs

   =========== ======== ======== ======== ===== ======== ==============
   Run         Revision Layout   Commit   Cores Time     Verdict
   =========== ======== ======== ======== ===== ======== ==============
   signoff_04  tdma_b   route_12 102d8b0  6     169 min  SIGNOFF PASS
   signoff_05  tdma     route_15 e672acd  4     171 min  SIGNOFF PASS
   =========== ======== ======== ======== ===== ======== ==============

The layout of ``tdma_b`` is the same at both commits. The late-subtree step
of the ECO (``runs/route_15.rst``) finds no port register beyond 30 ps in
it and changes nothing, and the ECO database it writes is bit-identical to
that of route_12. signoff_04 ran the bench of 102d8b0, before the two bench
phases of fc48f6e; signoff_05 ran the bench of e672acd, which has them.

2. signoff_04 (tdma_b)
======================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5380 s
   PASS  exceptions   3 of 3 items passed, 10112 s
   PASS  clocks       16 of 16 items passed, 10112 s
   PASS  constrained  19 of 19 items passed, 10113 s
   PASS  sdc          23 of 23 items passed, 10114 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tdma_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are given in the table below.

.. table:: signoff_04 figures

   ========================== ==================================================
   Check                      Figure
   ========================== ==================================================
   slack, func                setup +23.6 ps (SS), +177.9 (TT), +244.3 (FF);
                              hold +19.8 ps (SS), +19.5 (TT), +12.0 (FF)
   slack, shift               setup +415.9 ps (SS), hold +12.0 ps (FF),
                              removal +77.6 ps (FF)
   clocks                     dma_clk port registers 25.5 ps (SS), 23.9 (TT),
                              26.2 (FF) from the mean against 50 ps; clock pin
                              slew 32.1 ps at TT against 60, 0 of 25,157 over
   electrical                 13 of 13 items, worst slew 0.235 ns against 0.32
   ir                         VDD 2.64%, VSS 2.43% against 3%, at 195.1 mW
   coverage                   lines 99.1% (1,913 of 1,930), branches 98.5%
                              (982 of 997)
   mutants                    27 of 30 and 15 of 20 caught (bars 85% and 70%)
   goals                      read 1.0000, write 0.9903 lines per cycle
   routing, drc, lvs          0 opens, 0 shorts, 0 rule violations
   ========================== ==================================================

The worst setup endpoint in the functional mode at SS is the input
``axi_arready`` to ``u_issuer/ar_line[17]``. The constraint audit took the
run from 52 to 169 minutes. Its second pass over the ports timed 18 to 50
ports a minute while other runs shared the machine.

3. signoff_05 (tdma)
====================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 9006 s
   PASS  constrained  19 of 19 items passed, 10247 s
   PASS  exceptions   3 of 3 items passed, 10247 s
   PASS  clocks       16 of 16 items passed, 10247 s
   PASS  sdc          23 of 23 items passed, 10249 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tdma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are given in the table below.

.. table:: signoff_05 figures

   ========================== ==================================================
   Check                      Figure
   ========================== ==================================================
   slack, func                setup +21.3 ps (SS), +174.3 (TT), +234.3 (FF);
                              hold +24.3 ps (SS), +20.0 (TT), +12.1 (FF)
   slack, shift               setup +383.0 ps (SS), hold +12.1 ps (FF),
                              removal +89.8 ps (FF)
   clocks                     dma_clk port registers 27.1 ps (SS), 20.2 (TT),
                              19.7 (FF) from the mean against 50 ps; clock pin
                              slew 35.1 ps at TT against 60, 0 of 25,157 over
   electrical                 13 of 13 items, worst slew 0.220 ns against 0.32
   ir                         VDD 2.76%, VSS 2.61% against 3%
   coverage                   3 of 3 items, 15 uncovered branches listed
   mutants                    27 of 30 and 16 of 20 caught; survivor 97 of
                              signoff_03 caught by the registers run
   routing, drc, lvs          6, 3 and 7 items, all passed
   ========================== ==================================================

The worst setup endpoint in the functional mode at SS is the input
``spw_ready`` to ``u_issuer/dc_rd_err``, one of the port registers that the
late-subtree step brought forward (``runs/route_15.rst``); on route_13 it
was +44.4 ps at the clock gate of ``u_issuer/u_w_gate``. The slack figures
were also read by a run of the slack and electrical checks alone on the
same layout, with the same results. The run used 4 cores, and its
constraint audit started 90 minutes in, behind the simulator builds.
