.. ===========================================================================
.. signoff_11.rst    clean make signoff of both revisions at ff86fc3
.. ===========================================================================

================================================================
signoff_11: make signoff of both revisions at commit ff86fc3
================================================================

1. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=3`` was started at 11:52 on a
clean clone of commit ff86fc3, with ``build/`` empty and the locked limits
beside the clone for the lock check. Commit ff86fc3 holds the RTL of the
freeze at 664c4d7 (five mends, specification section 10.1), the scan-shift
constraints that time ``scan_en``, the bench with the tests of the mends,
and the views of these layouts. Synthesis, both layouts to GDS and the
views were done by 12:05. The final DEFs and netlists are bit-identical to
those built before at 4 and at 8 layout threads, and the committed views to
the ones just built. From 12:05 the own checks ran beside the two whole
runs, three jobs each.

This record was written at 15:30, while the whole runs were still going,
and the work was landed before they ended, so the run has no verdict. Each revision's constraint audit runs once a mode and
took about two hours a mode. With three jobs a run, the audits of the two
modes ran one after the other behind the long checks (gatesim, DRC,
mutants), where signoff_10 with four jobs ran them side by side. At 15:15
the audit of ``tdma``'s scan-shift mode had just started and that of
``tdma_b``'s functional mode had run for 2 h 13 min.

2. Results
==========

The own checks passed 8 of 8::

    starting         42.6% (target 42%, 41 to 43%)       UTILIZATION CHECK PASS
    starting         46.2% (target 47%, 46 to 48%)       UTILIZATION CHECK PASS
    VT SHARE CHECK PASS: SLVT 7.8%, at most 35%
    VT SHARE CHECK PASS: SLVT 4.2%, at most 35%
    PORT SKEW PASS at slow / at fast                     (both revisions)
    KEPT PINS PASS: 2745 pins as in the base (south 1505, north 1133, west 107)
    SCAN PASS                                            (both revisions)
    tdma Verdict: EQUIVALENT
    tdma_b Verdict: EQUIVALENT
    XPROP PASS
    reset edge check: 54 DMA resets timed, BENCH PASS

Every check of the whole runs that had ended passed, 24 on ``tdma`` and 25
on ``tdma_b``: lock, rebuilt, placement, size, structure, design, grid,
LVS, crossings, equiv, parasitics, electrical, slack, corners, rtl, bench,
coverage, routing, power, IR, macros, gatesim, DRC and mutants, and on
``tdma_b`` frozen (4 of 4 against the final DEF of ``tdma``). Antenna is not
applicable on this kit and frozen on ``tdma``. Not ended: clocks, sdc,
constrained, exceptions and goals; levels, faults and record are not
applicable. CI's early sign-off, which judges sdc, constrained and
exceptions in both modes on the placed layouts, passed on ff86fc3.

The main figures are given in the table below, with signoff_10 (the RTL of
4f729aa, the layouts of route_21) beside them. The timing figures are the
worst slacks of the slack check's reports.

.. table:: signoff_11 against signoff_10

   ================================ =========== =========== =========== ===========
   Figure                           tdma 10     tdma 11     tdma_b 10   tdma_b 11
   ================================ =========== =========== =========== ===========
   setup, func SS                   +29.2 ps    +32.0 ps    +22.0 ps    +26.1 ps
   setup, func TT / FF              +166.0 /    +185.2 /    +156.0 /    +169.4 /
                                    +225.6 ps   +246.2 ps   +215.3 ps   +233.9 ps
   hold, func SS / FF               +24.0 /     +26.7 /     +24.1 /     +33.0 /
                                    +10.4 ps    +11.8 ps    +8.9 ps     +11.3 ps
   setup, shift SS                  +488.6 ps   +475.8 ps   +468.7 ps   +459.1 ps
   removal, shift FF                +55.0 ps    +66.9 ps    +78.0 ps    +40.1 ps
   IR drop, VDD / VSS               2.79 /      2.79 /      2.62 /      2.61 /
                                    2.57%       2.58%       2.38%       2.37%
   global route, edges over         40          55          376         596
   cells, final layout              116,499     117,325     117,782     117,732
   mutants                          27 of 30    27 of 30    27 of 30    27 of 30
   control mutants                  20 of 20    20 of 20    20 of 20    20 of 20
   branches                         98.8%       98.9%       98.8%       98.9%
   ================================ =========== =========== =========== ===========

TNS is 0 in every mode and corner that the slack check timed. DRC read 0
violations of judged rules and LVS 7 of 7 items on both revisions. The
router left 0 violations on both, and the global route's edges over the
adjusted capacity all have free tracks. The shift mode now leaves
``scan_en`` free on its 4 ns budget: a report of the ``scan_en`` paths on
the database of ``tdma``, with the scan-shift constraints and the run's
parasitics, reads +4,830 ps of setup at SS and +147.8 ps (SS) and +77.0 ps
(FF) of hold.

``make view-check`` on this build passed: every port figure within 5.1 ps
of the routed block, every minimum period within 8.8 ps, four figures over
5 ps (integration notes, section 9).

3. Notes
========

Memory peaked at 43.5 GB of 47 GB at 12:12, with both whole runs in their
first checks, and stayed near 30 GB after. Three jobs a run fit, but they
serialize the audits; four jobs a run took 48.1 GB in signoff_10.

Not done: the verdicts of both whole runs, the clocks check's port skew and
clock slew, the power figure (written at the end of a run), the goals
check, the record of the figures in ``runs/signoff.csv`` (which still holds
those of signoff_10), and ``signoff run --release``.
