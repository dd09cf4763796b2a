.. ===========================================================================
.. signoff_14.rst    clean make signoff of both revisions at 8106c15
.. ===========================================================================

================================================================
signoff_14: make signoff of both revisions at commit 8106c15
================================================================

1. Cause
========

Each bank set of the issuer's reorder ring had one holding register, and a
new beat took its set ahead of the held beat. When the link interleaved the
R beats of many bursts, their lines fell on the sets at random, a beat met
a full holding register in the set being read in about one cycle in twelve,
and the drain yielded each time. The interleave run of the bench (1a26f27),
whose link returns the beats of every ready burst in random order 100 to
140 cycles after each AR, read 0.9169 (2-line) and 0.9201 (3-line) lines per
cycle against 0.99 at seed 1 on the RTL of 8eb28a0.

2. Fix
======

The first line written of a ring pair now takes either set, the two holding
registers serve both sets, and an arriving beat finds its set from an
8-entry list of swapped lines rather than from the 256 pair bits
(d67a474, specification section 3.4; run arbiter_01 compares the variants
tried). The netlist has 93,948 cells, 4,566 more than that of 8eb28a0,
and with the core inset two rows the base would have started at 43.6%, so
the core now fills the die (e5011b9): 42.8% in the base and 46.8% in
``tdma_b``, with 2,590 of the 2,745 pins of each revision 0.576 um or less
along their edge from where they were. With the drain now rarely yielding,
its lead over an interleaving link builds over some 20,000 cycles, so the
specification gives 1.0 for R in AR order and 0.99 for interleaved R, and
the rates run holds both (af9e098, 52b1db7).

Two earlier ``make signoff`` runs were stopped. The first (commit 9a8848e)
had the interleave run in the bench list, and sign-off's design check
allows at most twelve runs: the interleaved phases now end the rates run
instead (52b1db7). The second (commit 52b1db7) failed the frozen check of
``tdma_b``, whose logic at ``u_walker._29554_`` differed from that of
``tdma``. In the layout of ``tdma`` the clock-tree stage's chain reordering
had walked back from ``scan_out`` over a buffer that repair had put on the
old last flop of a chain (``load_slew11900`` on
``u_walker/u_write.u_rows.left3[4]``), which also fed the walker's logic,
and moved that buffer's input to the new last flop, so the logic read
another register. The walk now stops on a net that also feeds logic
(0ed1b1d); the frozen check of ``tdma_b`` against the rebuilt ``tdma``
then passed 4 of 4, and the Liberty views of ``tdma`` were written again
(8106c15).

3. Run
======

``make signoff SIGNOFF_SIDE_BY_SIDE=1 JOBS=4`` was started at 05:53 on a
clean clone of commit 8106c15, with ``build/`` empty and the locked limits
beside the clone for the lock check. Synthesis, both layouts to GDS and the
views were done by 06:05, and the own checks by 06:13. The run was stopped
at 07:18, after 23 checks of ``tdma`` and 23 of ``tdma_b`` had ended, since
the slack check of ``tdma`` had failed and a mend of the flow was ready
(section 5). The drc, gatesim and mutants checks, among others, had not
ended on either revision. Memory in use peaked at 45.8 GB, with 4.6 GB in swap,
at 07:02, while a slack check of another layout ran beside it for two
minutes; that check was stopped.

4. Results
==========

The own checks passed 8 of 8::

    UTILIZATION CHECK PASS                               (42.8% and 46.8%)
    VT SHARE CHECK PASS: SLVT 7.8%, at most 35%
    VT SHARE CHECK PASS: SLVT 9.1%, at most 35%
    PORT SKEW PASS at slow / at fast                     (both revisions)
    KEPT PINS PASS: 2745 pins as in the base (south 1505, north 1133, west 107)
    SCAN PASS                                            (both revisions)
    tdma Verdict: EQUIVALENT
    tdma_b Verdict: EQUIVALENT
    XPROP PASS
    reset edge check: BENCH PASS

On ``tdma_b`` every check that ended passed, slack 45 of 45 and frozen 4 of
4 among them. On ``tdma`` every check that ended passed but slack, which
failed hold in the scan-shift mode::

    FAIL  slack        42 of 45 items passed, 2137 s
      fail hold/shift/SS: -0.017263 ns (at least 0), fabric_rst_n to u_replay/park_ready$_SDFF_PP0_/D; 2 of 79116 endpoints miss
      fail hold/shift/TT: -0.019965 ns (at least 0), fabric_rst_n to u_replay/park_ready$_SDFF_PP0_/D; 2 of 79116 endpoints miss
      fail hold/shift/FF: -0.023324 ns (at least 0), fabric_rst_n to u_replay/park_ready$_SDFF_PP0_/D; 3 of 79116 endpoints miss

The failing paths start at ``fabric_rst_n``, launched on the
``fabric_clk`` tree at 0.100 ns (FF), and pass through the bypass gate of
``u_resets/u_dma_sync``, which in scan shift passes the raw reset on, into
the synchronous resets of ``u_replay/park_ready`` and two
``u_walker/entry_active`` registers, caught on the ``dma_clk`` tree at
about 0.30 ns. The functional constraints hold ``test_mode`` at 0, which
blocks that input of the gate, so none of the flow's repairs timed the path.
The bench check passed 16 of 16 with the interleaved phases of the rates
run, and the coverage check 3 of 3. The setup slack of the functional mode
was +15.4 ps (``tdma``) and +18.4 ps (``tdma_b``) at SS, against +11.7 and
+9.4 ps in the flow's ECO.

5. What followed
================

The clock-tree stage now puts the chain of ten buffers that delays the
synchronizers' set pins ahead of each bypass gate's reset input as well,
and the ECO aims setup at 10 ps, since sign-off read only 3.7 and 9.0 ps
more than the ECO here (c1ecfca). The flow's extraction then read the
shift mode's worst hold at +12.3 ps (``tdma``) and +12.1 ps (``tdma_b``) at
the fast corner, on scan inputs, and the functional setup at +10.4 and
+19.6 ps at slow. The views of both revisions were written again from those
layouts (efb3675); pins and abstracts are unchanged. Run signoff_15 is the
make signoff of that flow.
