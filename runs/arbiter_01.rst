.. ===========================================================================
.. arbiter_01.rst    bank arbitration of the reorder ring under interleaved R
.. ===========================================================================

========================================================================
Run arbiter_01: bank arbitration of the reorder ring under interleaved R
========================================================================

1. Figures
==========

The interleave run of the bench (commit 1a26f27) streams reads of 2- and
3-line bursts whose link returns the R beats of every ready burst in random
order, 100 to 140 cycles after each AR. On the RTL of the freeze (8eb28a0)
the reads reach 0.9169, 0.9174 and 0.9153 lines per cycle (2-line) and
0.9201, 0.9214 and 0.9208 (3-line) at seeds 1 to 3, against the 0.99 that
the run holds them to. Writes run at 1.0000. The round trips after the
first 2,000 cycles stay at or below 214 cycles.

Each bank set has one holding register, and a new beat takes its set ahead
of the held beat. With the lines of the interleaved bursts falling on the
sets at random, a beat meets a full holding register in the set being read
in about one cycle in twelve, and the drain yields each time. A cycle model
of the ring, the link and the arbitration (not kept) gave 0.912 to 0.916 for
the RTL's arbitration, which matched the bench, and ranked the variants
below before each was written in RTL.

2. Variants tried
=================

Each variant was built on the RTL of the freeze, run in the bench (the rates
run with the interleaved phases appended, at seeds 1 to 3, the listing
variant at seeds 1 to 9 and the late listing at seeds 1 to 4; the lookup
variant's 3-line figure is of seed 1) and synthesized with the flow's
settings. The table below gives what each
reached. Synthesized area is the netlist's, macros included; the freeze
netlist has 33,554.9 um2.

.. table:: Variants of the bank arbitration

   ================================ =============== =============== ============ ===============================
   Variant                          Reads, 2-line   Reads, 3-line   Area (um2)   Synthesis timing
   ================================ =============== =============== ============ ===============================
   Freeze (8eb28a0)                 0.915 to 0.917  0.920 to 0.921  33,554.9     worst path -187 ps (xlate)
   Lookup: either set while the     0.9977, 0.9980  0.9982          33,983.2     issuer -515 ps, from r0_id
   partner is unwritten, found by                                                through the pointer select and
   a 256-row lookup of the beat                                                  the row lookup
   Listing: arriving beats use an   0.9983 to       0.9908 to       34,154.9     worst path -368 ps (xlate),
   8-entry list of swapped lines,   0.9988          0.9922                       issuer paths not among the
   the holding registers look up                                                 worst
   Listing entered a cycle late,    0.9986 to       0.9893 to       34,114.1     issuer -314 ps (list update)
   one lookup                       0.9990          0.9920
   Listing, one drain lookup        0.9989          0.9915          34,078.3     issuer -375 ps (list update)
   (seed 1)
   No lookups for waiting beats     0.9987 to       0.9826 to       34,093.0
                                    0.9989
                                                    0.9832
   ================================ =============== =============== ============ ===============================

Both lookup and listing variants share the two holding registers between
the sets, load them from ``r1_data`` a cycle after the decision (so that a
register written in one cycle takes the next waiting beat), and keep a bit a
ring pair for the set of its even line, which the drain reads a cycle ahead.
Their RTL is kept beside this record as ``arbiter_01_lookup.patch`` and
``arbiter_01_listing.patch`` (``patch -p1`` on ``rtl/tdma_issuer.v`` of
8eb28a0); neither is built or run by CI.

The listing variant also lowered the rates run's sustained phases, whose
link interleaves the four oldest bursts, to 0.9967 to 0.9996 against their
stated 1.0. With the beats in AR order they read 1.0000. The drain now rarely
yields, so its lead over the link builds only through waits for the next
line in order, over some 20,000 cycles where the freeze's yields built it
within the settling time of section 5.

3. Utilization
==============

The listing variants add 520 to 600 um2 of cells. The die is frozen, and
with no core inset at all (``FP_CORE_MARGIN`` of 0, floorplans run in a
scratch folder) the late listing starts at 43.2% (16,373.5 um2 over
37,916.1 um2) and the listing with one drain lookup, which looks up only the
line after the one the drain waits on and takes that line's flag from the
written registers, at 43.1% (16,341.3 um2). Both lie outside the 41% to 43%
that the own check holds for the requirements' 42%. With the present inset of two rows it
would start near 43.9%. By its synthesized area the lookup variant would
start near 42.8% with no inset, but it misses the clock by far. Most of the
growth lies in the issuer (4,647 to 5,249 um2 in one listing variant), in the 3:1 write-data select
of the shared holding registers and the lookups of the pair state.

4. Outcome
==========

No variant meets the requirements' 0.99 for both burst lengths, closes
timing and starts within the utilization band, so the RTL is unchanged.
The interleave run stays in the bench as a listed miss
(``signoff/pending``, interleaved_read_rate). Not run: layout, sign-off and
the other bench runs on any variant, apart from the rates and registers
runs named above.
