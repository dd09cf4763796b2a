.. ===========================================================================
.. signoff_17.rst    sign-off checks of tdma with M9 supply pins
.. ===========================================================================

================================================================
signoff_17: sign-off checks of tdma at commit 708bf3a
================================================================

1. Cause
========

CI on a clean clone of the commit signed off in signoff_16 failed its
floorplan step on ``tdma``: the placed DEF had supply pins on M5. The base
die of 0b2471b is a whole number of M4 tracks high, so the top edge of the
four macro columns, which the floorplan puts on the north core edge, lies
exactly on the die edge. The macro grid's M5 straps end there, and the grid
generator writes them into the VDD and VSS pins (75 and 79 shapes). Sign-off
does not judge the layer of supply pins, and the own checks of
``make signoff`` do not run the floorplan check.

2. Fix
======

A first fix (4806554) put the columns a track (0.048 um) below the north
edge, within the 0.3 um that the floorplan check allows. Both floorplan
checks then passed, but the new tree of ``tdma`` left 61 port registers of
``u_replay/prq_req_*`` up to 38.1 ps before the mean of ``dma_clk`` at the
slow corner, against the plan's 30 ps, and the own port-skew check failed.

The columns therefore stand on the north core edge again, and a hook after
the grid generator (``flow/supply_pins.tcl``, d05b8a9) writes each supply
pin again without its M5 shapes; the straps stay as wires. The views were
written again (708bf3a): the LEF abstract of ``tdma`` loses its M5 supply
shapes. The final DEF of ``tdma_b`` is bit-identical to that of signoff_16,
and so are its views. That of ``tdma`` is not: its placement differs from
the first clock-tree stage on.

3. Run
======

The layouts were built in the working folder at 708bf3a. Two runs of
``signoff run signoff/tdma.toml`` were made side by side with --only, each
with its own --out, on five and six cores, from 10:58: one with the layout and timing checks
(lock, design, rebuilt, size, placement, structure, grid, equiv, lvs,
crossings, parasitics, electrical, slack, corners, power, ir, macros,
routing, drc and goals), which ended at 11:45, and one with clocks, sdc,
constrained, exceptions, rtl and gatesim, which was stopped at 11:53 with
the last four unfinished; in signoff_16 the timing audit behind them took
about 90 minutes on ``tdma``. The frozen check of ``tdma_b`` was run once
more against the final DEF of ``tdma``. The bench, coverage
and mutants checks were not run again, since the RTL and the testbench
are those of signoff_16, and no check of ``tdma_b`` was run again, since
its layout and views are those of signoff_16. ``make signoff-own`` passed
8 of 8 on both revisions, and CI on a clean clone of 708bf3a passed 8 of 8 steps in 1,295 s.

4. Results
==========

The checks that ended all passed on ``tdma``, but for goals, whose two bench
goals have no figure in a run without the bench; its die-area goal passed::

    PASS  lvs          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    ERROR goals        1 of 3 items passed
        error bench_read_lines_per_cycle: this run measured no figure bench_read_lines_per_cycle
    PASS  frozen       4 of 4 items passed                  (tdma_b against the new tdma)

In all 21 checks passed on ``tdma`` and the frozen check on ``tdma_b``. The
figures of ``tdma`` are given in the table below beside those of its layout
in signoff_16.

.. table:: tdma in signoff_17 against signoff_16

   ================================ =========== ===========
   Figure                           signoff_16  signoff_17
   ================================ =========== ===========
   setup, func SS / TT / FF         +21.3 /     +21.8 /
                                    +151.9 /    +163.6 /
                                    +220.8 ps   +231.1 ps
   hold, func SS / FF               +29.0 /     +19.0 /
                                    +11.6 ps    +11.8 ps
   setup, shift SS                  +484.2 ps   +482.0 ps
   removal, shift FF                +50.5 ps    +32.1 ps
   IR drop, VDD / VSS               2.30 /      2.30 /
                                    2.01%       2.01%
   power, TT workload               198.2 mW    198.4 mW
   cells in the layout              124,984     124,494
   cell area                        19,213 um2  19,195 um2
   wire length                      1.113 m     1.113 m
   port registers, slow (own)       -18.3 to    -16.7 to
                                    +23.3 ps    +23.8 ps
   port registers, fast (own)       -21.0 to    -22.5 to
                                    +21.1 ps    +21.5 ps
   ================================ =========== ===========

The worst setup path of ``tdma`` now runs inside the write walker's row
generator (``u_walker/u_write.stride3[0]`` to
``u_walker/u_write.u_rows.row_addr[47]``). DRC and the router left 0
violations. ``make view-check`` on these layouts fails on the minimum
period of ``fabric_clk`` at the slow corner, 13.8 ps (``tdma``) and 15.9 ps
(``tdma_b``) longer in the view than in the block, as on the layouts of
signoff_16.

5. Not checked
==============

On the layout of ``tdma`` at 708bf3a the clocks, sdc, constrained and
exceptions checks did not finish, and bench, coverage and mutants were not
run again. No clean ``make signoff`` of 708bf3a was run, and
``signoff run --release`` was not run.
