.. ===========================================================================
.. signoff_09.rst    release runs of both revisions at eb9ef41
.. ===========================================================================

===========================================================
signoff_09: make signoff and release runs at commit eb9ef41
===========================================================

1. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=4 SIGNOFF_RECORD=--release`` was
started at 15:35 on a clean clone of commit eb9ef41, the release commit,
with ``build/`` empty and the locked limits beside the clone for the lock
check.
The variable passes ``--release`` to the whole runs in place of
``--record``, so the two whole runs inside ``make signoff`` are the release
runs. Synthesis and both layouts reached their GDS at 15:43 and the views
were written by 15:44. The final DEFs of both revisions are bit-identical
to those of signoff_08 and route_20, and the committed views to the ones
just built. From 15:45 the own checks ran beside the two release runs, four
jobs each.

The runs without ``--release`` followed on the same build, with
``make signoff-runs SIGNOFF_RECORD= SIGNOFF_DIR=build/signoff_plain`` and
four jobs: ``tdma_b`` from 18:04, once its release run had ended, and
``tdma`` from 18:20. They compare their figures with ``runs/signoff.csv``
and record nothing.

Commit eb9ef41 differs from f0d6f7d, the commit of signoff_08, in
documents, ``runs/``, ``signoff/pending`` text and one testbench commit
(567725b) that prints the same lines.

2. Results
==========

Every whole run ended in SIGNOFF PASS. Their last lines::

    SIGNOFF PASS tdma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tdma_b: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tdma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tdma_b: 31 passed; not applicable: antenna, levels, faults

The first two lines are those of the release runs, the last two those of
the runs without ``--release``. The release runs took 8,634 s (``tdma``)
and 6,788 s (``tdma_b``), and the runs without ``--release`` 8,564 s and
6,421 s. ``make signoff`` ended with "1 of
the sign-off steps failed", the own checks (section 3). The checks and
their items are given in the table below. Both kinds of run gave the same
items.

.. table:: Checks of the release runs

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
   record       52 of 52                       52 of 52
   ============ ============================== ==============================

The record check compares 50 figures of each run with those that
signoff_08 wrote to ``runs/signoff.csv``, within 2%, and every one passed.
Worst slack per mode and corner equals that of signoff_08 (TNS 0
everywhere): ``tdma`` func setup +46.3 / +197.5 / +253.9 ps and hold +31.7 /
+20.0 / +11.7 ps at SS / TT / FF, ``tdma_b`` func setup +28.3 / +174.0 /
+234.4 ps and hold +28.9 / +19.8 / +12.4 ps, and shift setup +487.8 and
+453.2 ps at SS. The run's figures read ``setup_slack_ns=0.046308
hold_slack_ns=0.011688`` (``tdma``) and ``setup_slack_ns=0.028285
hold_slack_ns=0.012413`` (``tdma_b``).

Other figures: coverage 99.1% of lines (1,939 of 1,956) and 98.3% of
branches (995 of 1,012); mutants 26 of 30 and 20 of 20 control mutants;
workload 1.0000 read and 0.9903 write lines per cycle; write stall per
fault 811 cycles; sign-off's dma_clk port skew in func 22.9 ps (``tdma``)
and 37.4 ps (``tdma_b``, ``u_walker/u_read.queue_row[0][35]``) at SS
against 50 ps.

3. Own checks
=============

The own checks ended with two of seven steps failed, as in signoff_08.
Both stand in ``signoff/pending``.

.. table:: Own checks of signoff_09

   ======================= ========================= =========================
   Check                   tdma                      tdma_b
   ======================= ========================= =========================
   starting utilization    43.3% (41 to 43%), FAIL   47.0% (46 to 48%), pass
   SLVT share              4.3%                      8.3%
   port registers, slow    -22.2 to +21.4 ps, pass   -25.8 to +36.2 ps, FAIL
   port registers, fast    -25.6 to +23.8 ps, pass   -16.0 to +23.2 ps, pass
   kept pins               (the base)                2,745 pins as in the base
   scan shift              SCAN PASS                 SCAN PASS
   equivalence             EQUIVALENT                EQUIVALENT
   reset check             XPROP PASS (RTL, shared)
   ======================= ========================= =========================

4. Memory and time
==================

With both release runs at four jobs and the own checks, the process tree of
``make signoff`` peaked at 41.1 GB at 16:17, half an hour into the runs,
and the machine's memory in use at 43.4 GB with the simulator and sign-off
function checks of later testbench commits beside it, each started with a
raised out-of-memory score. No process was killed.

5. Not run
==========

No fault is listed for the faults check, which is not applicable in every
run. The antenna check does not apply to the kit, and levels to a flat
block. The testbench phases of bfa0ead and 31fcf3f came after the release
commit and were not part of these runs.
