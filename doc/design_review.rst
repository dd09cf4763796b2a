.. ===========================================================================
.. design_review.rst    review findings of the Carballo-TDMA plan
.. ===========================================================================

============================
Carballo-TDMA design review
============================

1. Findings
===========

The plan was reviewed twice against the requirements, and each case was
worked through step by step. DR-1 to DR-15 come from the first review and
DR-16 to DR-21 from the second. MC-1 to MC-3 were found with the protocol
models (Carballo-TDMA specification, section 4.2). Rules and sections refer
to the Carballo-TDMA specification.

Every finding is listed in the table below with the fix that was made to the
plan and the run that covers it. A testbench run is named after its
``+test`` argument (the alias run is ``+test=alias``), and a phase after the
task of the testbench or the case of the run that holds it. The check behind
each entry and its result are given in section 2. "Exercised only" marks a
finding whose failing case a run reaches with no check that would fail on it,
"uncovered on the RTL" one that only a protocol model checks, and "uncovered"
one that nothing checks.

.. table:: Review findings

   ===== ============================================ ======== ==================================== ================================
   ID    Failing case                                 Severity Fix or reason for none               Covered by
   ===== ============================================ ======== ==================================== ================================
   DR-1  One-line bursts all land in reorder set 0,   serious  read ID is the tracker index, lines  rates run, ``sustained_phase``
         and 8-line segments per ID allow only 64              come from a 512-line ring, set is    (``sustained_burst1`` to
         reads in flight, so 0.13 to 0.5 line per              ring bit 0 so the drain alternates   ``sustained_burst3``)
         cycle
   DR-2  axi_rready decided from the arriving beat    serious  beats take priority over the drain,  port rules and final scoreboard
         set: combinational it has 70 ps, registered           space reserved at AR, axi_rready a   of every run, whole sign-off
         it loses a beat                                       register low only in reset           timing
   DR-3  History recorded at W acceptance but looked  serious  record at the lookup point in W      alias run, write held under
         up at W-stage entry: a younger aliased write          order, bursts parked until their     ``axi_wready`` low, and
         waiting under axi_wready low is missed by a           last line passed (rule 5)            history_pipeline
         replay
   DR-4  A history of 16 to 40 lines fills within     serious  none to the mechanism, which the     alias run, ``hand_over_phase``,
         about 32 cycles of any fault, so writes               requirements fix. Reads never wait,  rates run, ``fault_hold`` phases,
         stall after every fault, not only in storms           the stall per fault is stated        and workload run with the goals
                                                               (section 5) and the conflict is      check. Stall of a write fault
                                                               listed in the README                 measured only
   DR-5  Four pages of prefetch give 256 cycles of    serious  8 pages per context, 16 ATS          rates run, ``first_touch`` and
         lead, and a miss held both directions                 requests, a miss holds its own       ``first_touch_rows`` phases.
                                                               context, translation-bound rate      One direction held while the
                                                               stated                               other misses exercised only
   DR-6  Invalidation waiting for parked bursts       serious  only translated bursts are counted,  invalidate run, invalidation
         deadlocks a host that answers the page group          parked bursts hold no translation    against a fault, alias run,
         after the invalidation                                (rule 12)                            ``ordering_invalidation_phase``,
                                                                                                    and replay_messages
   DR-7  Full history: the next write holds staging   serious  separate queues per direction,       alias run, ``hand_over_phase``,
         and translation, so the oldest replay can             replay slot and 8 staging lines      and replay_messages
         neither retranslate nor refetch                       kept, reservation at translation
                                                               (rule 6)
   DR-8  Two parked bursts: a younger group answered  serious  replays in sequence order, no merge  alias run, two parked writes and
         first replays unrecorded, and an entry with           across a park, replayed write ORs    ``entry_across_park_phase``, and
         writers on both sides of a park fails a               every younger entry (rules 3, 7, 9)  both models
         write
   DR-9  Reset of one domain alone: AHB writes get    serious  each reset crosses into the other    reset_dma, reset_fabric and
         OKAY during a DMA reset, and the crossing             domain, both halves reset together,  reset_both runs, ``pulse_reset``
         halves disagree after release                         ERROR during a DMA reset, 32 ns
                                                               minimum
   DR-10 One row of macros with 8 to 12 um channels   serious  64x256 over 256x64 columns, column   floorplan check, and placement
         needs 386 to 459 um against a 390 um core             table of 395 um rebuilt from the     and macros checks of the whole
                                                               measured area (section 6)            sign-off
   DR-11 SRAM clock pins on leaves shared with port   minor    macro clock pins on their own branch clocks check of the whole
         registers put those registers about 40 ps             with a buffer each (section 7)       sign-off and own port-skew check
         late
   DR-12 Channel rows under 14 um get no taps from    minor    a tap in every channel row           tap rule of the early and the
         the stock script                                                                           whole sign-off
   DR-13 A 4,096 guard on 14-bit sequence numbers     minor    compare after subtracting seq_base,  seq_wrap run, stop judged at the
         lets plain comparisons wrap                           stop within 8,192 (rule 1)           release
   DR-14 Single-port translation and tracker macros   minor    kept translation, per-line fields in rates run, ``sustained_burst2``
         touched once per burst cap one-line bursts            flops, full rate stated for bursts   and ``sustained_burst3``
         at half rate                                          of 2 lines or more
   DR-15 The 32-bit AHB port needs about 18 cycles    minor    smallest tile for full rate stated   rates run, ``tile512`` phase.
         per descriptor, so small tiles cannot keep            (section 5)                          Exercised only
         both directions full
   DR-16 After an invalidation a burst still uses the serious  every copy removed, and bursts       invalidate run, cached
         old physical page through the kept                    looked up before the removal         translation and
         translation of its context or a prefetched            finished are counted or looked up    ``prefetched_copy_phase``, and
         translation, and a removal that takes                 again (rules 11, 12)                 replay_messages. Removal window
         several cycles lets lookups through in                                                     exercised only
         between
   DR-17 A write held after translation by a full     serious  hold such writes before they leave   invalidate run,
         history has a sequence number and address,            translation, uncounted by            ``held_write_invalidation_phase``,
         so the invalidation waits for it while the            invalidations (rule 6)               and replay_messages
         host withholds the page response, a deadlock
   DR-18 A replayed write issues AW ahead of an older serious  the replayed AW waits until every    alias run,
         normal write to the same line that is still           older normal write has issued AW     ``held_aw_replay_phase``, and
         waiting for AW, which then overwrites it              (rule 4)                             replay_messages
   DR-19 A younger aliased write passes the W stage   serious  W lines compared with the read range alias run, ``read_watch_phase``
         between a replayed read history lookup and            until its AR handshake (rule 10)     and the aliased reads, and both
         its AR, and the read returns OK                                                            models
   DR-20 R, B, ATS or page responses to requests from serious  the host-link bridge is reset with   uncovered (a requirement on the
         before a DMA reset arrive after it and match          the DMA domain and discards old      host-link bridge)
         new tracker entries or tags                           responses (external interface,
                                                               section 2.1)
   DR-21 With a row stride that is a multiple of 256  minor    per-context in-order buffer of 8     rates run, ``first_touch_one_set``
         KB every prefetched page maps to one set,             prefetched translations, included in
         and the four ways evict prefetches before             invalidations (rule 14)
         use
   MC-1  An ATS completion requested before an        serious  every request outstanding at         invalidate run,
         invalidation arrives after ats_inv_done, is           acceptance is marked stale and       ``late_completion_phase``,
         cached and used on the freed page                     dropped whenever it arrives (rule    ``acceptance_window_phase`` and
                                                               13)                                  ``pending_prefetch_phase``, and
                                                                                                    replay_messages
   MC-2  An older write line that passes after a      serious  an entry is open only if its writer  alias run,
         younger park opens an entry left open, and a          is younger than the most recent park ``park_between_writers_phase``,
         younger writer merges across that park                (rule 7)                             and history_pipeline
   MC-3  A burst looked up before an invalidation     serious  a burst looked up before the removal replay_messages. Exercised only
         takes its sequence number after the removal,          finished takes the old epoch or is   on the RTL
         is not counted, and is performed after                looked up again (rule 12)
         ats_inv_done
   ===== ============================================ ======== ==================================== ================================

