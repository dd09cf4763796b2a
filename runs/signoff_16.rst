.. ===========================================================================
.. signoff_16.rst    clean make signoff of both revisions at e300b6a
.. ===========================================================================

================================================================
signoff_16: make signoff of both revisions at commit e300b6a
================================================================

1. Cause
========

The RTL changed twice after signoff_15. The burst issuer keeps one line of
the reorder ring free (863b9b4), so that a row never holds lines of two
laps, and it has four holding registers in place of two (5914495), so that
3-line reads with R in the deadline order meet 0.99 (run function_04). With
four holding registers the netlist started at 45.0% on the die of
signoff_15.

2. Fix
======

The limits raise the die-area caps to 61,400 and 58,400 um2 (b2a8184). The
base die grows at 4:1 to 492.48 x 123.12 um and starts at 42.1%, and the
B stepping gives away 23 rows and leaves nine empty under its north edge,
and starts at 47.0% (0b2471b). The flow is otherwise that of signoff_15.
Before this run the ECO of each layout read setup +10.8 ps (``tdma``) and
+12.1 ps (``tdma_b``) at the slow corner and hold +12.0 and +12.5 ps at the
fast one. The views of both revisions were written from these layouts
(c115458). The rates run ends with two deadline-order windows and runs at
seed 2 in the bench list (ec540fb, bd4edb9).

3. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=4`` was started at 07:12 on a
clean clone of commit e300b6a, with ``build/`` empty and the locked limits
beside the clone for the lock check. The final DEFs of both revisions are
bit-identical to those of the layouts from which the committed views were
written, and sign-off's rebuilt check passed 4 of 4 on each. ``tdma``
ended at 09:45 and ``tdma_b`` at 10:13 (3 h 1 min), with "0 of the
sign-off steps failed". The timing audit of ``tdma_b`` in the functional
mode at SS took about two hours. Memory in use peaked at 43.7 GB, and
up to 2.3 GB went to swap, while other runs shared the machine in the first hour.

4. Results
==========

Both whole runs ended in SIGNOFF PASS::

    SIGNOFF PASS tdma: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tdma_b: 30 passed; not applicable: antenna, levels, faults, record

The record check wrote the figures of both revisions to
``runs/signoff.csv``. The own checks passed 8 of 8::

    starting         42.2% (target 42%, 41 to 43%)       UTILIZATION CHECK PASS
    starting         47.1% (target 47%, 46 to 48%)       UTILIZATION CHECK PASS
    VT SHARE CHECK PASS: SLVT 7.3%, at most 35%
    VT SHARE CHECK PASS: SLVT 11.0%, at most 35%
    PORT SKEW PASS at slow / at fast                     (both revisions)
    KEPT PINS PASS: 2745 pins as in the base (south 1505, north 1133, west 107)
    SCAN PASS                                            (both revisions)
    tdma Verdict: EQUIVALENT
    tdma_b Verdict: EQUIVALENT
    XPROP PASS
    reset edge check: BENCH PASS

The main figures are given in the table below beside those of signoff_15.
The timing figures are the worst slacks of the slack check, the removal
figure the worst removal slack in scan shift, the port skew the widest of
the clocks check over its three corners in the functional mode, and the
clock slew its worst clock pin at TT.

.. table:: signoff_16 against signoff_15

   ================================ =========== =========== =========== ===========
   Figure                           tdma 15     tdma 16     tdma_b 15   tdma_b 16
   ================================ =========== =========== =========== ===========
   setup, func SS                   +12.4 ps    +21.3 ps    +29.3 ps    +22.8 ps
   setup, func TT / FF              +153.5 /    +151.9 /    +172.4 /    +174.5 /
                                    +218.9 ps   +220.8 ps   +226.9 ps   +232.2 ps
   hold, func SS / FF               +29.5 /     +29.0 /     +31.5 /     +31.3 /
                                    +12.0 ps    +11.6 ps    +11.9 ps    +12.3 ps
   setup, shift SS                  +454.2 ps   +484.2 ps   +381.6 ps   +471.5 ps
   hold, shift FF                   +12.0 ps    +11.6 ps    +11.9 ps    +12.3 ps
   removal, shift FF                +30.9 ps    +50.5 ps    +50.7 ps    +41.8 ps
   dma_clk port skew, func          25.8 ps     22.8 ps     26.3 ps     23.6 ps
   clock pin slew, TT               32.3 ps     33.0 ps     34.3 ps     35.1 ps
   IR drop, VDD / VSS               2.91 /      2.30 /      2.70 /      2.12 /
                                    2.59%       2.01%       2.37%       1.95%
   power, TT workload               196.1 mW    198.2 mW    197.1 mW    198.7 mW
   cells in the layout              118,278     124,984     117,166     126,579
   cell area                        18,265 um2  19,213 um2  18,304 um2  19,381 um2
   wire length                      1.029 m     1.113 m     1.213 m     1.320 m
   die area                         58,004 um2  60,634 um2  55,143 um2  57,576 um2
   timed endpoints                  137,422     142,776     137,422     142,776
   lines covered                    2,024 of    2,033 of    2,024 of    2,033 of
                                    2,039       2,050       2,039       2,050
   ================================ =========== =========== =========== ===========

TNS is 0 in every mode and corner, and the exceptions stay at 21. The worst
setup path of ``tdma`` runs from ``u_issuer/r0_id[4]`` to
``u_issuer/list0_q``, through the bank-set choice of the arriving beat.
Mutants are caught 27 of 30 and control mutants 20 of 20; the survivors are
mutants 3, 12 and 27, as before. DRC read 0 violations of judged rules and
LVS 7 of 7 items on both revisions, the router left 0 violations, and the
frozen check of ``tdma_b`` passed 4 of 4 (logic, pin order and pins: 0
changes). Synthesis gave 100,279 cells by sign-off's count (logic cells
99,931) and 26,669 registers. The goals check passed: reads 0.9999 and
writes 0.9903 lines per cycle on the workload, and each die within its
area. The bench check passed 16 of 16 on both revisions. At seed 2 the two
deadline-order windows of the rates run read 0.9935 and 0.9957 with writes
at 1.0 and round trips of at most 385 cycles, and the interleaved phases
read 0.9985 (2-line) and 0.9987 (3-line). The ordered phases read and wrote
1.0, and the sustained phases read 0.9983, 0.9988 and 1.0 for 2-, 3- and
8-line bursts. The ring_full phases of the random run held up to 513 read
lines outstanding, the drain pipeline included.

5. Notes
========

Not run: ``signoff run --release``. The one row of ``signoff/pending``
(the long-run write rate of DR-4) stays open. ``make view-check`` on a
build whose final DEFs equal these fails on the minimum period of
``fabric_clk`` at the slow corner, 13.9 ps (``tdma``) and 15.9 ps
(``tdma_b``) longer in the view than in the block against its 10 ps; the
integration notes, section 9, give the table.

CI on a clean clone of 4f3b9e6, whose layouts equal these, failed its
floorplan step on ``tdma``: the placed DEF has supply pins on M5. The base
die now ends exactly at the top edge of the four macro columns, so the
macro grid's M5 straps end on the north die edge and are written as VDD
and VSS pins (75 shapes on VDD), and the LEF abstract of ``tdma`` carries
them. Sign-off does not judge the layer of supply pins. The layouts that
mend this are the subject of run signoff_17.
