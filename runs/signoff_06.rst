.. ===========================================================================
.. signoff_06.rst    make signoff of tdma on the trunk layout
.. ===========================================================================

=====================================================
Sign-off of the trunk layout: signoff_06 and tdma_b
=====================================================

1. Runs
=======

``make signoff SIGNOFF_CONFIGS=signoff/tdma.toml JOBS=6`` was run as one
command on a clean clone of commit fae5c4d, with ``build/`` empty. It
synthesized the RTL, built both revisions from the floorplan to the GDS
(layout route_16), ran the whole sign-off of ``tdma`` with ``--record`` and
then the own checks of both revisions. It took 2 h 53 min and ended with
exit 0. The final DEFs of both revisions were bit-identical to those of the
working build, so route_16 is what a clean checkout gives.

The whole run of ``tdma_b`` at this layout was not made, because a second
whole run would not have ended within the session. Every check of
``tdma_b`` except coverage and mutants was run instead in three partial
runs on the same layout, listed in the table below. Coverage and mutants
judge the RTL and the bench, which both revisions share, and passed in
signoff_06.

.. table:: Runs on route_16

   ============== ======== ======== ===================================== ================
   Run            Revision Commit   Checks                                Verdict
   ============== ======== ======== ===================================== ================
   signoff_06     tdma     fae5c4d  whole run (28 passed)                 SIGNOFF PASS
   tdma_b layout  tdma_b   aaa1a66  placement, macros, grid, routing,     16 passed
                                    power, ir, drc, lvs, corners,
                                    parasitics, slack, electrical,
                                    structure, size, equiv, crossings
   tdma_b audit   tdma_b   fae5c4d  clocks, sdc, constrained, exceptions  4 passed
   tdma_b func    tdma_b   568896c  lock, design, bench, gatesim, rtl,    6 passed
                                    goals
   ============== ======== ======== ===================================== ================

The layout, the netlist and the constraints are the same at the three
commits. The func run of ``tdma_b`` ran the bench of 568896c, which has the
reverse hand-over phase of the alias run (afa0586); signoff_06 ran the bench
of fae5c4d, without it.

2. signoff_06 (tdma)
====================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5596 s
   PASS  constrained  19 of 19 items passed, 9480 s
   PASS  exceptions   3 of 3 items passed, 9480 s
   PASS  clocks       16 of 16 items passed, 9480 s
   PASS  sdc          23 of 23 items passed, 9482 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tdma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are given in the table below, with those of
signoff_05 (route_15) for comparison.

.. table:: signoff_06 figures

   ========================== ============================== ==============================
   Check                      signoff_06 (route_16)          signoff_05 (route_15)
   ========================== ============================== ==============================
   setup, func                +24.9 / +178.9 / +240.0 ps     +21.3 / +174.3 / +234.3 ps
                              (SS / TT / FF)
   hold, func                 +30.6 / +20.6 / +12.0 ps       +24.3 / +20.0 / +12.1 ps
   setup, shift (SS)          +375.9 ps                      +383.0 ps
   hold, shift (FF)           +12.0 ps                       +12.1 ps
   removal, shift (FF)        +92.8 ps                       +89.8 ps
   dma_clk port registers     17.7 / 19.6 / 20.3 ps          27.1 / 20.2 / 19.7 ps
   from the mean (limit 50)
   clock pin slew, TT         33.9 ps, 0 of 25,157 over      35.1 ps
   (limit 60)
   worst slew (limit 0.32 ns) 0.229 ns                       0.220 ns
   IR drop VDD / VSS          2.76% / 2.61% at 194.1 mW      2.76% / 2.61% at 194.9 mW
   coverage, lines / branches 99.1% / 98.5%                  99.1% / 98.5%
   mutants                    27 of 30, 16 of 20             27 of 30, 16 of 20
   goals, read / write        1.0000 / 0.9903                1.0000 / 0.9903
   placed cells, cell area    108,715, 17,369.9 um2          110,015, 17,618.4 um2
   ========================== ============================== ==============================

The worst setup path at SS is now internal (``u_replay/age_w[3]`` to
``u_replay/seq_base[13]``). On route_15 it was the input ``spw_ready`` into
a port register that the ECO's late-subtree step had brought forward.

The own checks of the same command passed 6 of 6: placed utilization 43.9%
and 47.6%, SLVT share 4.0% (tdma) and 5.1% (tdma_b), port-register skew
20.4 / 22.1 ps (tdma, slow / fast) and 15.8 / 13.7 ps (tdma_b), 8 scan
chains flushed on both final netlists, both final netlists EQUIVALENT to
the RTL, and the reset check.

3. tdma_b on route_16
=====================

The layout run of ``tdma_b`` read setup +23.7 / +180.7 / +237.2 ps and
hold +29.8 / +19.7 / +12.0 ps (SS / TT / FF) in the functional mode,
shift setup +380.1 ps (SS), hold +12.0 ps and removal +75.9 ps (FF), 0 slew
or capacitance misses, IR drop 2.64% (VDD) and 2.43% (VSS) at 194.1 mW, no
DRC marker and no open, short or rule violation. The func run passed the
bench (16 of 16 items), gate-level simulation of the synthesized and final
netlists (24 of 24), the rtl check and the goals. The audit run passed the
clocks check (port registers 16.0 / 12.8 / 13.5 ps from the mean, clock
pin slew 35.3 ps at TT with no pin over 60), sdc (23 of 23 items),
constrained (19 of 19) and exceptions (3 of 3), in 243 minutes beside the
other runs.