2. Coverage
===========

2.1 Runs
--------

Every testbench run ends in the final scoreboard, which applies the
descriptors, host writes and remaps in submission order to the reference
model and compares host memory and the scratchpad byte by byte. The port
rules of the testbench (levels in reset, unknowns, handshakes, burst shapes,
pages closed to a direction or invalidated) apply in every run. The twelve
runs passed in the records listed in the table below.

.. table:: Runs of the testbench

   ====================== ======== ===================================================
   Run                    Commit   Scope
   ====================== ======== ===================================================
   signoff_16             e300b6a  clean ``make signoff`` of ``tdma`` and ``tdma_b``,
                                   SIGNOFF PASS on both: bench 16 of 16 items each,
                                   with the rates run at seed 2 and its two
                                   deadline-order windows (reads 0.9935 and
                                   0.9957), lines 99.2% (2,033 of 2,050),
                                   branches 98.9% (1,062 of 1,074), mutants 27 of
                                   30 and 20 of 20, and gate-level simulation of
                                   the synthesized and final netlists
   simulator              f2432c6  rates run at seeds 1 to 8 and
                                   interleave_deadline run at seeds 1 to 16, BENCH
                                   PASS; on 72d6054 the rates run failed at seeds 1
                                   to 8 on a deadline window (run function_04)
   signoff_15             de94d1c  clean ``make signoff`` of ``tdma`` and ``tdma_b``,
                                   SIGNOFF PASS on both: bench 16 of 16 items each,
                                   with the interleaved phases of the rates run
                                   (reads 0.9989 and 0.9914), lines 99.3% (2,024 of
                                   2,039), branches 99.0% (1,079 of 1,090), mutants
                                   27 of 30 and 20 of 20, and gate-level simulation
                                   of the synthesized and final netlists
   simulator              52b1db7  rates run at seeds 1 to 4 with the interleaved
                                   phases, BENCH PASS (reads 0.9985 to 0.9991 and
                                   0.9910 to 0.9924)
   signoff_13             a91d865  clean ``make signoff`` of ``tdma`` and ``tdma_b``,
                                   SIGNOFF PASS on both: bench 16 of 16 items each,
                                   with ``ordering_invalidation_phase``, branches
                                   98.9% (1,013 of 1,024), mutants 27 of 30 and 20 of
                                   20, and gate-level simulation of the synthesized
                                   and final netlists
   simulator              1554363  ``make sim`` of the twelve runs at seeds 1 to 3,
                                   every one BENCH PASS
   signoff_12             0324670  clean ``make signoff`` of ``tdma`` and ``tdma_b``,
                                   SIGNOFF PASS on both: bench 16 of 16 items each,
                                   branches 98.9% (1,011 of 1,022), mutants 27 of 30
                                   and 20 of 20, and gate-level simulation of the
                                   synthesized and final netlists
   signoff_11             ff86fc3  clean ``make signoff`` of the same bench and
                                   layouts, landed before its whole runs ended; its
                                   bench, coverage, mutant and gate-level checks
                                   passed with the same figures
   simulator              ff86fc3  ``make sim`` of the twelve runs at seeds 1 to 3,
                                   every one BENCH PASS, with the phases for rules 10,
                                   13 and 14 and the two-entry release of DR-18, and
                                   ``make reset_edge`` (54 DMA resets timed). The
                                   rates run fails at seed 4 (section 2.3)
   signoff_10             1fd1e4a  whole sign-off of ``tdma`` and ``tdma_b``, bench
                                   16 of 16 items each with every phase of bfa0ead
                                   and 31fcf3f, branches 98.8% (1,000 of 1,012),
                                   mutants 27 of 30 and 20 of 20, and gate-level
                                   simulation of the synthesized and final netlists
   simulator              31fcf3f  ``make sim`` of the twelve runs at seed 1, and of
                                   the alias, invalidate, seq_wrap and registers runs
                                   at seeds 1 to 3, every one BENCH PASS, with the
                                   phases for DR-8, DR-13, DR-16, MC-1 and the prefetch
                                   drop branch. ``make ci-function`` on a clean clone:
                                   bench 16 of 16 items, branches 98.8% (1,000 of
                                   1,012), mutants 27 of 30 with mutant 0 caught, and
                                   20 of 20
   simulator              bfa0ead  ``make sim`` of the twelve runs at seed 1, and of
                                   the alias, invalidate and rates runs at seeds 1 to
                                   3, every one BENCH PASS, with the phases for DR-17,
                                   DR-19, DR-21 and MC-2 that came after the release.
                                   ``make ci-function`` on a clean clone: bench 16 of
                                   16 items, coverage and mutants passed
   signoff_08             f0d6f7d  whole sign-off of ``tdma`` and ``tdma_b``, bench
                                   16 of 16 items each and gate-level simulation of
                                   the synthesized and final netlists, every phase
                                   before those of bfa0ead
   signoff_06             fae5c4d  whole sign-off of ``tdma``, bench 16 of 16 items
                                   and gate-level simulation of the synthesized and
                                   final netlists, without ``reverse_hand_over_phase``
   tdma_b func            568896c  bench of ``tdma_b`` in signoff_06, 16 of 16 items,
                                   the phases of that commit
   function_02, section 5 ac287d7  twelve runs in the sign-off build, before
                                   ``hand_over_phase``, ``reverse_hand_over_phase``
                                   and ``prefetch_rights_phase`` were added
   simulator              cc766d1  ``make sim`` for each of the twelve runs, every one
                                   BENCH PASS in 0.7 to 4.9 s
   ====================== ======== ===================================================

