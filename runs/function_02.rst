.. ===========================================================================
.. function_02.rst    read rates of 2- and 3-line bursts traced
.. ===========================================================================

==================================================
Run function_02: read rates of short bursts traced
==================================================

1. Figures
==========

The rates run printed 0.5709 and 0.5620 lines per cycle for reads of 2- and
3-line bursts against the specification's 1.0, while the writes of the same
phases printed 0.92. The run was traced in the simulator with a probe module
beside the bench, which logged the handshakes of every stage in each cycle.
The stages of the 2-line phase are given in the table below.

.. table:: Stages of the 2-line phase in the rates run

   ============================ ============ ====== ==========================
   Stage                        Cycles       Events Rate over those cycles
   ============================ ============ ====== ==========================
   phase start (submission)     3236
   walker bursts to translation 3261 to 3570 256    0.83 bursts (1.66 lines)
   AR until the tracker fills   3267 to 3570 256    0.84 bursts (1.68 lines)
   AR as the drain frees space  3677 to 3824 64     0.43 bursts
   R beats                      3668 to 4307 640    1.000 lines
   lines on ``spw_``            3674 to 4354 640    0.940 lines
   ============================ ============ ====== ==========================

The bench divides 640 lines by cycles 3236 to 4354, so 438 of its 1,119
cycles are the submission, the translation and the 400-cycle read latency
ahead of the first line. Counted from the first line to the last, the phase
runs at 0.940. The walker, translation and allocation run ahead of the link
at 1.66 lines per cycle, and the tracker (256 bursts) and the ring (512
lines) are both full from cycle 3570, about 100 cycles before the first R
beat. From then on the walker waits in 155 cycles and allocation follows the
drain. R arrives without a gap. The drain loses 41 cycles, 22 where a beat
met a held beat in the set being read, and 19 waiting for the next line in
order (5 not yet returned by the link, which interleaves up to four bursts,
and 14 in a holding register or the flag pipeline).

2. Cause
========

The watcher that ``rate_phase`` forks in the bench (lines 2469 to 2487 of
the bench) tests ``done_watch`` only before it waits for the clock edge. The
watcher of a finished phase therefore runs its body once more at the first
edge of the next phase, after that phase has set ``phase_first_spw`` and
``phase_first_w`` to -1, and writes that cycle into both. Every phase after
the first is thus measured from its submission, which both simulators show
as read and write windows that start in one cycle. Writes lose about 50
cycles to it and reads about 440. The write stall per fault (lines 2566 to
2588) times its first pass from the submission in the same way (1,063 cycles
for 1,024 lines). The bench was corrected afterwards (section 5).

With the watcher corrected in a copy of the bench outside the repository,
and three phases of 60 tiles added, the read rates are as given in the table
below.

.. table:: Read rates from the first line, copy of the bench

   ======================= ====== ========= ============== ========== ==============
   Phase                   Lines  Simulator Sign-off build Lines lost After 2,500
                                                                      cycles
   ======================= ====== ========= ============== ========== ==============
   2-line bursts, 10 tiles 640    0.9398    0.9384         41
   3-line bursts, 10 tiles 630    0.9104    0.9211         62
   2-line bursts, 60 tiles 3,840  0.9709    0.9692         115        1.0000
   3-line bursts, 60 tiles 3,780  0.9658    0.9633         134        1.0000
   8-line bursts, 60 tiles 7,680  0.9863    0.9859         107        1.0000
   ======================= ====== ========= ============== ========== ==============

Lines lost are the simulator's, and the sign-off build lost 122, 144 and 110
in the 60-tile phases. Both gave 1.0000 after 2,500 cycles. The loss is a
start-up effect of every burst length. A read stream from idle fills the
512-line ring before its first beat returns. R then runs at the full link
rate with bursts interleaved, and each line takes one write and one read in
two single-port bank sets, which leaves no spare cycle at one line per
cycle. The drain falls behind until the lines waiting in the ring fill its
margin over the 400-cycle round trip. AR issue then follows the drain, and
the beats come back in ring order (951 of 952 in the 2-line phase after
2,500 cycles, against 849 of 2,487 in the first 2,500), so the drain runs at
1.0. A deeper holding register would only defer the loss (reasoned, not
tried), so the RTL is left as it is for this. The specification now states
that its rates are sustained and where a check of them must start. A check
should count from the first line over a window that starts 2,500 cycles in,
for example the later half of a 60-tile phase.

3. Four-state translation cache
===============================

