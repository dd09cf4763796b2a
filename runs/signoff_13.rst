.. ===========================================================================
.. signoff_13.rst    clean make signoff of both revisions at a91d865
.. ===========================================================================

================================================================
signoff_13: make signoff of both revisions at commit a91d865
================================================================

1. Cause
========

The rule-10 mend of 826da5d sends a replayed read whose history lookup
matches a younger write to the failure state, and the read never issues.
Translation had already counted it in its invalidation epoch when its
retranslation left the replay slot, and only a last R beat takes the count
back. After any such ``ORDERING`` failure the next ATS invalidation was
accepted and waited in its drain state for ever: ``ats_inv_done`` never
came and ``ats_inv_ready`` stayed low until a DMA reset.

``ordering_invalidation_phase`` of the alias run (1554363) parks a 4-line
read, lets a younger write through an alias reach its second line, fails
the replay with ``ORDERING`` and then invalidates three pages with the
link quiet. On the RTL of 69cc365 it failed at seed 1::

    [1952 ns] ERROR no ats_inv_done for page 000e40000 within 200 cycles
    [2154 ns] ERROR invalidation of page 000e40001 not accepted in 200 cycles
    [30464 ns] ERROR invalidation accepted at cycle 1750 still not done at the end of the run

2. Fix
======

The replay unit pulses ``rt_uncount`` with the epoch of the read's window
slot in the cycle after the failure is sent, and translation subtracts it
from that epoch's count (8eb28a0). A burst that fails its retranslation is
never counted, and every other counted burst reaches the link. With the
mend each invalidation of the phase was done 5 cycles after acceptance, and
all twelve runs passed at seeds 1 to 3 in the simulator.

The new netlist synthesized to 89,382 cells, 2,308 fewer than that of
664c4d7. The B stepping then started at 45.9%, outside the own check's band
of 46 to 48%, and the base at 42.4%. The die is frozen, so ``tdma_b`` now
leaves three rows empty under its north edge (038317b), which brings it to
46.4% with the pins and macro x positions unchanged. The base layout is
unchanged by that commit. A layout of ``tdma_b`` alone from that floorplan
(run route_22, at four threads) routed with 0 violations, and the flow's
final report read +15.8 ps setup at SS and +12.1 ps hold at FF, against
+6.0 and +12.5 ps for the layout without the inset. Its final DEF is the
one that this sign-off run built at eight threads. Two earlier ``make signoff`` runs were stopped:
one of 1554363 within minutes, since its committed Liberty views were still
those of the old layouts, and one of 133d006 after its own utilization
check had failed on ``tdma_b``.

3. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=4`` was started at 22:10 on a
clean clone of commit a91d865, with ``build/`` empty and the locked limits
beside the clone for the lock check. Synthesis, both layouts to GDS and the
views were done by 22:19. The final DEFs and netlists of both revisions are
bit-identical to those of the layouts from which the committed views were
written, and sign-off's rebuilt check passed 4 of 4 on each. ``make
signoff`` ended at 00:29 (2 h 19 min) with "0 of the sign-off steps
failed". Memory in use peaked at 42.9 GB at 22:27, with at most 0.27 GB in
swap.

4. Results
==========

Both whole runs ended in SIGNOFF PASS::

    SIGNOFF PASS tdma: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tdma_b: 30 passed; not applicable: antenna, levels, faults, record

The record check wrote 55 figures a revision to ``runs/signoff.csv``. The
own checks passed 8 of 8::

    starting         42.4% (target 42%, 41 to 43%)       UTILIZATION CHECK PASS
    starting         46.4% (target 47%, 46 to 48%)       UTILIZATION CHECK PASS
    VT SHARE CHECK PASS: SLVT 4.4%, at most 35%
    VT SHARE CHECK PASS: SLVT 6.4%, at most 35%
    PORT SKEW PASS at slow / at fast                     (both revisions)
    KEPT PINS PASS: 2745 pins as in the base (south 1505, north 1133, west 107)
    SCAN PASS                                            (both revisions)
    tdma Verdict: EQUIVALENT
    tdma_b Verdict: EQUIVALENT
    XPROP PASS
    reset edge check: 54 DMA resets timed, BENCH PASS

The main figures are given in the table below beside those of signoff_12.
The timing figures are the worst slacks of the slack check, the port skew
the widest of the clocks check over its three corners in the functional
mode, and the clock slew its worst clock pin at TT.

.. table:: signoff_13 against signoff_12

   ================================ =========== =========== =========== ===========
   Figure                           tdma 12     tdma 13     tdma_b 12   tdma_b 13
   ================================ =========== =========== =========== ===========
   setup, func SS                   +32.0 ps    +20.5 ps    +26.1 ps    +25.7 ps
   setup, func TT / FF              +185.2 /    +174.1 /    +169.4 /    +171.2 /
                                    +246.2 ps   +228.9 ps   +233.9 ps   +224.7 ps
   hold, func SS / FF               +26.7 /     +31.2 /     +33.0 /     +32.1 /
                                    +11.8 ps    +11.9 ps    +11.3 ps    +11.9 ps
   setup, shift SS                  +475.8 ps   +449.7 ps   +459.1 ps   +446.9 ps
   removal, shift FF                +66.9 ps    +79.7 ps    +40.1 ps    +54.7 ps
   dma_clk port skew, func          21.7 ps     20.3 ps     25.2 ps     29.2 ps
   clock pin slew, TT               35.5 ps     34.0 ps     39.3 ps     30.2 ps
   IR drop, VDD / VSS               2.79 /      2.79 /      2.61 /      2.67 /
                                    2.58%       2.57%       2.37%       2.37%
   power, TT workload               194.3 mW    193.7 mW    195.2 mW    196.4 mW
   cells in the layout              117,325     110,836     117,732     114,870
   cell area                        18,087 um2  17,632 um2  18,040 um2  17,985 um2
   wire length                      0.997 m     0.985 m     1.175 m     1.164 m
   timed endpoints                  135,632     135,642     135,632     135,642
   lines covered                    1,955 of    1,963 of    1,955 of    1,963 of
                                    1,972       1,980       1,972       1,980
   ================================ =========== =========== =========== ===========

TNS is 0 in every mode and corner, and the exceptions stay at 21. Mutants
are caught 27 of 30 and control mutants 20 of 20, as before. DRC read 0
violations of judged rules and LVS 7 of 7 items on both revisions, the
router left 0 violations, and the frozen check of ``tdma_b`` passed 4 of 4
(logic, pin order and pins: 0 changes). The goals check passed: reads 1.0
and writes 0.9903 lines per cycle on the workload, and each die within its
area. The worst IR drop of every rail lies at ``u_replay/u_hist_rf0``. The
``dma_clk`` port skew of ``tdma_b`` (29.2 ps at SS) is the closest of any
figure to its plan of 30 ps, and the own check puts its farthest port
register 28.6 ps from the mean.

5. Notes
========

Not run: ``signoff run --release``. The two rows of ``signoff/pending``
(the long-run write rate of DR-4 and the rates run at seed 4) stay open,
and the rates run at seed 4 still reads 0.9996 on the mended RTL.
``tdma_b`` has one M8 supply strap fewer than before, the one at its north
edge, since its core now ends three rows lower. Its IR drop on VDD rose
from 2.61% to 2.67%.