The simulator runs use the RTL and testbench of commit cc766d1, which are
those of commit bdb153f. Their figures agree with those of signoff_06 except
in the third or fourth decimal of the rates that are printed and not judged
(0.9904 for writes in the workload run against 0.9903, 0.9360 for reads of
the ``first_touch`` phase against 0.9429).

``make model`` ran both protocol models at commit cc766d1 on two threads in
4 min 19 s. ``replay_messages`` explored 16,102,734 states in 127 s and
``history_pipeline`` 1,780,107 states in 125 s, both with no error, which are
the state counts given in section 4.2. The models check the rules of the
specification, not the RTL. When this table was first written, each model
was also run with one fix taken out again on edited copies that are not
kept, for DR-6, DR-7, DR-8, DR-16, DR-17, DR-18, DR-19, MC-1, MC-2 and MC-3,
for the bypass of rule 8 and for the parked state of a two-line replayed
burst (rule 5), and every such run failed. Those runs were not repeated.

The floorplan check (``make ci-floorplan``) passed on the placed DEFs of
both revisions of route_16, at 43.9% (``tdma``) and 47.6% (``tdma_b``)
utilization. The early sign-off of ``tdma`` on the same placed DEF ended in
SIGNOFF PARTIAL with its five checks passed (lock, the tap rule, sdc,
constrained and exceptions) in 7 min 19 s.