``make sim TEST=rates`` gave other figures than the sign-off build (0.2790
for reads of 2-line bursts, and 0.4516 each way on the workload), because
the translation cache never filled in the four-state simulator. The fill
chose its way from the four tag compares without the valid bits, and the
tags of ways never written are unknown, so the way was unknown and no valid
bit was set. Every page then took an ATS round trip. The sign-off build
starts the macros from random values, which hid it, and a real macro would
at worst refill a way whose stale tag matched. The fill now takes the way of
a valid hit, then a free way, then the pseudo-LRU victim, from terms that
were already there.

4. Results
==========

The figures of the rates run before and after the change of the translation
cache are given in the table below. The bench was not changed with it, so
the sign-off figures are the same, and the simulator now agrees with them.

.. table:: Rates run, lines per cycle and cycles

   ========================= ============= ============= ============= =============
   Figure                    Sign-off      Sign-off      Simulator     Simulator
                             before        after         before        after
   ========================= ============= ============= ============= =============
   warm read, write          0.8649 0.8421 0.8649 0.8421 0.8562 0.8421 0.8562 0.8421
   burst1 read, write        0.3858 0.4808 0.3858 0.4808 0.2565 0.2957 0.3858 0.4808
   burst2 read, write        0.5709 0.9235 0.5709 0.9235 0.2790 0.3346 0.5719 0.9235
   burst3 read, write        0.5620 0.9251 0.5620 0.9251 0.2826 0.3371 0.5585 0.9251
   tile512 read, write       0.2408 0.2987 0.2408 0.2987 0.1248 0.1390 0.2408 0.2987
   first_touch read, write   0.6216 0.7722 0.6216 0.7722 0.6191 0.7722 0.6186 0.7722
   write stall per fault     1,259         1,259         377           1,223
   workload read, write      0.9894 0.9895 0.9894 0.9895 0.4516 0.4516 0.9895 0.9895
   ========================= ============= ============= ============= =============

``signoff run signoff/tdma.toml --only lock,design,bench`` passed all twelve
runs after the change (16 of 16 items). The twelve runs also pass in the
simulator before and after the change, and ``make xprop`` passes. The
mutant check on the change caught 27 of 30 and 15 of 20, as at commit
06589d5. Synthesis and equivalence were not run on it.

5. Rates run corrected
======================

The forked watchers are gone. One block in the bench records the cycle of
every scratchpad write and W beat while a phase is open, from before its
first tile is submitted until it is idle, and each phase is timed from its
own first line to its own last. The number of lines recorded is checked
against the responders' counters. The write stall is timed in the same way,
so its stream without a fault now counts from its first line (1,024 cycles
instead of 1,063). The first line is now taken in the cycle of its handshake,
as the last always was, where the watcher took it a cycle late, so the warm
phase, which the fault did not reach, moves by one cycle. Every earlier phase
and FIGURE line is kept under its name.

Four sustained phases follow the first-touch phase, each from idle, with
both directions at once over the eight cached pages of each region. They are
given in the table below.

.. table:: Sustained phases of the rates run

   ==================== ======================= ===== ========== ===========
   Phase                Tile                    Tiles Lines each Stated rate
                                                      way
   ==================== ======================= ===== ========== ===========
   ``sustained_burst1`` 64 rows of 64 bytes     60    3,840      0.5
   ``sustained_burst2`` 32 rows of 128 bytes    120   7,680      1.0
   ``sustained_burst3`` 21 rows of 192 bytes    120   7,560      1.0
   ``sustained_burst8`` 2 rows of 4,096 bytes   60    7,680      1.0
   ==================== ======================= ===== ========== ===========

The rate of each direction is counted over a window from 2,500 cycles after
its first line to its last line, 5,100 to 5,300 cycles, and printed as FIGURE
``sustained_burst2_read_lines_per_cycle`` and so on. The run fails when a
rate is below the stated one by more than one line over the window (about
0.0002), because the edges of the window fall anywhere in the pattern of
lines and a stream at exactly the stated rate can show one line fewer. It
also fails when the window is shorter than 2,500 cycles. The rates run now
takes 46,735 cycles (13,943 before) and 2.3 s in the sign-off build.

The figures of the sign-off build before and after the correction are given
in the table below. "Before" is the bench as it was, on the RTL of section 3.

