.. ===========================================================================
.. function_01.rst    bench, reset check and scan shift records
.. ===========================================================================

===============================================
Run function_01: bench, reset check, scan shift
===============================================

1. Bench
========

The twelve runs of the bench were built as sign-off builds them and run at
commit 84e5b6a with the walker change of commit 3e543fb. Four runs failed at
the first integration (commit 342f73e). Each failure was traced to its
cause before anything was changed, as listed in the table below.

.. table:: Failures at the first integration

   ============ ================================================ ===================================
   Run          First failure                                    Cause and fix
   ============ ================================================ ===================================
   rates        64 host lines written at page 0x200b00 that the   bench: a faulting page was added
                reference expected at 0x200a1e                    twice, so the reference kept the
                                                                  first mapping; a fresh page is used
   invalidate   8 scratchpad lines differ in the race case        bench: the reference applied the
                                                                  remap after the descriptor; the
                                                                  design dropped the stale completion
                                                                  as interface section 3.3 requires
   seq_wrap     watchdog at 150 us                                bench: the release path waited for a
                                                                  free identifier before sending the
                                                                  page response; it now releases first
   reset_dma    STATUS.ABORTED not set after a DMA reset          bench: the completion poller popped
                                                                  an entry and dropped it when a reset
                                                                  began during its read
   ============ ================================================ ===================================

With those fixes every run passes. ``signoff run --only lock,design,bench``
on a clean clone of commit 3e543fb passed all twelve runs; its one failing
item was the pending row of reset_dma, under which nothing failed any more,
and the row was removed. The line rates printed by the runs are
given in the table below.

.. table:: Line rates, lines per cycle

   ================================== ====== ====== ========================================
   Case                               Read   Write  Specification
   ================================== ====== ====== ========================================
   workload, 300,000-cycle window     0.9894 0.9895 goal 0.99 each way: open
   warm pages, one-page descriptors   0.8649 0.8421
   1-line bursts                      0.3858 0.4808 0.5
   2-line bursts                      0.5709 0.9235 1.0: open
   3-line bursts                      0.5620 0.9251 1.0: open
   512-byte tiles                     0.2408 0.2987 limited by the AHB-Lite port
   first-touch pages, ATS 400 cycles  0.6216 0.7722
   write stall per fault              1,259 cycles
   ================================== ====== ====== ========================================

In the workload both directions run at one line per cycle between the two
faults. After the read fault, writes reserve history because a parked burst
is older than them (replay rules 3 and 7), the write context holds, the
in-order queue head is a write, and the reads queued behind it stop too. The
specification's estimate of 0.994 counted only a write fault's stall. Both
goals stay open in ``signoff/pending``. Reads of 2- and 3-line bursts reach
0.57 of the promised 1.0, and the cause was not traced in this run.

2. Four-state reset check
=========================

``make xprop`` runs the simulator on the RTL from unknown register values,
applies both resets, and requires every control output to be known for 200
cycles after release. It failed on ``prq_req_write``, whose register loaded
only at the first page request. After commit a8a9c35 it passes. With
``XPROP_ARGS=+no_reset``, which never applies the resets, it fails (200
cycles with an unknown control output), as it should.

3. Scan shift
=============

``make scan_shift`` simulates the routed netlist of the first route with the
kit's cell models, shifts a pattern of its own through each chain at 100 MHz
and requires it at ``scan_out`` after exactly the chain's length. All eight
chains (1,241 flops on ``fabric_clk``, 3,404 or 3,405 on each of the seven
``dma_clk`` chains) flushed the pattern, in 4.9 s. On a copy of that netlist
with one scan input of chain 5 tied low, chain 5 failed and the run exited 1.

4. Mutants
==========

Sign-off's mutant check at commit 3e543fb caught 22 of the 30 mutants drawn
over all modules (bar 26) and 15 of 20 in control logic (bar 14). New
checks in the bench killed five of the eight survivors, and the check then
passed with 27 of 30 and 15 of 20 (run ``build/mut/so`` on the bench of
commit 06589d5). The three left, and why no port shows them, are given in
the table below.

.. table:: Surviving mutants of the all-modules draw

   ============================================== ================================================
   Mutant                                         Why no port shows it
   ============================================== ================================================
   write prefetch ``lead[0]`` stuck at 1 in the   the lead reaches its floor only if the walker
   floor compare (tdma_walk_prefetch.v:161)       runs 16 pages ahead of the look-ahead walk,
                                                  which skips a page every cycle while behind;
                                                  the workload was cycle-identical under it
   reorder bank ``ce`` stuck at 1                 writes stay gated by ``we``; the drain uses a
   (tdma_sram_256x128.v:14, set 0 bank 3)         bank output only after a real read of that set
   bit 2 of ``entry_code`` stuck at 0 in the OK   code 4 is set only for an empty descriptor,
   compare (tdma_walker.v:279)                    which never reaches a context, and failure
                                                  reports carry only codes 1 and 2
   ============================================== ================================================
