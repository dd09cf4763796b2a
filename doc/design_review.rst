.. ===========================================================================
.. design_review.rst    review findings of the Carballo-TDMA plan
.. ===========================================================================

============================
Carballo-TDMA design review
============================

1. Findings
===========

The plan was reviewed twice against the requirements by reviewers who had no
part in it, each case worked through step by step. DR-1 to DR-15 come from the
first review and DR-16 to DR-21 from the second. MC-1 to MC-3 were found
with the protocol models (Carballo-TDMA specification, section 4.2). Every finding
is listed in the table below with the fix that was made to the plan and the
test or run that covers it. Rules and sections refer to the Carballo-TDMA
specification.

.. table:: Review findings

   ===== ============================================ ======== ==================================== ====================
   ID    Failing case                                 Severity Fix or reason for none               Covered by
   ===== ============================================ ======== ==================================== ====================
   DR-1  One-line bursts all land in reorder set 0,   serious  read ID is the tracker index, lines  +test=rates
         and 8-line segments per ID allow only 64              come from a 512-line ring, set is
         reads in flight, so 0.13 to 0.5 line per              ring bit 0 so the drain alternates
         cycle
   DR-2  axi_rready decided from the arriving beat    serious  beats take priority over the drain,  +test=workload,
         set: combinational it has 70 ps, registered           space reserved at AR, axi_rready a   +test=rates, early
         it loses a beat                                       register low only in reset           sign-off
   DR-3  History recorded at W acceptance but looked  serious  record at the lookup point in W      history_pipeline,
         up at W-stage entry: a younger aliased write          order, bursts parked until their     +test=alias
         waiting under axi_wready low is missed by a           last line passed (rule 5)
         replay
   DR-4  A history of 16 to 40 lines fills within     serious  none to the mechanism, which the     +test=storm,
         about 32 cycles of any fault, so writes               requirements fix. Reads never wait,  +test=workload
         stall after every fault, not only in storms           the stall per fault is stated
                                                               (section 5) and the conflict is
                                                               listed in the README
   DR-5  Four pages of prefetch give 256 cycles of    serious  8 pages per context, 16 ATS          +test=rates
         lead, and a miss held both directions                 requests, a miss holds its own
                                                               context, translation-bound rate
                                                               stated
   DR-6  Invalidation waiting for parked bursts       serious  only translated bursts are counted,  replay_messages,
         deadlocks a host that answers the page group          parked bursts hold no translation    +test=inval
         after the invalidation                                (rule 12)
   DR-7  Full history: the next write holds staging   serious  separate queues per direction,       replay_messages,
         and translation, so the oldest replay can             replay slot and 8 staging lines      +test=storm
         neither retranslate nor refetch                       kept, reservation at translation
                                                               (rule 6)
   DR-8  Two parked bursts: a younger group answered  serious  replays in sequence order, no merge  both models,
         first replays unrecorded, and an entry with           across a park, replayed write ORs    +test=alias
         writers on both sides of a park fails a               every younger entry (rules 3, 7, 9)
         write
   DR-9  Reset of one domain alone: AHB writes get    serious  each reset crosses into the other    +test=reset_dma,
         OKAY during a DMA reset, and the crossing             domain, both halves reset together,  +test=reset_fabric,
         halves disagree after release                         ERROR during a DMA reset, 32 ns      +test=reset_both
                                                               minimum
   DR-10 One row of macros with 8 to 12 um channels   serious  64x256 over 256x64 columns, column   floorplan check,
         needs 386 to 459 um against a 390 um core             table of 395 um rebuilt from the     placement
                                                               measured area (section 6)
   DR-11 SRAM clock pins on leaves shared with port   minor    macro clock pins on their own branch early sign-off,
         registers put those registers about 40 ps             with a buffer each (section 7)       sign-off clock check
         late
   DR-12 Channel rows under 14 um get no taps from    minor    a tap in every channel row           early sign-off
         the stock script
   DR-13 A 4,096 guard on 14-bit sequence numbers     minor    compare after subtracting seq_base,  +test=seqwrap
         lets plain comparisons wrap                           stop within 8,192 (rule 1)
   DR-14 Single-port translation and tracker macros   minor    kept translation, per-line fields in +test=rates
         touched once per burst cap one-line bursts            flops, full rate stated for bursts
         at half rate                                          of 2 lines or more
   DR-15 The 32-bit AHB port needs about 18 cycles    minor    smallest tile for full rate stated   +test=rates
         per descriptor, so small tiles cannot keep            (section 5)
         both directions full
   DR-16 After an invalidation a burst still uses the serious  every copy removed, and bursts       replay_messages,
         old physical page through the kept                    looked up before the removal         +test=inval
         translation of its context or a prefetched            finished are counted or looked up
         translation, and a removal that takes                 again (rules 11, 12)
         several cycles lets lookups through in
         between
   DR-17 A write held after translation by a full     serious  hold such writes before they leave   replay_messages,
         history has a sequence number and address,            translation, uncounted by            +test=inval
         so the invalidation waits for it while the            invalidations (rule 6)
         host withholds the page response, a deadlock
   DR-18 A replayed write issues AW ahead of an older serious  the replayed AW waits until every    replay_messages,
         normal write to the same line that is still           older normal write has issued AW     +test=alias
         waiting for AW, which then overwrites it              (rule 4)
   DR-19 A younger aliased write passes the W stage   serious  W lines compared with the read range both models,
         between a replayed read history lookup and            until its AR handshake (rule 10)     +test=alias
         its AR, and the read returns OK
   DR-20 R, B, ATS or page responses to requests from serious  the host-link bridge is reset with   +test=reset_dma,
         before a DMA reset arrive after it and match          the DMA domain and discards old      +test=reset_both
         new tracker entries or tags                           responses (external interface,
                                                               section 2.1)
   DR-21 With a row stride that is a multiple of 256  minor    per-context in-order buffer of 8     +test=rates
         KB every prefetched page maps to one set,             prefetched translations, included in
         and the four ways evict prefetches before             invalidations (rule 14)
         use
   MC-1  An ATS completion requested before an        serious  every request outstanding at         replay_messages,
         invalidation arrives after ats_inv_done, is           acceptance is marked stale and       +test=inval
         cached and used on the freed page                     dropped whenever it arrives (rule
                                                               13)
   MC-2  An older write line that passes after a      serious  an entry is open only if its writer  history_pipeline,
         younger park opens an entry left open, and a          is younger than the most recent park +test=alias
         younger writer merges across that park                (rule 7)
   MC-3  A burst looked up before an invalidation     serious  a burst looked up before the removal replay_messages,
         takes its sequence number after the removal,          finished takes the old epoch or is   +test=inval
         is not counted, and is performed after                looked up again (rule 12)
         ats_inv_done
   ===== ============================================ ======== ==================================== ====================

2. Coverage
===========

The models named above are run by ``make model``. Each model was also run
with one fix taken out again, for DR-6, DR-7, DR-8, DR-16, DR-17, DR-18, DR-19,
MC-1, MC-2 and MC-3, for the bypass of rule 8 and for the parked state of a
two-line replayed burst (rule 5), on edited copies that are not kept, and
every such run failed. Its trace is the basis of the directed test in the
last column. The bench tests and the flow
runs named above had not run when this table was written, so each finding is
fixed in the plan and the models only until its test has passed.