.. table:: Rates run in the sign-off build, lines per cycle and cycles

   ========================= ================= =================
   Figure                    Before            After
                             (read, write)     (read, write)
   ========================= ================= =================
   warm                      0.8649 0.8421     0.8634 0.8407
   burst1                    0.3858 0.4808     0.5242 0.5008
   burst2                    0.5709 0.9235     0.9370 1.0000
   burst3                    0.5620 0.9251     0.9197 1.0000
   tile512                   0.2408 0.2987     0.3087 0.3089
   first_touch               0.6216 0.7722     0.9429 1.0000
   write stall per fault     1,259             1,263
   sustained_burst1                            0.5005 0.5000
   sustained_burst2                            1.0000 1.0000
   sustained_burst3                            1.0000 1.0000
   sustained_burst8                            1.0000 1.0000
   ========================= ================= =================

Every sustained figure meets the specification. From the first line to the
last, reads ran at 0.9850, 0.9826 and 0.9860 in the 2-, 3- and 8-line
phases, and writes at 1.0000. The stall per fault rose by only 4 cycles,
although its stream without a fault is now 39 cycles shorter, because the
stream with the fault took 2,287 cycles instead of 2,322. That stream now
runs after the sustained phases, and the difference was not traced.

The judgement was seen to fail on two copies of the bench built outside the
repository, with the options of the sign-off build at -O0. With the read
latency of the rates run at 700 cycles, beyond the 400 of the table, all
eight sustained figures failed (0.71 to 0.73 for 2-, 3- and 8-line bursts,
0.36 for 1-line bursts) and the run ended in ``BENCH FAIL (8 errors)``. With
R withheld in 1% of cycles, the run ended in ``BENCH FAIL (5 errors)``::

   ERROR sustained_burst2 read rate 0.9777 lines per cycle, below the stated 1.00 (tolerance 0.00018)
   ERROR sustained_burst2 write rate 0.9990 lines per cycle, below the stated 1.00 (tolerance 0.00019)
   ERROR sustained_burst3 read rate 0.9792 lines per cycle, below the stated 1.00 (tolerance 0.00019)
   ERROR sustained_burst3 write rate 0.9976 lines per cycle, below the stated 1.00 (tolerance 0.00020)
   ERROR sustained_burst8 read rate 0.9923 lines per cycle, below the stated 1.00 (tolerance 0.00019)

``signoff run signoff/tdma.toml --only lock,design,bench`` passed all twelve
runs on the corrected bench (16 of 16 items), and the rates run printed::

   phase sustained_burst1: 3840 read lines, window cycles 12998 to 18134 holds 2571, 0.5005 against 0.50
   phase sustained_burst2: 7680 read lines, window cycles 21104 to 26400 holds 5297, 1.0000 against 1.00

The window ends on the last line, so a figure can read up to one line high
(0.5005 for reads of 1-line bursts) as well as one line low, and only the low
side is allowed for. The 2,500 cycles of settling are stated for reads and
are used for writes as well. The 1-line phase passed with R withheld in 1% of
cycles, so its judgement does not rest on the link. The sustained phases use
cached translations, one seed and no latency jitter. Only the sign-off build
was run. The simulator, the mutant check and the coverage were not run on the
corrected bench.

6. Workload
===========

Two changes moved the workload figures, each run with all twelve runs of the
bench in the sign-off build. Per-direction dispatch (commit 10013b5) let
reads go on while a write was held by replay rule 6. The workload run then
followed the specification's workload table (commit db8e0bb): 64 KB tiles of
4 KB rows in place of one 4,064-byte row per descriptor, and B 400 cycles
after the last W beat in place of 200. The figures are given in the table
below, with the lines lost in the 20,000-cycle slice that holds each fault.

.. table:: Workload figures

   ============================ ====== ====== ================ ================
   Bench and RTL                Read   Write  Read fault (R/W) Write fault (R/W)
   ============================ ====== ====== ================ ================
   commit 3e543fb               0.9894 0.9895 1,396 / 1,398    1,771 / 1,755
   per-direction dispatch       0.9952 0.9894 235 / 1,413      1,209 / 1,765
   workload of the table        1.0000 0.9903 0 / 1,407        0 / 1,488
   ============================ ====== ====== ================ ================

The write figure meets the goal of 0.99 by about 100 lines. Rule 6 alone
costs writes about 1,450 lines at each fault, and the window holds two
faults, where the table's spacing gives 2.3 on average over a long run. Every
tile but the two fault tiles reuses a pool of 48 pages per direction, so the
run has no ATS traffic between faults, and only seed 1 was run. With the
hand-over between the directions disabled the bench still passes and the
figures return to 0.9894 and 0.9895, so only the goals check of sign-off
would catch its loss.
