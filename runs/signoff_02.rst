.. ===========================================================================
.. signoff_02.rst    whole sign-off runs of the ECO layouts
.. ===========================================================================

===========================================
Whole sign-off runs signoff_01 to signoff_03
===========================================

1. Runs
=======

Three whole runs of ``signoff run`` were started on the layouts of
``runs/route_09.rst``, each with ``--record`` and its own output folder. They
are listed in the table below.

.. table:: Whole runs

   =========== ======== ======== ======== ===== ============ =================
   Run         Revision Layout   Commit   Cores Time         Verdict
   =========== ======== ======== ======== ===== ============ =================
   signoff_01  tdma     route_10 5263ce0  8     107 min      SIGNOFF FAIL
   signoff_02  tdma_b   route_12 556c7da  6     stopped at   none
                                                74 min
   signoff_03  tdma     route_13 5ace1f7  6     unfinished   none
                                                at landing
   =========== ======== ======== ======== ===== ============ =================

2. signoff_01
=============

Every check that ran to its end passed: placement, design, size, structure,
grid, lvs, equiv, crossings, bench, coverage, parasitics, electrical,
corners, slack, rtl, macros, routing, power, gatesim, ir, drc and mutants
(23 in all). The goals were open (0.9894 and 0.9895 on the bench of that
commit). Four checks ended in error:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 6395 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 6395 s
   ERROR clocks       0 of 1 items passed, 6395 s
   ERROR constrained  0 of 1 items passed, 6395 s
   SIGNOFF FAIL tdma (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; open: goals

These four read one audit of the constraints in each mode, which times every
one of the 2,747 ports twice. On a machine loaded with other runs it had
passed about 2,700 ports once and 350 twice when the default time-out of 60
minutes ended it. The configuration now sets
``patience = 3`` (commit 206fb3a). Its recorded figures included setup slack
+47.7 ps and hold slack +12.1 ps, 194.5 mW, and 90,809 synthesized cells.

3. signoff_02
=============

The run of ``tdma_b`` passed 20 checks before it was stopped: placement,
size, design, structure, grid, equiv, lvs, crossings, rtl, parasitics,
electrical, slack, corners, power, bench, coverage, routing, macros and ir
(static drop 2.64% on VDD and 2.43% on VSS against 3%). Its timing reports
give dma_clk setup +23.6 ps at SS and hold +12.0 ps at FF in the functional
mode. Both runs together slowed the audits to about 40 ports a minute, which
would have ended the ``tdma`` run after the session, so ``tdma_b`` was
stopped to let ``tdma`` finish. Its audits, drc, gatesim, mutants and goals
did not run, and it has no verdict.

4. signoff_03
=============

The run of ``tdma`` on the layout of route_13 passed every check that had
finished when the session ended, 23 of them, with these figures:

.. table:: signoff_03 figures

   ========================== ==================================================
   Check                      Figure
   ========================== ==================================================
   slack, func                dma_clk setup +44.4 ps (SS), +172.6 (TT), +232.2
                              (FF); hold +25.7 ps (SS), +16.8 (TT), +12.0 (FF)
   slack, shift               setup +383 ps (SS), hold +12.0 ps (FF), removal
                              of the reset synchronizers +61.5 ps (FF)
   electrical                 13 of 13 items, no pin over a limit
   ir                         VDD 2.75%, VSS 2.61% against 3%
   bench, coverage            16 of 16 and 3 of 3 items
   gatesim                    24 of 24 items (synthesized and final netlists)
   drc, lvs, routing          3, 7 and 6 items, all passed
   mutants                    27 of 30 and 15 of 20 caught (bars 26 and 14)
   ========================== ==================================================

Of the eight surviving mutants, seven are those of the earlier records.
Survivor 97 is new: ``u_xlate.u_prefetch_wr.g_entry[3].is_probe`` stuck at 0
in ``rtl/tdma_xlate_prefetch.v:263``. It needs a better test, which was not
written in this session.

The worst setup endpoint in the functional mode at SS is the enable of the
clock gate ``u_issuer/u_w_gate``; the worst hold endpoint at FF is the scan
input of ``u_staging/spr_req_addr[6]``. Alone on the machine the audit timed
about 100 to 140 ports a minute in each mode, and beside the other checks 35
to 60. At the end of the session the functional audit had timed 2,688 ports
once and twice, the shift audit 2,694 once and about 700 twice, and goals
and record had not reported.

5. What was not run
===================

No whole run of ``tdma_b`` reached a verdict, and none was made on a layout
of ``tdma_b`` with the port-register moves. ``make signoff``, which rebuilds
both revisions from a clean checkout and runs both whole runs and the own
checks in sequence, was not run as one command.
