.. ===========================================================================
.. signoff_08.rst    clean make signoff of both revisions at f0d6f7d
.. ===========================================================================

============================================================
signoff_08: make signoff of both revisions at commit f0d6f7d
============================================================

1. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=5`` was started at 11:46 on a
clean clone of commit f0d6f7d, with ``build/`` empty. Synthesis took 35 s
(91,373 cells), ``tdma`` reached its GDS at 11:50 and ``tdma_b`` at 11:55,
and the views were written by 11:57. The final DEFs of both revisions are
bit-identical to those of route_20 and signoff_07, and the committed views
to the ones just built. From 11:57 the own checks ran beside the whole
sign-off runs of ``tdma`` and ``tdma_b``, five jobs each.

Two earlier starts of the same command were stopped by hand, so that the
release would hold the testbench changes of the day: the one at 743f614
(10:17) after 20 checks had passed and none had failed in 75 minutes, and
the one at 9bd5f24 (11:37) during synthesis. The first showed where the
time of a whole run went. Each of its bench, coverage, mutant and activity
builds compiled one C++ function of 237,000 lines, the initial block that
selected the runs with every task inlined, for about 50 minutes.
Commit 9bd5f24 starts each run from its own initial block, and the bench
then compiles in about 2 minutes with the same output from all twelve runs.

2. The whole run of tdma_b killed and run again
===============================================

At 12:43, 46 minutes into the whole runs, the kernel's out-of-memory killer
stopped the sign-off process of ``tdma_b`` (13.5 GB resident), while a CI
run on a clean clone shared the machine. Its log ends after 19 checks had
passed and none had failed (lock, rebuilt, placement, size, design, grid,
structure, frozen, crossings, lvs, equiv, parasitics, electrical, slack,
corners, rtl, power, ir, bench). Two of its timing sessions lived on and
were stopped at 13:09.

The whole run of ``tdma_b`` was started again at 12:59 by hand, on the same
build and with the command line of ``make signoff``, with four jobs instead
of five. Its log and verdict below are those of this second run. The run
of ``tdma`` and the own checks are those of ``make signoff``, which ended
with "2 of the sign-off steps failed": the own checks (section 4) and the
killed run of ``tdma_b``.

3. Results
==========

Both whole runs ended in SIGNOFF PASS. Their last lines::

    SIGNOFF PASS tdma: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tdma_b: 30 passed; not applicable: antenna, levels, faults, record

``tdma`` took 9,166 s (11:57 to 14:30) and the second run of ``tdma_b``
6,298 s (12:59 to 14:54). The checks and their items are given in the
table below.

.. table:: Checks of the whole runs

   ============ ============================== ==============================
   Check        tdma                           tdma_b
   ============ ============================== ==============================
   lock         2 of 2                         2 of 2
   rebuilt      4 of 4 (views/tdma)            4 of 4 (views/tdma_b)
   frozen       not applicable                 4 of 4 against tdma's DEF
   placement    4 of 4                         4 of 4
   size         2 of 2 (91,142 cells)          2 of 2
   design       14 of 14                       14 of 14
   structure    7 of 7                         7 of 7
   grid         7 of 7                         7 of 7
   crossings    6 of 6                         6 of 6
   lvs          7 of 7                         7 of 7
   equiv        6 of 6                         6 of 6
   rtl          7 of 7                         7 of 7
   parasitics   3 of 3                         3 of 3
   electrical   13 of 13                       13 of 13
   slack        45 of 45                       45 of 45
   corners      11 of 11                       11 of 11
   bench        16 of 16                       16 of 16
   coverage     3 of 3                         3 of 3
   mutants      2 of 2                         2 of 2
   gatesim      24 of 24                       24 of 24
   power        4 of 4, 194.8 mW               4 of 4, 196.3 mW
   ir           2.76% / 2.62%                  2.65% / 2.43%
   macros       23 of 23                       23 of 23
   routing      6 of 6                         6 of 6
   drc          3 of 3, 0 markers              3 of 3, 0 markers
   clocks       16 of 16, slew 40.7 ps         16 of 16, slew 30.6 ps
   sdc          23 of 23                       23 of 23
   constrained  19 of 19                       19 of 19
   exceptions   3 of 3                         3 of 3
   goals        3 of 3                         4 of 4
   ============ ============================== ==============================

Setup and hold slack per mode and corner, from the runs' timing reports
(TNS 0 everywhere), are given in the table below. They equal those of
route_20, whose layouts these are.

.. table:: Worst slack, ps

   ======== ===== ======== ======== ======== ======= ======= =======
   Revision Mode  Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
   ======== ===== ======== ======== ======== ======= ======= =======
   tdma     func  +46.3    +197.5   +253.9   +31.7   +20.0   +11.7
   tdma     shift +487.8   +659.7   +751.2   +31.7   +20.0   +11.7
   tdma_b   func  +28.3    +174.0   +234.4   +28.9   +19.8   +12.4
   tdma_b   shift +453.2   +640.8   +737.5   +28.9   +19.8   +12.4
   ======== ===== ======== ======== ======== ======= ======= =======

Other figures of the two runs: coverage 99.1% of lines (1,939 of 1,956)
and 98.3% of branches (995 of 1,012); mutants 26 of 30 (one more proved
equivalent, one set aside) and 20 of 20 control mutants; workload 1.0000
read and 0.9903 write lines per cycle; write stall per fault 811 cycles in
the rates run; sign-off's port skew 25.9 ps (``tdma``) and 40.2 ps
(``tdma_b``) against 50 ps; 114,002 and 117,097 placed cells; router and
DRC markers 0.

4. Own checks
=============

The own checks ended with two of seven steps failed, as in signoff_07, and
both stand in ``signoff/pending``. Their figures are given in the table
below.

.. table:: Own checks of signoff_08

   ======================= ========================= =========================
   Check                   tdma                      tdma_b
   ======================= ========================= =========================
   starting utilization    43.3% (41 to 43%), FAIL   47.0% (46 to 48%), pass
   placed utilization      45.2%                     49.1%
   SLVT share              4.3%                      8.3%
   port registers, slow    -22.2 to +21.4 ps, pass   -25.8 to +36.2 ps, FAIL
   port registers, fast    -25.6 to +23.8 ps, pass   -16.0 to +23.2 ps, pass
   kept pins               (the base)                2,745 pins as in the base
   scan shift              SCAN PASS                 SCAN PASS
   equivalence             EQUIVALENT                EQUIVALENT
   reset check             XPROP PASS (RTL, shared)
   ======================= ========================= =========================

5. Memory and time
==================

The process tree of ``make signoff``, with both whole runs at five jobs,
peaked at 46.8 GB at 12:04, seven minutes into them, and the machine's
memory in use at 47.1 GB of 48.3 GB. Each sign-off process holds 10 to
13.5 GB by itself, and with faster bench builds more of the timing,
simulation and DRC work of the two runs overlaps early on. With the CI run
beside them the machine ran out at 12:43. Two whole runs fit side by side
only with nothing else on the machine, and a third (a ``--release`` run)
does not fit beside them.

The constraint audit (checks clocks, sdc, constrained and exceptions) is
now the longest part of a whole run. It times every port before and after
each exception in one session a mode, single-threaded, and took about two hours of each whole run: the
audit of ``tdma`` ran from 12:37 to 14:30, and that of ``tdma_b`` from about
13:20 to 14:54.

6. Not done
===========

``signoff run --release`` was not run on either revision. Each whole run
takes about two and a half hours, most of it in the constraint audit, and at most two
fit in memory at once, so the two release runs could not follow the two
whole runs within the session.
