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
   signoff_03  tdma     route_13 5ace1f7  6     122 min      SIGNOFF FAIL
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

The run of ``tdma`` on the layout of route_13 passed 27 checks and failed one
item of its clocks check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 7320 s
           fail slew/func/TT: 101.53 ps (at most 60), u_issuer/commit_addr[4]$_DFFE_PP_/CLK; 113 of 25157 pins over
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL tdma (not signed off): 27 passed; failed: clocks

The pins over the clock slew limit are those of the port registers that the
ECO of route_13 had moved to other leaves (``runs/route_09.rst``, section 4),
and the moves were taken out afterwards. The figures of the run are given in
the table below.

.. table:: signoff_03 figures

   ========================== ==================================================
   Check                      Figure
   ========================== ==================================================
   slack, func                dma_clk setup +44.4 ps (SS), +172.6 (TT), +232.2
                              (FF); hold +25.7 ps (SS), +16.8 (TT), +12.0 (FF);
                              TNS 0
   slack, shift               setup +383 ps (SS), hold +12.0 ps (FF), removal
                              of the reset synchronizers +61.5 ps (FF)
   clocks, port registers     dma_clk 31.9 ps (SS), 29.5 (TT), 29.3 (FF) from the
                              mean against 50 ps; fabric_clk 3.3 ps at most
   electrical                 13 of 13 items, no pin over a limit
   ir                         VDD 2.75%, VSS 2.61% against 3%, at 194.9 mW
   goals                      read 1.0000, write 0.9903 lines per cycle
   bench, coverage            16 of 16 and 3 of 3 items
   mutants                    27 of 30 and 15 of 20 caught (bars 26 and 14)
   gatesim                    24 of 24 items (synthesized and final netlists)
   sdc, constrained,          23, 19 and 3 items, all passed
   exceptions
   drc, lvs, routing          3, 7 and 6 items, all passed
   ========================== ==================================================

The worst setup endpoint in the functional mode at SS is the enable of the
clock gate ``u_issuer/u_w_gate``; the worst hold endpoint at FF is the scan
input of ``u_staging/spr_req_addr[6]``. Alone on the machine the audit timed
about 100 to 140 ports a minute in each mode, and beside the other checks 35
to 60. The run wrote ``runs/signoff.csv``.

Of the eight surviving mutants, seven are those of the earlier records.
Survivor 97 is new: ``u_xlate.u_prefetch_wr.g_entry[3].is_probe`` stuck at 0
in ``rtl/tdma_xlate_prefetch.v:263``. It needs a better test, which was not
written in this session.

5. What was not run
===================

No whole run of ``tdma_b`` reached a verdict, and no whole run was made on
the layout of route_14, the one that the flow now builds for ``tdma``. ``make signoff``, which rebuilds
both revisions from a clean checkout and runs both whole runs and the own
checks in sequence, was not run as one command.
