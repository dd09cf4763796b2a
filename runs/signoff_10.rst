.. ===========================================================================
.. signoff_10.rst    clean make signoff of both revisions at 1fd1e4a
.. ===========================================================================

================================================================
signoff_10: make signoff of both revisions at commit 1fd1e4a
================================================================

1. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=4`` was started at 22:02 on a
clean clone of commit 1fd1e4a, with ``build/`` empty and the locked limits
beside the clone for the lock check. The whole runs took ``--record``, the
default. Synthesis, both layouts of route_21 to GDS and the views were done
by 22:12. The final DEFs and netlists of both revisions are bit-identical to
those of route_21, and the committed views to the ones just built. From
22:12 the own checks ran beside the two whole runs, four jobs each.
``make signoff`` ended at 00:50 (2 h 48 min) with "0 of the sign-off steps
failed".

Commit 1fd1e4a differs from the release commit eb9ef41 in the testbench
(directed phases of bfa0ead and 31fcf3f), the flow (core inset, strap
offsets, reset chains, the third late-clock step) and the committed views.

2. Results
==========

Both whole runs ended in SIGNOFF PASS. Their last lines::

    SIGNOFF PASS tdma: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tdma_b: 30 passed; not applicable: antenna, levels, faults, record

The record check writes the figures under ``--record`` (52 a revision, in
``runs/signoff.csv``) and compares none. The own checks passed 7 of 7::

    starting         42.6% (target 42%, 41 to 43%)       UTILIZATION CHECK PASS
    starting         46.1% (target 47%, 46 to 48%)       UTILIZATION CHECK PASS
    VT SHARE CHECK PASS: SLVT 8.0%, at most 35%
    VT SHARE CHECK PASS: SLVT 7.6%, at most 35%
    PORT SKEW PASS at slow / at fast                     (both revisions)
    KEPT PINS PASS: 2745 pins as in the base (south 1505, north 1133, west 107)
    SCAN PASS                                            (both revisions)
    tdma Verdict: EQUIVALENT
    tdma_b Verdict: EQUIVALENT
    XPROP PASS

The main figures of each run are given in the table below, with signoff_09
(release 1.0, the layouts of route_20) beside them.

.. table:: signoff_10 against signoff_09

   ================================ =========== =========== =========== ===========
   Figure                           tdma 09     tdma 10     tdma_b 09   tdma_b 10
   ================================ =========== =========== =========== ===========
   setup, func SS                   +46.3 ps    +29.2 ps    +28.3 ps    +22.0 ps
   setup, func TT / FF              +197.5 /    +166.0 /    +174.0 /    +156.0 /
                                    +253.9 ps   +225.6 ps   +234.4 ps   +215.3 ps
   hold, func SS / FF               +31.7 /     +24.0 /     +28.9 /     +24.1 /
                                    +11.7 ps    +10.4 ps    +12.4 ps    +8.9 ps
   setup, shift SS                  +487.8 ps   +488.6 ps   +453.2 ps   +468.7 ps
   dma_clk port skew, func SS       22.9 ps     23.2 ps     37.4 ps     18.2 ps
   clock pin slew, TT               40.7 ps     34.5 ps     30.6 ps     33.3 ps
   IR drop, VDD / VSS               2.76 /      2.79 /      2.65 /      2.62 /
                                    2.62%       2.57%       2.43%       2.38%
   power, TT workload               194.8 mW    196.1 mW    196.3 mW    194.9 mW
   core area                        56,708 um2  57,355 um2  53,860 um2  54,500 um2
   cell area                        17,901 um2  18,135 um2  18,161 um2  18,081 um2
   wire length                      0.992 m     1.000 m     1.094 m     1.170 m
   mutants                          26 of 30    27 of 30    26 of 30    27 of 30
   branches                         98.3%       98.8%       98.3%       98.8%
   whole run                        8,634 s     9,456 s     6,788 s     8,605 s
   ================================ =========== =========== =========== ===========

TNS is 0 in every mode and corner. DRC read 0 violations and LVS 7 of 7
items on both revisions, the frozen check of ``tdma_b`` against the final
DEF of ``tdma`` 4 of 4, and the rebuilt check 4 of 4 on both. The worst IR
drop of every rail lies at ``u_replay/u_hist_rf0``, as before.

3. Notes
========

The two whole runs side by side took 32 to 35 GB of process memory for
their first hour, and for about 20 s at 23:09 the machine held 48.1 of its
48.3 GB in use with nothing else heavy running. No process was killed.
Two whole runs of this design do not fit side by side with any margin on
this machine; the next should run one after the other, or with fewer jobs.

The timing view check (``make view-check``) ran on this build after the
runs' slack checks had written their reports: VIEW CHECK PASS, every figure
within 10 ps, three over 5 ps (integration notes, section 9).

Not run: ``signoff run --release`` on 1fd1e4a. The bench and mutant figures
now include the phases added after release 1.0.
