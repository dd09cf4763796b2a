.. ===========================================================================
.. signoff_12.rst    clean make signoff of both revisions at 0324670
.. ===========================================================================

================================================================
signoff_12: make signoff of both revisions at commit 0324670
================================================================

1. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=4`` was started at 16:02 on a
clean clone of commit 0324670, with ``build/`` empty and the locked limits
beside the clone for the lock check. The whole runs took ``--record``, the
default. Commit 0324670 holds the same RTL (the freeze at 664c4d7), bench,
constraints, flow and views as ff86fc3, the commit of signoff_11; the
commits between them change only documents, run records and the layout
picture. Synthesis, both layouts to GDS and the views were done by 16:15.
The final DEFs and netlists of both revisions are bit-identical to those of
signoff_11, and the committed views to the ones just built. From 16:15 the
own checks ran beside the two whole runs, four jobs each. ``make signoff``
ended at 18:37 (2 h 35 min) with "0 of the sign-off steps failed".

The machine had a 16 GB swap file for this run, since two whole runs of
four jobs each had taken 48.1 GB of memory in signoff_10. Memory in use
peaked at 43.5 GB at 16:57, with 0.26 GB in swap, and stayed under 34 GB
from 17:02, when the four constraint audits (two modes of each revision)
ran side by side.

2. Results
==========

Both whole runs ended in SIGNOFF PASS. Their last lines::

    SIGNOFF PASS tdma: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tdma_b: 30 passed; not applicable: antenna, levels, faults, record

The whole run of ``tdma`` took 6,446 s and that of ``tdma_b`` 8,760 s. The
record check wrote 55 figures a revision to ``runs/signoff.csv`` and
compared none. The own checks passed 8 of 8::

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

The main figures are given in the table below, with signoff_10 (the RTL of
4f729aa, the layouts of route_21) beside them. The timing figures are the
worst slacks of the slack check, the port skew the clocks check's figure
at SS in the functional mode, and the clock slew its worst clock pin at
TT.

.. table:: signoff_12 against signoff_10

   ================================ =========== =========== =========== ===========
   Figure                           tdma 10     tdma 12     tdma_b 10   tdma_b 12
   ================================ =========== =========== =========== ===========
   setup, func SS                   +29.2 ps    +32.0 ps    +22.0 ps    +26.1 ps
   setup, func TT / FF              +166.0 /    +185.2 /    +156.0 /    +169.4 /
                                    +225.6 ps   +246.2 ps   +215.3 ps   +233.9 ps
   hold, func SS / FF               +24.0 /     +26.7 /     +24.1 /     +33.0 /
                                    +10.4 ps    +11.8 ps    +8.9 ps     +11.3 ps
   setup, shift SS                  +488.6 ps   +475.8 ps   +468.7 ps   +459.1 ps
   removal, shift FF                +55.0 ps    +66.9 ps    +78.0 ps    +40.1 ps
   dma_clk port skew, func SS       23.2 ps     21.7 ps     18.2 ps     18.9 ps
   clock pin slew, TT               34.5 ps     35.5 ps     33.3 ps     39.3 ps
   IR drop, VDD / VSS               2.79 /      2.79 /      2.62 /      2.61 /
                                    2.57%       2.58%       2.38%       2.37%
   power, TT workload               196.1 mW    194.3 mW    194.9 mW    195.2 mW
   cell area                        18,135 um2  18,087 um2  18,081 um2  18,040 um2
   wire length                      1.000 m     0.997 m     1.170 m     1.175 m
   timed endpoints                  110,381     135,632     110,381     135,632
   timing exceptions                22          21          22          21
   mutants                          27 of 30    27 of 30    27 of 30    27 of 30
   control mutants                  20 of 20    20 of 20    20 of 20    20 of 20
   branches                         98.8%       98.9%       98.8%       98.9%
   whole run                        9,456 s     6,446 s     8,605 s     8,760 s
   ================================ =========== =========== =========== ===========

TNS is 0 in every mode and corner. The timed endpoints rise by 25,251,
about the number of scan flops, and the exceptions fall by one, from 22
to 21. The likely cause is that the scan-shift mode no longer holds
``scan_en`` by case analysis, so its scan-enable pins are timed. This
reading was not traced endpoint by endpoint. The widest ``dma_clk`` port skew over the
three corners is 21.7 ps on ``tdma`` (SS) and 25.2 ps on ``tdma_b`` (FF),
against sign-off's 50 ps; that of ``fabric_clk`` is at most 4.0 ps,
against 100 ps. DRC read 0 violations of judged rules and LVS 7 of 7 items
on both revisions, the router left 0 violations, and the frozen check of
``tdma_b`` against the final DEF of ``tdma`` passed 4 of 4 (logic, pin
order and pins: 0 changes). The goals check passed 3 of 3 on ``tdma`` and
4 of 4 on ``tdma_b``: reads 1.0 and writes 0.9903 lines per cycle on the
workload, and each die within its area. The worst IR drop of every rail
lies at ``u_replay/u_hist_rf0``, as before. Coverage is 99.1% of lines
(1,955 of 1,972) and 98.9% of branches (1,011 of 1,022) on both.

``make view-check`` on this build passed: every port figure within 5.1 ps
of the routed block, every minimum period within 8.8 ps, four figures over
5 ps. Its table is the same as that of signoff_11 (integration notes,
section 9).

3. Notes
========

Not run: ``signoff run --release`` on 0324670. The two rows of
``signoff/pending`` (the long-run write rate of DR-4 and the rates run at
seed 4) stay open; sign-off's bench runs the default seed, which passes.
