.. ===========================================================================
.. function_04.rst    four holding registers and the deadline windows
.. ===========================================================================

=====================================================
Run function_04: four holding registers, deadline R
=====================================================

1. Cause
========

With two holding registers in the burst issuer, 3-line reads with R in the
deadline order of the specification, section 5, moved 0.9865 to 0.9908
lines per cycle at seeds 1 to 16, below 0.99 at 12 of them (run
function_03). The drain yields a cycle whenever every holding register stays
full and the arriving beat finds no bank set. The outline limits now leave
room for a larger netlist, so the issuer of 5914495 has four holding
registers, and the dies grow to keep the starting utilization (0b2471b).

2. Test
=======

The rates run, which sign-off and CI run, now ends with two windows of the
deadline order (ec540fb), each on eight fresh read and eight fresh write
pages and each held to 0.99 over the window of section 5. The standalone
interleave_deadline run makes one such window. Sign-off runs each listed run
once, under Verilator. The rates run was run there at seeds 1 to 6 on the
RTL of 72d6054 (two holding registers) and of 5914495 (four), with the
results in the table below.

.. table:: Rates run under Verilator, read rate of the two deadline windows

   ===== ======================== ========================
   Seed  72d6054                  5914495
   ===== ======================== ========================
   1     0.9907, 0.9904 (passes)  0.9946, 0.9953 (passes)
   2     0.9890, 0.9895 (fails)   0.9935, 0.9957 (passes)
   3     0.9901, 0.9861 (fails)   0.9938, 0.9938 (passes)
   4     0.9902, 0.9913 (passes)  0.9945, 0.9935 (passes)
   5     0.9895, 0.9866 (fails)   0.9948, 0.9936 (passes)
   6     0.9888, 0.9887 (fails)   0.9937, 0.9940 (passes)
   ===== ======================== ========================

The old RTL passes at seeds 1 and 4, so the bench list runs the rates run at
seed 2 (bd4edb9), where it fails on 72d6054 and passes on 5914495. The
drain's lead builds up over the first part of each stream (section 5), so
the loss is mostly a start-up cost, and a longer window would by that
reasoning not separate the two designs better. That was not tried.

In the simulator the rates run failed on 72d6054 at every seed from 1 to 8,
on a deadline window alone, and passed on 5914495 at every seed from 1 to 8.
The rates of 5914495 in the simulator are given in the table below.

.. table:: Reads in the simulator on 5914495, seeds 1 to 8

   ================================== ================ =============
   Phase                              Reads            Writes
   ================================== ================ =============
   rates run, deadline windows        0.9930 to 1.0    1.0
   interleave_deadline run (1 to 16)  0.9929 to 0.9952 1.0
   interleaved phases, 2-line         0.9977 to 0.9990 1.0
   interleaved phases, 3-line         0.9980 to 0.9990 1.0
   sustained, 2-line                  0.9967 to 1.0    1.0
   sustained, 3-line                  0.9939 to 0.9978 1.0
   sustained, 8-line                  0.9969 to 1.0    1.0
   ordered, 2, 3 and 8 lines          1.0              1.0
   ================================== ================ =============

The interleaved rows combine the rates run and the interleave run. The
ring_full and random runs passed at seeds 1 to 4. The twelve listed runs
took 33.4 to 33.5 s together under Verilator, one at a time on a quiet
machine, against sign-off's 40 s; with six side by side they took longer.

3. Weaknesses
=============

At seed 6 the first deadline window of the rates run reads 1.0 in the
simulator, which was not looked into. The simulator and Verilator draw
different streams from one seed, because the two order events differently.
The same phase name is printed by the interleave_deadline run and by the
first window of the rates run.
