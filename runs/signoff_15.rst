.. ===========================================================================
.. signoff_15.rst    clean make signoff of both revisions at de94d1c
.. ===========================================================================

================================================================
signoff_15: make signoff of both revisions at commit de94d1c
================================================================

1. Cause
========

The make signoff of the bank-set mend (signoff_14, commit 8106c15) failed
slack on ``tdma``: hold in scan shift missed by 17, 20 and 23 ps at SS, TT
and FF on paths from ``fabric_rst_n`` through the bypass gate of
``u_resets/u_dma_sync`` into the synchronous resets of
``u_replay/park_ready`` and two ``u_walker/entry_active`` registers. In
scan shift the gate passes the raw reset on; the path launches on the
``fabric_clk`` tree (about 0.10 ns at FF) and is caught on the ``dma_clk``
tree (about 0.30 ns). The functional constraints hold ``test_mode`` at 0,
which blocks that input of the gate, so none of the flow's repairs timed it.

2. Fix
======

The clock-tree stage puts a chain of ten ``BUFx2`` buffers, the chain that
already delays the synchronizers' set pins, ahead of the reset input of
each of the three bypass gates (c1ecfca). In the functional mode the chain
ends at that input, whose path is bounded by the 1 ns of the reset pin's
maximum delay, and passes on nothing while ``test_mode`` is 0.

The new clock tree of ``tdma`` came out of the ECO's tree step at +0.9 ps
setup at slow, and with a setup margin of 0 the repair left it there.
Sign-off had read only 3.7 ps (``tdma``) and 9.0 ps (``tdma_b``) more than
the ECO on the layouts of signoff_14, against 26 ps on route_06, so the ECO
now aims setup at 10 ps (c1ecfca): ``tdma`` ends the ECO at +10.4 ps and
``tdma_b`` at +19.6 ps. Before this run the flow's own extraction read the
shift mode's worst hold at +12.3 ps (``tdma``) and +12.1 ps (``tdma_b``) at
the fast corner, on scan inputs. The views of both revisions were written
from these layouts (efb3675): pins and abstracts are unchanged, and only
the Liberty views changed.

3. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=4`` was started at 07:19 on a
clean clone of commit de94d1c, with ``build/`` empty and the locked limits
beside the clone for the lock check. Synthesis, both layouts to GDS and the
views were done by 07:27, and the own checks by 07:35. The final DEFs of both revisions are
bit-identical to those of the layouts from which the committed views were
written, and sign-off's rebuilt check passed 4 of 4 on each.
``make signoff`` ended at 09:48 (2 h 30 min) with "0 of the sign-off
steps failed". Memory in use peaked at 42.1 GB at 08:37, with 1.3 GB in
swap, while layouts of the same flow were built again in another folder
beside it (four to eight threads at a time, f96935b).

4. Results
==========

Both whole runs ended in SIGNOFF PASS::

    SIGNOFF PASS tdma: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tdma_b: 30 passed; not applicable: antenna, levels, faults, record

The record check wrote 67 figures a revision to ``runs/signoff.csv``. The
own checks passed 8 of 8::

    starting         42.8% (target 42%, 41 to 43%)       UTILIZATION CHECK PASS
    starting         46.8% (target 47%, 46 to 48%)       UTILIZATION CHECK PASS
    VT SHARE CHECK PASS: SLVT 7.1%, at most 35%
    VT SHARE CHECK PASS: SLVT 8.9%, at most 35%
    PORT SKEW PASS at slow / at fast                     (both revisions)
    KEPT PINS PASS: 2745 pins as in the base (south 1505, north 1133, west 107)
    SCAN PASS                                            (both revisions)
    tdma Verdict: EQUIVALENT
    tdma_b Verdict: EQUIVALENT
    XPROP PASS
    reset edge check: BENCH PASS

The main figures are given in the table below beside those of signoff_13.
The timing figures are the worst slacks of the slack check, the removal
figure the worst removal slack in its hold report, the port skew the widest
of the clocks check over its three corners in the functional mode, and the
clock slew its worst clock pin at TT.

.. table:: signoff_15 against signoff_13

   ================================ =========== =========== =========== ===========
   Figure                           tdma 13     tdma 15     tdma_b 13   tdma_b 15
   ================================ =========== =========== =========== ===========
   setup, func SS                   +20.5 ps    +12.4 ps    +25.7 ps    +29.3 ps
   setup, func TT / FF              +174.1 /    +153.5 /    +171.2 /    +172.4 /
                                    +228.9 ps   +218.9 ps   +224.7 ps   +226.9 ps
   hold, func SS / FF               +31.2 /     +29.5 /     +32.1 /     +31.5 /
                                    +11.9 ps    +12.0 ps    +11.9 ps    +11.9 ps
   setup, shift SS                  +449.7 ps   +454.2 ps   +446.9 ps   +381.6 ps
   hold, shift FF                   +11.9 ps    +12.0 ps    +11.9 ps    +11.9 ps
   removal, shift FF                +79.7 ps    +30.9 ps    +54.7 ps    +50.7 ps
   dma_clk port skew, func          20.3 ps     25.8 ps     29.2 ps     26.3 ps
   clock pin slew, TT               34.0 ps     32.3 ps     30.2 ps     34.3 ps
   IR drop, VDD / VSS               2.79 /      2.91 /      2.67 /      2.70 /
                                    2.57%       2.59%       2.37%       2.37%
   power, TT workload               193.7 mW    196.1 mW    196.4 mW    197.1 mW
   cells in the layout              110,836     118,278     114,870     117,166
   cell area                        17,632 um2  18,265 um2  17,985 um2  18,304 um2
   wire length                      0.985 m     1.029 m     1.164 m     1.213 m
   timed endpoints                  135,642     137,422     135,642     137,422
   lines covered                    1,963 of    2,024 of    1,963 of    2,024 of
                                    1,980       2,039       1,980       2,039
   ================================ =========== =========== =========== ===========

TNS is 0 in every mode and corner, and the exceptions stay at 21. Mutants
are caught 27 of 30 and control mutants 20 of 20; the survivors are
mutants 3, 12 and 29. DRC read 0 violations of judged rules and LVS 7 of 7
items on both revisions, the router left 0 violations, and the frozen check
of ``tdma_b`` passed 4 of 4 (logic, pin order and pins: 0 changes). The
goals check passed: reads 0.9999 and writes 0.9903 lines per cycle on the
workload, and each die within its area. The bench check passed 16 of 16 on
both revisions; the interleaved phases at the end of the rates run read
0.9989 (2-line) and 0.9914 (3-line) lines per cycle with writes at 1.0,
and their longest read round trip was 246 cycles. The ordered phases read
and wrote 1.0, and the sustained phases, whose link interleaves the four
oldest ready bursts, read 0.9996, 0.9982 and 0.9954 for 2-, 3- and 8-line
bursts. The IR drop of ``tdma`` on VDD, 2.91% at ``u_replay/u_hist_rf0``,
is the closest of any figure to its limit of 3%, and its removal slack in
scan shift fell from +79.7 to +30.9 ps.

5. Notes
========

Not run: ``signoff run --release``. The one row of ``signoff/pending``
(the long-run write rate of DR-4) stays open. ``make view-check`` on a
build whose final DEFs equal these fails on the minimum period of
``fabric_clk`` at the slow corner, 12.4 ps (``tdma``) and 10.6 ps
(``tdma_b``) longer in the view than in the block against its 10 ps; the
integration notes, section 9, give the table.