2.2 Checks
----------

The check that fails when the failing case of each finding occurs is given
in the table below with the runs in which it passed.

.. table:: Check of each finding

   ===== ====================================================================== ==============================
   ID    Check that fails in the failing case                                   Result
   ===== ====================================================================== ==============================
   DR-1  ``sustained_phase`` of the rates run times reads and writes of 1-line  passed in signoff_06,
         bursts from idle and fails when either runs below 0.5 over the window  function_02 and the simulator
         that starts 2,500 cycles after the first line. The 2- and 3-line
         phases are judged against 1.0, which needs about 200 reads in flight
         at the 400-cycle round trip, where the plan before the fix allowed 64.
   DR-2  The port rules of every run fail when ``axi_rready`` is low 64 cycles  passed in signoff_06,
         or more after a reset, or high in reset, and a beat lost or taken      function_02 and the simulator,
         twice fails the final scoreboard. The workload and rates runs keep R   setup +24.9 ps at SS in
         at one beat per cycle with the ring full. The timing of the registered signoff_06
         ``axi_rready`` is judged by the timing checks of the whole sign-off
         only, because the early sign-off uses ideal clocks and judges no
         slack.
   DR-3  The first case of the alias run parks an older write, lets a younger   passed in signoff_06,
         write reach the same line through an aliased page, holds               function_02 and the simulator.
         ``axi_wready`` low once its AW has issued and then answers the park.   history_pipeline passed
         The younger line waits past the lookup point while the replay looks it
         up. The final scoreboard fails when the replay overwrites the younger
         bytes.
   DR-4  No fix. ``hand_over_phase`` of the alias run fails when more than 16 W passed in signoff_06 (write
         lines pass with a write parked, when a write issues while the history  rate 0.9903) and the simulator
         is full, or when reads behind the held writes take more than 16 cycles (0.9904). function_02 ran
         per read beyond the same reads with nothing held. The write rate of    before ``hand_over_phase`` was
         the workload run is held to 0.99 by the goals check of the whole       added
         sign-off. The three ``fault_hold`` phases of the rates run park a      The fault_hold phases passed
         read on a denied page while a write stream runs 620, 628 and 636       in the simulator at ff86fc3,
         lines ahead, with the link and ATS at 400 cycles and the page          seeds 1 to 3
         response at 1,000, and each fails when the writes lose more than
         1,520 lines (the stall of section 5, 1,448 cycles, and 5%) or a write
         page is translated twice. They failed on the RTL of 77d9efc, whose
         prefetch buffer dropped a needed translation during the hold (1,793
         lines lost, page 18 requested twice). The stall per write fault of
         the rates run (811 cycles) is printed and not judged.
   DR-5  The ``first_touch`` phase of the rates run streams 4 KB rows over 24   passed in signoff_06,
         fresh pages in each direction with a 400-cycle ATS round trip, and     function_02 and the simulator.
         fails when a page is translated more than once, that is when its       Rate 0.9429 and 1.0000 in
         bursts miss the prefetched translation. Its rate is printed and not    signoff_06, not judged.
         judged. The ``first_touch_rows2`` and ``first_touch_rows1`` phases     ``first_touch_rows`` phases
         stream 10,240 lines in each direction over fresh pages in rows of 2    passed in signoff_08
         lines and of 1 line, packed without gaps, and fail when the rate over
         the window from 2,500 cycles after the first line to the last falls
         below min(1, 8 L / (T_ats + 11)) of section 5 (0.5 for 1-line rows),
         or when a page is translated more than once. No phase judges one
         direction while the other misses, so a miss that holds only its own
         context is exercised only.
   DR-6  The case against a fault in the invalidate run parks a write and a     passed in signoff_06,
         read on two pages, holds their page responses and invalidates both     function_02 and the simulator.
         pages. ``finish_invalidation`` fails when ``ats_inv_done`` does not    replay_messages passed.
         follow within 3,000 cycles, which a done that waits for parked bursts  ``ordering_invalidation_phase``
         would give. ``ordering_invalidation_phase`` of the alias run fails a   passed in the simulator at
         replayed read at its lookup with ``ORDERING`` and then invalidates     1554363, seeds 1 to 3
         the read's page, its alias and an unused page with the link quiet.
         Each must be accepted and done within 200 cycles. It failed on the
         RTL of 69cc365, whose failed read stayed in its epoch's count, where
         the first done never came. Every run also fails when it ends with an
         invalidation accepted and not done.
   DR-7  ``hand_over_phase`` of the alias run parks a write, fills the 16       passed in signoff_06 and the
         history entries with the next write and holds five more writes behind  simulator. replay_messages
         it, then answers the park. The replay must retranslate on its slot and passed
         refetch into the kept staging lines while the history is full, and the
         run fails when a descriptor is still pending at its end
         (``finish_run``). The fault_storm run exercises full histories among
         parked pages of both directions.
   DR-8  The case of two parked writes in the alias run, each with a younger    passed in signoff_06,
         write after it, answers the younger group 300 cycles before the older  function_02 and the simulator;
         one. The final scoreboard fails when the replays run out of order or   the entry across a park in the
         overwrite a younger write. ``entry_across_park_phase`` repeats the     simulator at 31fcf3f, seeds 1
         case with the write after the second park also writing the line of the to 3. Both models passed
         write before it, so that the line has writers on both sides of a park,
         and fails unless the line holds each lane of the youngest write that
         covers it. It failed on a copy of the RTL whose park does not close
         the open entries.
   DR-9  ``pulse_reset`` applies each reset alone and both together for exactly passed in signoff_06,
         32 ns, four times in traffic and in sweeps over the doorbell crossing  function_02 and the simulator
         (14 offsets) and the completion crossing (24 offsets). It fails when a
         descriptor or doorbell write during a DMA reset is not answered ERROR,
         when ``STATUS``, ``NEXT_ID``, ``QUEUE_FREE``, the descriptor words or
         ``STATUS.ABORTED`` are wrong after the release, or when the ``STATUS``
         read in the first cycle after a fabric reset is refused. A completion
         of an aborted descriptor fails the run.
   DR-10 The floorplan check (``make ci-floorplan``) fails when one of the 24   floorplan check passed on
         macros is missing, not fixed upright in its orientation, off the north place_02 and on the placed
         core edge or overlapping another, or when a cell lies in a keep-out.   DEFs of route_16. signoff_06
         The placement and macros checks of the whole sign-off fail on an       passed
         illegal placement and on a macro outside the die or overlapping.
         Columns that did not fit the core would fail both.
   DR-11 The clocks check of the whole sign-off fails when a ``dma_clk`` port   passed in signoff_06 at 17.7,
         register arrives more than 50 ps from the mean, and the own port-skew  19.6 and 20.3 ps (SS, TT, FF),
         check on the final layout of each revision fails above 30 ps.          own check 20.4 and 22.1 ps
                                                                                (slow, fast)
   DR-12 The tap rule, which the early sign-off in CI and the placement check   passed in the early sign-off
         of the whole sign-off apply, fails when a placed cell lies beyond the  of place_01 and of route_16,
         kit's tap distance, or more than 2% of the rows do.                    and in signoff_06
   DR-13 The seq_wrap run moves the numbers on by 9,216 bursts, parks a write   passed in signoff_06,
         with a younger aliased write behind it and streams 10,240 younger read function_02 and the simulator;
         bursts, so the numbers wrap while the park is held. A second aliased   the stop judged in the
         write over lines of the parked write follows the release. The final    simulator at 31fcf3f, seeds 1
         scoreboard fails when a compare across the wrap misorders the replay   to 3
         and the aliased writes. At the release the run counts the bursts
         younger than the parked write (8,183 in the simulator) and fails when
         more than 8,191 have passed it or the read stream ended before
         translation stopped. The count failed on a copy of the RTL that stops
         at 8,208.
   DR-14 The ``ordered_burst2`` and ``ordered_burst3`` phases of the rates run  ordered and interleaved phases
         fail when reads or writes of 2- and 3-line bursts with R in AR order   passed in the simulator at
         run below 1.0 over the window, ``sustained_burst2`` and                af9e098 and d67a474, seeds 1 to
         ``sustained_burst3`` and the interleaved phases when they run below    4; the interleave run failed
         0.99 with R interleaved, and ``sustained_burst1`` when 1-line bursts   on the RTL of 8eb28a0 (reads
         run below 0.5. Two windows at the end of the rates run, and the        0.917 and 0.920). The deadline
         interleave_deadline run, judge 3-line reads at 0.99 with R in the      windows passed at seeds 1 to 8
         deadline order of section 5.                                           on 5914495 (reads 0.9930 to
                                                                                1.0) and fail on 72d6054 at
                                                                                seeds 1 to 8 in the simulator
                                                                                and at seed 2 in Verilator
   DR-15 No fix. The ``tile512`` phase of the rates run submits 60 one-row      passed in signoff_06,
         tiles of 512 bytes in each direction and prints the rate. The rate is  function_02 and the simulator.
         not judged, and the run writes only the descriptor words that changed, Rate 0.3087 and 0.3089 in
         which matches neither small-tile row of section 5, so the stated       signoff_06, not judged
         smallest tile is exercised only.
   DR-16 The case of a cached translation in the invalidate run invalidates and kept and cached copies passed
         remaps a read page and a write page whose translations sit in the      in signoff_06, function_02 and
         cache and in the kept translation of each context, then moves lines of the simulator; the prefetched
         both pages again. An AR or AW to an old page after ``ats_inv_done``    copy in the simulator at
         fails (``check_address_burst``). ``prefetched_copy_phase`` holds a     31fcf3f, seeds 1 to 3.
         write over six fresh pages at translation behind a park and a full     replay_messages passed
         history while its pages are hinted, and invalidates and remaps the
         fourth page once its answer waits in the prefetch buffer. The page
         must be requested again and its first AW must reach the new page. It
         failed on a copy of the RTL whose invalidation skips answered prefetch
         entries. The invalidations during traffic (invalidate and random runs)
         remap nothing, so a lookup during the removal that takes the old page
         goes unseen.
   DR-17 ``held_write_invalidation_phase`` of the invalidate run parks a write  passed in the simulator at
         and holds its page response until ``ats_inv_done``, fills the history  bfa0ead, seeds 1 to 3.
         with the 16 lines of a write to a second page, holds a further write   replay_messages passed
         to that page at translation, and invalidates and remaps that page. It
         fails when the invalidation is not done within 3,000 cycles or the
         held write issues before done, and when the case is not reached (2 AW,
         16 W lines and one page request held). The old page is stale from
         done. The phase failed on a copy of the RTL whose invalidation also
         waits for a held write.
   DR-18 ``held_aw_replay_phase`` of the alias run holds ``axi_awready`` low    passed in signoff_08.
         while three writes and two older normal writes to a line wait for AW,  replay_messages passed
         and a younger write to the same line through an alias parks, is        Two older writes: passed in
         answered and is translated again. AW is then released in seven         the simulator at ff86fc3,
         patterns of ready and held cycles, each repeated until every held      seeds 1 to 3
         write and the replay have issued AW. Each pattern runs twice, the
         second time with the older writes in the other entry of the issuer's
         write queue. The phase fails when the line does not hold the younger
         write's bytes, when an AW is taken while AW is held, or when the
         count of AW after the release is not the count held. It failed on a
         copy of the RTL whose issuer ignores the count of older writes
         (mutant 109) at seeds 1 to 3, in patterns 2 and 6.
   DR-19 ``read_watch_phase`` of the alias run parks a read of lines 8 to 11,   passed in the simulator at
         lets a younger write to line 9 through an alias wait for AW, answers   bfa0ead, seeds 1 to 3. Both
         the park with ``axi_arready`` held low and lets the write through once models passed
         the read shows its AR. The write's W beat passes the lookup point 28   The aliased reads passed in
         cycles later, before the AR handshake, and the descriptor must         the simulator at ff86fc3,
         complete with ``ORDERING``. The phase fails when that order is not     seeds 1 to 3
         reached. It failed on a copy of the RTL without the watch of W lines,
         where the read completed OK with the younger write's data. The
         aliased reads of the alias run bar the lines of a replayed read whose
         lookup matches a younger write, once for a one-burst read and once
         for a read of two bursts with the younger write on the second, and
         fail on an AR that covers a barred line or on a count of AR other
         than one. They failed on the RTL of 77d9efc, which issued those
         reads.
   DR-20 The fix is a requirement on the host-link bridge (Carballo-TDMA        uncovered
         external interface, section 2.1). The link responders of the testbench
         meet it, because they drop every outstanding request at either reset,
         so the reset runs follow the assumption and check nothing of it.
         Neither model has a reset.
   DR-21 ``first_touch_one_set`` of the rates run streams 4 KB rows 256 KB      passed in the simulator at
         apart over 160 fresh pages in each direction, all in one set of the    bfa0ead, seeds 1 to 3, at
         translation cache, and fails when a page is translated more than once  1.0000 each way
         or a direction runs below min(1, 8 L / (T_ats + 11)), which is 1.0
         here. It also fails unless more answered translations wait for their
         first burst at once than the set has ways (10 against 4 at seed 1). It
         failed on a copy of the RTL whose prefetched translations are evicted
         as from a 4-way set (reads at 0.1588, page 9 translated twice), which
         the ``first_touch`` phases pass.
   MC-1  The case against an ATS completion in flight in the invalidate run     passed in signoff_06,
         remaps a page while its ATS request is outstanding and a long read     function_02 and the simulator;
         holds ``ats_inv_done`` back. It fails when the stale completion does   completion after done in the
         not arrive before done, so the race is always set up, and when an AR   simulator at 31fcf3f, seeds 1
         reaches the old page. ``late_completion_phase`` sets up the case of    to 3. replay_messages passed
         the finding: done comes about 1,500 cycles before the stale            acceptance_window_phase and
         completion, once for a read of the walker and once for a replayed read pending_prefetch_phase passed
         on the replay slot. The page must be requested again and no AR may use in the simulator at ff86fc3,
         the old page from done on. The replay case failed on a copy of the RTL seeds 1 to 3
         that clears its stale marks at done, and both cases on a copy without
         stale marks. ``acceptance_window_phase`` accepts a second
         invalidation of a page while the context's request for it is
         outstanding and has the completion sampled one to six cycles after
         the acceptance, for reads and writes, and fails when a burst uses
         that completion's frame or the page is not requested again.
         ``pending_prefetch_phase`` invalidates a prefetched page while its
         request is outstanding and answers later pages late, and fails when
         a burst carries another page's frame. Both failed on the RTL of
         77d9efc (an AR to the stale frame, and an AW of row 24 to row 16's
         frame).
   MC-2  ``park_between_writers_phase`` of the alias run holds ``axi_wready``   passed in the simulator at
         low, parks a write, lets a write to lanes 0 to 31 of a line take its   bfa0ead, seeds 1 to 3.
         AW behind 16 older lines, and then parks a write to lanes 16 to 47 of  history_pipeline passed
         that line through an alias, with no W beat taken in between. After the
         release a still younger write covers lanes 40 to 63, and the second
         park is answered last. The phase fails unless the line holds the first
         write's bytes in lanes 0 to 15, the second park's in 16 to 39 and the
         youngest write's in 40 to 63. It failed on a copy of the RTL that
         opens a new entry whatever the order of its writer and the last park,
         which the bench of the release passed.
   MC-3  The 8 invalidations during traffic in the invalidate run and the 5 in  replay_messages passed.
         the random run come at random times in streams of bursts. The          Testbench exercised only
         invalidation monitor fails when a burst issued by the acceptance is
         still open at ``ats_inv_done``, but a burst looked up before the
         removal and issued after the acceptance escapes it, and those pages
         are not remapped, so its use of the old page after done goes unseen.
   ===== ====================================================================== ==============================

2.3 Open findings
-----------------

The findings, or parts of findings, that no testbench run checks on the RTL
are listed in the table below with a test that would check each. Until such a test has passed, each
rests on the fix in the plan and, where one is named, on a protocol model.

.. table:: Findings open on the RTL

   ===== ====================== ======================================================================
   ID    Open                   Test that would cover it
   ===== ====================== ======================================================================
   DR-4  stall of a write fault judge the rates run's stall per write fault against the formula of
         not judged             section 5
   DR-5  one direction's miss   time reads on cached pages while writes miss on fresh ones, and the
         exercised only         reverse
   DR-15 exercised only         tile phases that write all eight descriptor words, and one word, per
                                tile, judged against the two small-tile rows of section 5
   DR-16 removal window         remap the pages invalidated during traffic so that the stale-page
         exercised only         check applies from ``ats_inv_done`` on
   DR-20 uncovered              a check of the host-link bridge at chip level, since the block relies
                                on it
   MC-3  exercised only         invalidations with remap during streams to the page, swept over the
                                cycles of the hit path, with the stale-page check from
                                ``ats_inv_done``
   ===== ====================== ======================================================================
