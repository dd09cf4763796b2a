.. ===========================================================================
.. signoff_07.rst    clean make signoff of both revisions, second freeze
.. ===========================================================================

===============================================================
signoff_07: make signoff of both revisions on the second freeze
===============================================================

1. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=4`` was started at 06:13 on a
clean clone of commit 9186857, with ``build/`` empty. It synthesized the
RTL of the second freeze (91,373 cells), built both revisions to the GDS in
8 minutes, wrote the hand-off views, and from 06:23 ran the own checks
beside the whole sign-off runs of ``tdma`` and ``tdma_b``, each with four
jobs. The
final DEFs of both revisions and every committed view were bit-identical to
those of the working build (route_20).

The session ended before the whole runs did: at 09:13, 170 minutes into
them, the checks in the table below had passed on each revision, and none
had failed. Bench, coverage, mutants, gate-level simulation, DRC, power, IR
drop and the constraint audit (clocks, sdc, constrained, exceptions) were
still running, and goals and record had not started. Most of the time went
into the simulator builds, which ran one at a time in each run, and the
audit of ``tdma``, which started 127 minutes in.

.. table:: Checks of the whole runs that ended

   ============ ============================== ==============================
   Check        tdma                           tdma_b
   ============ ============================== ==============================
   lock         passed                         passed
   rebuilt      4 of 4 (views/tdma)            4 of 4 (views/tdma_b)
   frozen       not applicable                 4 of 4 against tdma's DEF
   placement    4 of 4                         4 of 4
   size         2 of 2                         2 of 2
   structure    7 of 7                         7 of 7
   design       14 of 14                       14 of 14
   grid         7 of 7                         7 of 7
   crossings    6 of 6                         6 of 6
   lvs          7 of 7                         7 of 7
   equiv        6 of 6                         6 of 6
   parasitics   3 of 3                         3 of 3
   electrical   13 of 13                       13 of 13
   slack        45 of 45                       45 of 45
   corners      11 of 11                       11 of 11
   rtl          7 of 7                         still running
   ============ ============================== ==============================

Some lines of the two logs::

    PASS  frozen       4 of 4 items passed, 235 s
    PASS  slack        45 of 45 items passed, 5925 s       (tdma_b)
    PASS  slack        45 of 45 items passed, 7622 s       (tdma)
    PASS  rtl          7 of 7 items passed, 7962 s         (tdma)

The slack figures of these layouts, from the slack runs of route_20 on the
same DEFs, are setup +46.3 / +197.5 / +253.9 ps (SS / TT / FF) and hold
+31.7 / +20.0 / +11.7 ps for ``tdma``, and setup +28.3 / +174.0 / +234.4 ps
and hold +28.9 / +19.8 / +12.4 ps for ``tdma_b``, with scan-shift setup
+487.8 and +453.2 ps at SS. TNS is 0 everywhere.

2. Own checks
=============

The own checks ended with two of seven steps failed, both listed in
``signoff/pending``. Their figures are given in the table below.

.. table:: Own checks of signoff_07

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

3. Memory
=========

The process tree of the command, with both whole runs at four jobs, the own
checks and, later, a CI run beside it, peaked at 37.5 GB at 06:57 (the two
runs' simulator builds and timing sessions); the machine's memory in use
peaked at 40.3 GB of 47. Two whole runs therefore fit side by side at four
jobs each. One whole run of ``tdma_b`` at six jobs, measured alone in the
first 105 minutes, peaked at 23.6 GB.

4. Not done
===========

Neither revision has a verdict from this run, so neither is signed off on
the second freeze. The next whole runs should start at the beginning of a
session; at four jobs each these needed more than 170 minutes, most of it
in serial simulator builds, so more jobs each (the memory above allows
about five) would shorten them. ``signoff run --release`` was not run.
