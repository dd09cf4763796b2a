.. ===========================================================================
.. specification.rst    Carballo-TDMA block specification
.. ===========================================================================

============================
Carballo-TDMA specification
============================

1. Design
=========

Carballo-TDMA is the tensor DMA engine between one PCIe Gen5 x16 host link and
the on-die scratchpad of the inference accelerator. The accelerator has two
of them, one per link. Software queues 4-D tile descriptors through an AHB-Lite
port. The engine cuts each tile into line-aligned bursts, translates host
virtual addresses through ATS, and moves 64-byte lines between host memory
(AXI4, south edge) and the scratchpad (north edge) at one line per cycle in
each direction. When a page is not mapped, the bursts of that page are parked,
a page request is sent, and later pages go on. After the page group response
the parked bursts are retranslated and replayed.

The block is built flat in ASAP7 as one level, ``tdma``. The B-stepping
revision in the shorter outline is built from the same netlist under the name
``tdma_b``. Its ports and registers are given in the Carballo-TDMA external
interface.

1.1 Data flow
-------------

A read descriptor (host to scratchpad) flows as follows. The walker emits
bursts in row order into the read context. The translation cache turns the
virtual line into a physical line and gives the burst its sequence number.
The issuer allocates a tracker entry and a contiguous run of lines in the
reorder ring, and sends AR with the tracker index as its ID. R beats are
written into the ring at the burst's base plus the beat number, and the ring
drains in order onto ``spw_`` at one line per cycle.

A write descriptor (scratchpad to host) flows as follows. The walker gives
each burst both to the write context of the translation cache and to the
staging buffer, which reads the lines from the scratchpad on ``spr_``. After
translation the issuer sends AW with ID 0 and streams the W beats from
staging. Each W line passes the history lookup point of the replay unit on
its way to the link. The B response completes the burst.

The six units are listed in the table below.

.. table:: Units

   ================= ======= ==================================================== =======================
   Unit              Clock   Function                                             Memories
   ================= ======= ==================================================== =======================
   Front end         both    AHB-Lite registers, descriptor staging, clock        1 x 64x256
                             crossing, 64-entry descriptor queue, completion
                             queue
   Tile walker       dma_clk read and write contexts, 4-D counters, burst         none
                             cutting, prefetch hints, descriptor completion
   Translation cache dma_clk 256 entries in 4 ways and 64 sets, 16 ATS requests,  2 x 64x256
                             prefetch buffers, invalidation, sequence numbers
   Burst issuer      dma_clk 256-entry burst tracker, 512-line reorder ring, AXI4 2 x 256x64, 8 x 256x128
                             channels, scratchpad write stream
   Write staging     dma_clk 64 staged lines (8 kept for replays), scratchpad     8 x 64x64 two-port
                             read requests
   Replay unit       dma_clk 256-entry replay buffer, 16 page groups, write       1 x 256x64, 2 x 32x46
                             history                                              two-port
   ================= ======= ==================================================== =======================

Each direction has its own queue through translation and allocation, so a
held write never holds a read and the reverse.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. They are listed in the table
below.

.. table:: Clocks

   ========== ====== ====== ================================================
   Clock      Period Domain Drives
   ========== ====== ====== ================================================
   dma_clk    1.0 ns DMA    every unit except the bus side of the front end,
                            all 24 macros
   fabric_clk 2.0 ns fabric AHB-Lite registers, completion queue, irq
   ========== ====== ====== ================================================

Every crossing between the domains goes through ``tdma_sync`` two-flop
synchronizers behind a two-phase toggle handshake, in the front end only. The
descriptor crossing carries one 256-bit descriptor per handshake, and the
completion crossing one 10-bit completion.

2.2 Resets
----------

Each reset pin is asserted asynchronously and released through a
``tdma_reset_sync`` synchronizer in its own domain. Every other register uses
a synchronous active-high reset, because no ASAP7 scan flop has an
asynchronous one. Each reset is also synchronized into the other domain, and
while either domain is in reset both halves of every crossing are held in
reset. Memories are not reset: valid bits in flops guard them.

The fabric domain keeps its queue state through a DMA reset, so its
registers must all see that reset on the same ``fabric_clk`` edge. The DMA
reset's synchronizer in the fabric domain is set asynchronously, and two more
``fabric_clk`` flops behind it carry the assertion to every fabric register,
the fabric half of each crossing included, within three ``fabric_clk``
cycles. The DMA half of the completion crossing clears its toggle only after
eight ``dma_clk`` cycles of reset, so the cleared toggle reaches the fabric
half after that half is in reset and is never taken for a completion.

The effect of each reset is given in the table below. What is seen at the
ports is given in the Carballo-TDMA external interface, section 2.1.

.. table:: Effect of each reset

   ================== ====================================== =======================================
   Reset              DMA domain                             Fabric domain
   ================== ====================================== =======================================
   dma_rst_n alone    every control register cleared, queued registers and completion queue kept,
                      and in-flight descriptors dropped      STATUS.ABORTED set if a descriptor was
                      without a completion, history, groups, pending, descriptor and doorbell writes
                      tracker and reorder ring emptied       answered with ERROR until the DMA
                                                             domain leaves reset
   fabric_rst_n alone cleared as for dma_rst_n, through the  every register and the completion queue
                      synchronized fabric reset              cleared
   both               cleared                                cleared
   ================== ====================================== =======================================

A reset must be held long enough to clear every crossing in both domains. The
minimum length is derived in the table below.

.. table:: Minimum reset length

   ============================================================ =====
   Step                                                         Time
   ============================================================ =====
   Reset into the DMA domain through two dma_clk flops          2 ns
   Reset to the fabric registers through two fabric_clk flops   4 ns
   Both halves of each crossing held in reset for one           16 ns
   two-phase handshake, request and acknowledge (8 fabric_clk
   cycles)
   A transfer in its AHB data phase ends with the two-cycle     4 ns
   ERROR response
   Phase of an asynchronous edge at each of the three crossings 6 ns
   above, up to one sampling cycle, taken at fabric_clk
   Total                                                        32 ns
   ============================================================ =====

Each reset pin must therefore be held low for at least 32 ns. The DMA-domain
pipelines clear on the first ``dma_clk`` edge inside that window. The
testbench applies each reset alone and both together at exactly 32 ns.

The host-link bridge must be reset with the DMA domain, and must discard
responses to requests made before that reset. The block assumes that no R
beat, B response, ATS completion or page group response arrives for a request
issued before its last DMA-domain reset, because its tracker, tags and groups
are empty after reset and such a response would be taken for a new request.

2.3 Modes
---------

The sign-off modes are listed in the table below.

.. table:: Modes

   ===== ======= ========= ================== =============================
   Mode  scan_en test_mode Clocks             Purpose
   ===== ======= ========= ================== =============================
   func  0       0         dma_clk 1.0 GHz,   operation and timing sign-off
                           fabric_clk 500 MHz
   shift timed   1         both 100 MHz       scan shift and capture, reset
                                              synchronizers bypassed, clock
                                              gates open
   ===== ======= ========= ================== =============================

In ``shift`` the reset pins reach the registers directly and every clock gate
is opened by ``test_mode``. The layout puts a chain of ten buffers ahead of
each synchronizer's set pins and ahead of the reset input of its bypass gate,
so that a reset pin timed on one clock meets removal and hold at the
registers of the other, whose tree is longer. ``scan_en`` is not held in this mode, so its tree
to the scan-enable pins is timed on the 4 ns port budget of scan shift, and
so is the change from shift to capture. Chain 0 holds the fabric-domain registers and
chains 1 to 7 the DMA-domain registers.

3. Units and pipeline
=====================

3.1 Front end
-------------

The front end decodes the AHB-Lite port, holds ``DESC0`` to ``DESC7``, and on a
doorbell moves the descriptor across the crossing into the 64-entry queue
macro. Each direction reads the queue in submission order through a head of
its own, which steps over the slots of the other direction. Completions come
back through the completion crossing into a 64-entry flop queue in the fabric
domain, which ``COMPLETION`` pops. ``QUEUE_FREE`` counts a descriptor from its
doorbell until its completion is popped, so neither queue can overflow. The
walker posts completions in submission order, because an identifier popped
out of order would free a credit while ``NEXT_ID`` still names a pending
descriptor.

Both crossings are two-phase toggle handshakes. The request and acknowledge
toggles pass through two-flop synchronizers, and the descriptor (256 bits and
its identifier) or the completion (10 bits) is held stable in a register of
the sending domain until the acknowledge returns.

3.2 Tile walker
---------------

The walker has a read context and a write context, each with the 4-D counters
of one descriptor and room for two pending descriptors. Each row is cut into
bursts that end at the earliest of the row's end, 8 lines, and a 4 KB page
boundary. For every page a context will touch, it sends a prefetch hint up to
8 pages ahead of the burst it is emitting. It also counts the bursts of each
descriptor and posts the completion with the first error once every burst has
completed.

The front end offers the walker the oldest queued descriptor of either
direction. When the context of that direction has had no room for eight
cycles and the other direction has a descriptor queued, the front end offers
that one instead, and the two are then offered in turn until one is taken. A
held descriptor therefore holds the other direction only once every
identifier is in use (section 5). The front end sees
only whether the offered descriptor is taken, and the eight cycles keep the
queue macro from being read on every other cycle while both contexts are
full.

3.3 Translation cache
---------------------

The cache holds 256 translations in 64 sets of 4 ways, with pseudo-LRU
replacement, and keeps up to 16 ATS requests outstanding. Each context keeps
its last translation in flops, so later bursts in the same page skip the
macro read. Prefetched translations do not enter the set-associative cache
until used. Each context holds them in its own in-order buffer of 8 entries,
because row strides that are a multiple of 256 KB map every prefetched page
to one set, and four ways would then evict prefetches before use.

The hit path to the link takes 6 cycles when nothing contends. The cycles are
listed in the table below.

.. table:: Translation hit path

   ===== ============================== ================================================
   Cycle Register at its end            Work
   ===== ============================== ================================================
   1     request                        burst from the walker registered with its PASID
                                        and VPN
   2     tag and data macro output      set read from the tag and data macros, or the
                                        kept translation or prefetch buffer of the
                                        context, which need no macro read
   3     hit and way                    four tag compares
   4     physical line, sequence number way select, physical line address, sequence
                                        number and epoch assigned
   5     tracker index, ring base       tracker entry and reorder lines or staging lines
                                        checked and allocated
   6     axi_arvalid or axi_awvalid     address channel register next to the south pins
   ===== ============================== ================================================

A miss holds only its own context. One translation slot is kept for the replay
unit, so a retranslation never waits behind a context.

3.4 Burst issuer
----------------

The tracker holds 256 bursts. Fields needed by every line (ring base, length,
beat count, descriptor) are kept in flops, and the rest of the 128-bit entry
is written to the tracker macros at allocation and read at completion. A read
uses its tracker index as its AXI ID. Every write uses ID 0, so the link keeps
writes in issue order.

The reorder ring holds 512 lines in two bank sets, each four single-port
256x128 banks wide. A read burst takes a contiguous run of lines at AR, so R
is never stalled and ``axi_rready`` is a register that is low only in
reset. Lines 2k and 2k+1 form a pair that shares row k, one line in each
set. The ring keeps one line free, so at most 511 lines are in use and a row
never holds lines of two laps, which the pair rules below would take for one
pair. Line n belongs in set n[0], and the first line of a pair to be written
may take the other set instead; a bit for each pair records the set of its
even line, and the in-order drain reads each line from its set. Each cycle
the drain reads one set and the other takes one write.

An arriving beat may take either set when it is the even line of a pair
whose odd line is the next beat of its burst; any other beat goes where its
pair requires. A line written to the other set while its partner is still
to come stays in an 8-entry list until the partner is written or the line
is committed, and an arriving beat reads its set from that list rather than
from the 256 pair bits. A beat that finds no set waits in one of four 512-bit
holding registers, which write either set, and a waiting beat whose partner
has not been written takes either set. In each set a beat bound to it goes
first, the arriving beat ahead of the waiting ones, then beats free to take
either set, the waiting ones first. The drain skips a cycle only when all
four holding registers stay full and the arriving beat finds no set.

A write burst issues its AW after the hit and streams its W beats from
staging in AW order. Each W line passes the history lookup point before it
reaches the W register at the pins. For a replayed write the line waits in a
small FIFO until the replay unit returns the byte lanes to drop.

3.5 Write staging
-----------------

Staging holds 64 lines in eight 64x64 two-port macros, macro k holding bits
64k to 64k+63 of every line. The walker's write bursts reserve their lines and
request them on ``spr_`` while the burst is translated. Eight lines are kept
for replays, into which a replayed write refetches its data from the
scratchpad by tile offset. A write that faults releases its staged lines.

3.6 Replay unit
---------------

The replay unit holds parked bursts in a 256-entry buffer in park order, the
16 page groups in flops, and the write history. The buffer entry is 64 bits
wide, with the fields given in the table below.

.. table:: Replay buffer entry

   ===== ===== ===========================================
   Bits  Field Meaning
   ===== ===== ===========================================
   5:0   desc  descriptor identifier
   18:6  seq   low 13 bits of the sequence number
   22:19 group page group (holds PASID, VPN and direction)
   28:23 line  first line within the 4 KB page
   31:29 len   lines minus one
   37:32 first first byte in the first line
   43:38 last  last byte in the last line
   63:44 sp    scratchpad line of the first line
   ===== ===== ===========================================

A parked sequence number is kept as its low 13 bits. Live numbers lie within
8,192 of ``seq_base`` (rule 1), so the full number is ``seq_base`` plus the
low bits minus ``seq_base`` modulo 8,192.

The history has ``HISTORY_DEPTH`` entries. Each entry keeps in flops its valid
bit, the 46-bit line address, its open flag and the youngest sequence number
merged into it. The two 32x46 macros hold, one word an entry, the 64-bit byte
mask and the oldest and youngest sequence numbers (92 bits). The address and
youngest number are compared against the lookup line and ``seq_base`` every
cycle.

3.7 Memories
------------

The 24 macro instances are listed in the table below. Each sits behind a
wrapper, and the instance inside the wrapper is named ``u_mem``.

.. table:: Memory instances

   ============================= ================= ============= ========================================
   Instance                      Macro             Words x bits  Content
   ============================= ================= ============= ========================================
   u_frontend/u_queue_ram        fakeram7_64x256   64 x 256      descriptor queue, one descriptor a word
   u_xlate/u_tag_ram             fakeram7_64x256   64 x 256      four ways of PASID, VPN tag, valid and
                                                                 pseudo-LRU per set
   u_xlate/u_data_ram            fakeram7_64x256   64 x 256      four ways of PPN and permissions per set
   u_issuer/u_tracker_ram0, 1    fakeram_256x64    256 x 128     burst tracker, written at allocation,
                                                                 read at completion
   u_issuer/u_rob_s{0,1}_b{0..3} fakeram_256x128   2 x 256 x 512 reorder ring, set = ring index bit 0,
                                                                 bank = 128-bit slice of the line
   u_staging/u_stage_rf{0..7}    fakeregfile_64x64 64 x 512      staged write lines, macro k holds bits
                                                                 64k to 64k+63
   u_replay/u_park_ram           fakeram_256x64    256 x 64      parked bursts, in park order
   u_replay/u_hist_rf0, 1        fakeregfile_32x46 32 x 92       history byte masks and the oldest and
                                                                 youngest sequence numbers
   ============================= ================= ============= ========================================

4. Replay and ordering rules
============================

Older and younger refer to sequence order. The rules below are shared by the
walker, translation cache, issuer and replay unit. Rules 1 to 10 cover faults
and replays, rules 11 to 15 invalidation and reset. The review findings that
shaped a rule are named after it, as numbered in the Carballo-TDMA design
review.

4.1 Rules
---------

1.  Every burst receives a 14-bit sequence number as it leaves translation,
    in one order across both directions. Within a direction this is walker
    order. Numbers are compared after subtracting ``seq_base``, which is the
    oldest parked burst's number, or the next number when nothing is parked.
    Translation stops when a new number would come within 8,192 of
    ``seq_base`` (DR-13).

2.  An ATS completion that denies the access parks every burst of that page
    and direction as it reaches translation. A parked burst takes a sequence
    number, an entry of the replay buffer and a page group, and holds no
    physical address. A parked burst joins the group of its page and
    direction while that group waits for its response, and otherwise opens
    a new group with a page request of its own, with up to 16 groups
    outstanding. Later pages proceed. When no group or buffer entry is
    free, the faulting burst waits in its context.

3.  Parked bursts are replayed in sequence order, oldest first. A group whose
    response arrives early waits for the older groups. The page of a group is
    retranslated once on the replay slot. A failed response, or a second
    denial on retranslation, fails the descriptor with
    ``TRANSLATION_FAULT``. The next replayed burst issues its AR or AW only
    after the previous replayed burst has left the parked state (DR-8).

4.  A replayed write refetches its lines from the scratchpad into the
    replay staging lines. Its AW waits until every normal write older than it
    has issued its AW, and then joins the AW order with the rest (DR-18).

5.  A burst counts as parked until its last W line has passed the lookup
    point (writes) or its AR handshake has completed (reads). Every W line of a
    normal write that passes the lookup point while a parked burst is older
    than it is recorded in the history there, in W order. Recording at a later
    point (W acceptance) would let a replayed line be looked up before an
    earlier line is recorded (DR-3).

6.  A write that will be recorded reserves its line count in the history when
    it leaves translation. When the reservation cannot be made, the write is
    held before it leaves translation, with no sequence number and no
    physical address. Reads and replayed bursts never need an entry, so a
    full history holds only new writes (DR-7, DR-17).

7.  A line is recorded by merging into a matching entry that is open, or else
    by opening a new entry. A new entry is open only if its writer is younger
    than the most recent park, a writer merges only if it is younger than the
    most recent park, and every park closes every entry, including one opened
    in the same cycle. No parked burst therefore lies between the writers of
    one entry (DR-8, MC-2). An entry is freed when no parked burst is older
    than its youngest writer.

8.  The lookup of cycle t sees every record made up to cycle t-1. The address
    match against all entries and the choice of the first matching entry
    finish in the lookup cycle, which also issues the mask read. When the mask
    macro writes the same entry in that cycle, the read returns the old word,
    so the write is bypassed into the result (replacing it for an entry being
    opened, OR-ed into it for a merge).

9.  A replayed write line drops every byte lane of the matching entries whose
    youngest writer is younger than it. One entry is read per cycle, and
    ``wl_ready`` is low for each extra matching entry. The drop reaches the
    issuer before the line leaves the W FIFO.

10. A replayed read is looked up once before its AR, in a cycle in which the
    lookup port takes no W line. A matching entry with a younger writer fails
    the descriptor with ``ORDERING`` and the read is not issued. From that
    lookup through the cycle of its AR handshake, every W line passing the
    lookup point is compared with the read's page and line range. A younger
    match also fails the descriptor with ``ORDERING`` (DR-19).

11. An ATS invalidation removes every copy of its translation: cache entries,
    the kept translation and the prefetch buffer of each context, and the
    translation held by the replay slot. The interface carries one page per
    invalidation, so a range arrives as a series of page invalidations, each
    held off by ``ats_inv_ready`` until the previous one is done (DR-16).

12. The removal takes several cycles. Each burst carries an epoch bit, and
    the epoch changes when the removal has finished. The invalidation counts
    every burst of the old epoch, including bursts that took a copy not yet
    removed, and ``ats_inv_done`` pulses when the last of them has received
    its last R beat or its B response. A burst whose lookup began before the
    removal finished (cycles 2 to 4 of the hit path) either takes the old
    epoch or repeats its lookup after the removal. Parked bursts and writes
    held by rule 6 are never counted. A replayed read is counted when its
    retranslation succeeds, and a read failed at its lookup (rule 10) leaves
    the count when its failure is reported (DR-6, DR-16, DR-17, MC-3).

13. Every ATS request outstanding when an invalidation of its page is
    accepted is marked stale, in the cycle after the acceptance. A stale
    completion is never cached or used, whenever it arrives, and the page is
    requested again (MC-1). A prefetch entry whose request is stale keeps
    its place in the buffer until the completion arrives, so that the
    request's tag never completes into another entry.

14. The prefetch buffer of a context holds up to 8 translations in the order
    of the hints, and each is consumed by the bursts of its page or dropped
    when the context passes that page (DR-21). A full buffer with a hint
    waiting also drops its oldest settled entry once its context has spent
    1,024 cycles waiting on ATS requests of its own without reaching it, so
    that a page the walk never reaches cannot hold the buffer. A context
    that is stalled for any other reason keeps its translations.

15. Responses on the link never outlive a DMA-domain reset (section 2.2,
    DR-20).

4.2 Protocol models
-------------------

The rules above were model-checked with two Murphi models. ``make model`` generates, compiles and runs both, and fails
on any error, deadlock, time-out or missing tool. The sizes, and the run
times that ``make model`` measured on two threads, are given in the table
below.

.. table:: Protocol models

   ================ ================================================ ========== ========
   Model            Size                                             States     Run time
   ================ ================================================ ========== ========
   replay_messages  three one-line bursts in any mix of direction,   16,102,734 146 s
                    page and byte mask, two virtual pages aliasing
                    one physical line, two byte lanes, one history
                    entry, one invalidation, either page mapped or
                    not at start
   history_pipeline five bursts, each a normal write, a parked write 1,780,107  142 s
                    or a parked read, two physical lines, at most
                    one parked burst of two lines, two history
                    entries, one byte lane per writer
   ================ ================================================ ========== ========

``replay_messages`` models the messages between the contexts, the translation
cache, the replay unit, the issuer, the link and the host: bursts, ATS
requests and completions, denials, page requests and group responses,
retranslation, replay, history record and lookup, and invalidation with its
removal and done. The lookup of a burst and its sequence number are separate
steps, so an invalidation can be accepted and removed between them. A message
that its receiver does not expect in its state is an error. It checks that no burst is issued twice and every burst completes
once, that the final line holds the youngest completed write on each lane,
that a write is never performed after a younger one to the same line unless
its drop covers the younger one, that a replayed read fails with ``ORDERING``
exactly when a younger write reached its line before its AR, that no access
uses a translation whose invalidation is done, and that no state is stuck. The
host may hold its page responses until an invalidation is done.

``history_pipeline`` models the lookup point cycle by cycle: the address flops,
the mask macro with its read-old-data collision, the registered write port,
the bypass, the multi-entry read, ``wl_ready``, the park closing, the free
sweep against a registered ``seq_base``, the reservation at translation, the
replayed read's lookup and range comparison, and a two-line replayed burst
that stays parked until its last line has passed. Each writer writes its own byte
lane, so the drop of each replayed write is checked exactly. It checks that
no parked burst lies between the writers of one entry, that the history never
overflows, that every replayed drop and read status is exact, and that all
bursts can always complete.

The decisions taken while writing and running the models are listed in the
table below.

.. table:: Decisions taken with the models

   ====== ======================================================== ============================
   Number Decision                                                 Reason
   ====== ======================================================== ============================
   M-1    Every ATS request outstanding when an invalidation of    finding MC-1
          its page is accepted is marked stale, and its completion
          is dropped whenever it arrives (rule 13)
   M-2    A new history entry is open only if its writer is        finding MC-2
          younger than the most recent park, and a park closes
          entries opened in the same cycle (rule 7)
   M-3    The youngest sequence number of each entry is kept in    freeing and replay selection
          flops beside the address                                 compare it every cycle
   M-4    A replayed read is looked up on the W lookup port, which one comparator per entry is
          takes no W line in that cycle                            shared
   M-5    The W-line comparison of a replayed read stays on        a W line and the AR in one
          through the cycle of its AR handshake                    cycle have no order on the
                                                                   link
   M-6    A burst looked up before the removal has finished takes  finding MC-3
          the old epoch or is looked up again (rule 12). The model
          checks the first way, and a run of an edited copy the
          second.
   M-7    The next replayed burst is issued only after the         the models check replays one
          previous one has left the parked state                   at a time
   ====== ======================================================== ============================

The models leave out bursts of more than two lines, sequence number wrap
(rule 1 is covered by the seq_wrap run), the staging and scratchpad timing,
the tracker and reorder ring, bus errors, the limits of 16 groups and 256
parked bursts, overlapped replays, and the W register after the lookup point.
The message model has one-line bursts only, one translation cache that stands
also for the kept and prefetched copies of each context, and retranslates per
burst instead of per group. Its one history entry and three bursts cannot
form an entry across a park, so rule 7 rests on the pipeline model. The
findings (MC-1 to MC-3) and the test that covers each are listed in the
Carballo-TDMA design review.

5. Throughput
=============

Each direction moves one line per cycle under the conditions of the table
below, which also gives the rate where a condition is not met.

.. table:: Throughput conditions

   ============================== ================================ =================================================
   Case                           Rate (lines per cycle, each way) Condition
   ============================== ================================ =================================================
   Bursts of 2 lines or more, R   1.0                              link and ATS round trips up to 400 cycles, enough
   in AR order                                                     tiles queued, the R beats of each burst back to
                                                                   back, the oldest ready burst first
   Bursts of 2 lines or more, R   0.99                             the same, with the R beats of different IDs
   interleaved                                                     interleaved (the four oldest ready bursts, every
                                                                   ready burst at random, or the deadline order)
   Bursts of 1 line (DR-1, DR-14) 0.5                              the tracker macro is touched at allocation and at
                                                                   completion
   Small tiles (DR-15)            L / 40                           tiles of L lines, both directions, all eight
                                                                   descriptor words, the doorbell and one
                                                                   ``COMPLETION`` read for each tile, full rate from
                                                                   40 lines (2,560 bytes)
   Small tiles, one word changed  L / 20                           one descriptor word, the doorbell and one
                                                                   ``COMPLETION`` read for each tile, full rate from
                                                                   20 lines (1,280 bytes)
   New page every L lines (DR-5)  min(1, 8 L / (T_ats + 11))       first-touch pages, 8 pages of prefetch, T_ats the
                                                                   ATS round trip at the ports, to which the block
                                                                   adds up to 11 cycles (400 cycles gives full rate
                                                                   from L = 52), tiles of 4 pages or more; 0.99 at
                                                                   most with R interleaved
   Writes after a fault (DR-4)    stall of T_resp +                T_resp the page response time, R the parked lines
                                  T_ats + R -                      of the group that must be replayed first
                                  HISTORY_DEPTH cycles
   ============================== ================================ =================================================

The small-tile rows assume that the AHB-Lite manager issues the transfers of
each tile back to back. A sustained stream must pop one completion per tile,
so the rows count that read. With eight words the port takes 10
``fabric_clk`` cycles per tile, which gives a tile of each direction every
40 ``dma_clk`` cycles. With one word the crossing's limit of one doorbell per
5 ``fabric_clk`` cycles (Carballo-TDMA external interface, section 3.1) sets
the rate, a tile of each direction every 20 ``dma_clk`` cycles, and the word
write and the ``COMPLETION`` read fit inside it.

The prefetch walk hints the pages of the current descriptor and of the two
pending behind it in its context only. A tile of 4 pages or more keeps
8 pages hinted ahead of the burst being emitted at every tile boundary. The
rate of first-touch tiles of fewer pages is not given.

The rates of the table are sustained rates. Reads of 2 lines or more that
start from idle fill the reorder ring before the first R beat returns, and the
drain then waits whenever the next line in order is still on the link. Each
such wait puts it one line further behind the link, and the waits end once its
lead covers the spread of the link's order. With R in AR order that happens
within the first 2,500 cycles, and the ordered phases of the rates run read
1.0000. With R interleaved the drain also skips a cycle whenever all four
holding registers stay full and the arriving beat finds no set (section 3.4),
and its lead builds through those waits. In the window below, the sustained
phases of the rates run (the four oldest ready bursts interleaved) read
0.9967 to 1.0 for 2-line, 0.9939 to 0.9978 for 3-line and 0.9969 to 1.0 for
8-line bursts at seeds 1 to 8. The interleaved phases (beats ready 100 to 140
cycles after AR, every ready burst at random), at the end of the rates run
and in the interleave run, read 0.9977 to 0.9990 for 2-line and 0.9980 to
0.9990 for 3-line bursts at seeds 1 to 8, writes 1.0.

The deadline order keeps every round trip within 400 cycles. Each cycle R
carries a beat of a ready burst picked at random, except when the beats still
owed by some ready burst and by every ready burst issued before it, sent one
a cycle, would end later than 16 cycles before that burst's AR plus 400
cycles. The oldest ready burst's next beat then goes. The rates run ends
with two windows of this order on fresh pages, with the stream of the
interleaved phases and 3-line bursts, each held to 0.99, and the
interleave_deadline run makes one such window on its own. Reads move 0.9930
to 1.0 lines per cycle in the windows of the rates run at seeds 1 to 8, and
0.9929 to 0.9952 in the interleave_deadline run at seeds 1 to 16, and writes
1.0. Orders chosen to send the lines
of many bursts to one bank set are not covered. A rate of the table
is met when a stream moves at least the rate times the window, less one line,
over a window that starts 2,500 cycles after the stream's first line, ends at
its last line and is at least 2,500 cycles long. The one line allows for the
window's edges, which fall anywhere in the pattern of lines. A stall is met
when it is at most 5% longer than the stall the table gives.

The write stall after a fault comes from rule 6. The history fills about
``HISTORY_DEPTH`` cycles after the fault, and entries are freed only once the
oldest parked bursts have been replayed. With ``HISTORY_DEPTH`` of 16, a page
response time of 1,000 cycles, an ATS round trip of 400 cycles and one page
of 64 parked lines, a write fault costs about 1,450 cycles. A parked read
stalls writes in the same way, because rule 5 records a write whenever any
parked burst is older. Reads never wait on the history, and each direction
has its own head in the descriptor queue, so reads go on while writes are
held. They go on only while identifiers remain, because completions are
posted in submission order and the held write's completion holds back every
later one. After a write stall the reads therefore lead the writes, and a
later stall costs reads whatever exceeds the 64 identifiers.

The sustained workload run (+test=workload) measures the rates with the
parameters of the table below.

.. table:: Throughput workload

   ============= ==============================================================
   Parameter     Value
   ============= ==============================================================
   Descriptors   one read and one write descriptor stream at once, 64 KB tiles,
                 rows of 4 KB, 8-line bursts
   Link          R data and B 400 cycles after AR and the last W beat, ready
                 always high
   ATS           completion 400 cycles after the request
   Page response 1,000 cycles after the page request, always success
   Fault spacing one faulting page in each direction every 4,096 pages (16 MB)
   Window        at least one fault in each direction, 300,000 cycles
   Goal          FIGURE read_lines_per_cycle and FIGURE write_lines_per_cycle
                 at least 0.99
   ============= ==============================================================

The losses in the workload run (bench at the commit that makes the workload
follow the table) are given in the table below, in lines, within the
20,000-cycle slice that holds each fault.

.. table:: Lines lost at each fault of the workload run

   ========== ===== ====== =====================================================
   Fault      Reads Writes Cause
   ========== ===== ====== =====================================================
   read page  0     1,407  Writes are held by rule 6 for about 1,370 cycles,
                           from the page request until the retranslation
                           returns. Reads go on with the next page and replay
                           the parked page later, so the R channel never idles
   write page 0     1,488  Writes are held by rule 6 for about 1,360 cycles,
                           then move about 0.3 lines per cycle while the 64
                           parked lines are replayed. Reads have about 30
                           tiles queued and are not held
   ========== ===== ====== =====================================================

The rates are 1.0000 lines per cycle for reads and 0.9903 for writes. The
prefetch walk asks for each faulting page about 550 cycles ahead of its first
burst, so the denied ATS answer is back about 150 cycles before the burst and
adds no wait. Rule 6 costs writes about 2,900 lines at the two faults, against
the 3,000 that the goal allows in the window.

At one fault in each direction per 262,144 lines, rule 6 stalls writes
twice, at about 0.55% each, so writes cannot reach 0.99 at this spacing over
a long run. The window meets the write goal by about 100 lines because its
300,000 cycles hold two faults, where the spacing of the table gives 2.3 on
average.

6. Floorplan
============

6.1 Outline
-----------

The macros and their areas, from their LEF views, are listed in the table
below.

.. table:: Macro sizes

   ================= ========== =========== ===== ==========
   Macro             Width (um) Height (um) Count Area (um2)
   ================= ========== =========== ===== ==========
   fakeram7_64x256   33.25      46.80       3     4,668
   fakeram_256x64    16.72      42.00       3     2,107
   fakeram_256x128   16.72      84.00       8     11,236
   fakeregfile_64x64 8.36       28.00       8     1,873
   fakeregfile_32x46 6.08       16.80       2     204
   Total                                    24    20,088
   ================= ========== =========== ===== ==========

Macros stand upright with their pins on one side edge (M4), and columns are
paired face to face across the channels that hold the logic that reads them.
A 64x256 macro (46.8 um) stacks over a 256x64 macro (42.0 um) in one column
88.8 um tall against the north edge of the core, which leaves the south strip
for the south port registers. In each slice the 84 um reorder banks are
centred, which leaves room above and below for the north and south data
registers. The columns are given in the table below.

.. table:: Core columns, west to east

   ============= ====================================================== ==========
   Region        Content                                                Width (um)
   ============= ====================================================== ==========
   Front end     AHB-Lite port, registers, clock crossing, no macro     20.0
   Column A      descriptor queue over replay buffer                    33.25
   Channel       queue and replay logic                                 8.0
   Column B      translation tags over tracker 0, pins east             33.25
   Channel       way compare, tracker logic                             10.0
   Column C      translation data over tracker 1, pins west             33.25
   Channel       replay buffer and group logic                          8.0
   Column D      both history macros stacked                            6.08
   Channel       history address flops and comparators                  12.0
   Slices 0 to 3 each: reorder bank of set 0 (pins east), 8 um channel, 4 x 57.80
                 reorder bank of set 1 (pins west), two staging macros
                 stacked, 8 um channel
   Total                                                                395.0
   ============= ====================================================== ==========

The width follows from the columns, rounded to the 0.054 um site, and the
height from the 88.8 um macro column plus the port register strip. The
outline is given in the table below for the cell area estimate of 7,500 um2.

.. table:: Outline

   ================================= ================== ===================
   Quantity                          Base               B stepping
   ================================= ================== ===================
   Core width                        395.1 um           395.1 um
   Core height                       97.2 um (360 rows) 92.34 um (342 rows)
   Core area                         38,404 um2         36,484 um2
   Area left by the macros           18,316 um2         16,396 um2
   Utilization at 7,500 um2 of cells 40.9%              45.7%
   Aspect ratio                      4.07               4.28
   ================================= ================== ===================

Utilization is the cell area over the core area left by the macros. This
outline reaches 42% at 7,690 um2 of cells, and the B stepping then reaches
46.9%. At the first synthesis the width is set for 42% at the measured cell
area with the height kept at 360 rows, and the channels and the front end
region take up the difference from the column table.

6.2 Pins
--------

``dma_clk`` and ``dma_rst_n`` enter at the middle of the south edge, and
``fabric_clk`` and ``fabric_rst_n`` on the west edge. The south edge carries
about 1,550 pins and the north about 1,130, on M5 and M7. The 512-bit data
pins sit in bit order above and below the slice that stores those bits, so a
data bit runs straight north or south. The west edge carries the AHB-Lite,
``irq`` and scan pins on M4 and M6. The east edge has none. Power enters on
M9 pins.

6.3 B stepping
--------------

The north edge moves south by 23 rows (6.21 um, 5% of the base height of
123.12 um rounded to rows), which gives the die of 492.48 x 116.91 um. South
and west pins keep their exact positions, and west pins stay clear of the
strip. North pins keep their order and x positions. The macros may move, and
the revision is re-placed, re-clocked and re-routed from the same netlist,
with its scan chains stitched in the final order of the base layout so that
both revisions hold one netlist. The south strip under the macro columns
shrinks from 33.8 um to 25.2 um.

The dies are sized for the netlist of the RTL freeze (section 10.1) and
stay fixed while it does. The base die is 492.48 x 123.12 um (9,120 sites
by 456 rows, 60,634 um2), 4:1, and the core fills it. Pins sit on the die
edge and the grid has no ring, so no margin is needed. The netlist starts at
42.1% in the base. The strip takes 7.5% of the area that the macros leave,
so with equal cores the requirement's 42% and "about 47%" cannot both hold
within a point. The B stepping therefore leaves nine rows empty under its
north edge (2.43 um) and starts at 47.0%. Pins and macro x positions do not
depend on that inset.

6.4 Power grid
--------------

M8 and M9 form the main mesh and carry no signal. M5 and M6 straps over the
macros reach their M4 supply pins. The chip connects to the supply pins
on the M9 straps. The M5 straps of the macro columns, which end on the north
die edge of ``tdma``, are kept out of the pins. Channel rows under 14 um wide get a tap cell in every
row from the floorplan script (DR-12).

7. Clocking
===========

The ``dma_clk`` tree starts at the south pin and feeds a balanced trunk along
the long axis, so that the port registers on both long edges arrive within
30 ps of the mean. The trunk is a binary tree of buffers on the core's middle
row. Its root stands at the middle of the core, two buffers at a quarter and
three quarters of the core width, and four taps at the odd eighths. Every
branch of one level has the same length and load. Each register and clock
gate is clocked from the tap above its column, and the tree builder builds
the leaves below each tap while the trunk stays as placed. The trunk's cells
are given in the table below.

.. table:: dma_clk trunk

   ===== ======= ================ =============================
   Level Buffers Cell             Place (share of core width)
   ===== ======= ================ =============================
   0     1       BUFx24           1/2
   1     2       BUFx24           1/4, 3/4
   2     4       BUFx16f          1/8, 3/8, 5/8, 7/8 (taps)
   ===== ======= ================ =============================

The 24 macro clock pins (about 25 fF each) hang from a
separate branch with one buffer per macro, built after the register tree, and
that branch feeds no port register (DR-11). Clock gates are ``tdma_clock_gate``
instances, opened in test mode. ``fabric_clk`` has a small tree in the front
end region. Scan shift at 100 MHz uses the same trees.

8. Timing budget
================

The slow corner is SS at 0.63 V and 100 C with 5% OCV. Hold is signed off at
SS and FF. The SRAM views are typical-only, so their arcs carry a 10% derate,
which makes a macro read about 240 ps. Every port is registered next to its
pin, except the ready inputs (``axi_arready``, ``axi_awready``,
``axi_wready``, ``spw_ready``, ``spr_req_ready``, ``ats_req_ready`` and
``prq_req_ready``). They drive load and clock-gate enables directly. A clock
gate is clocked about 300 ps ahead of the registers behind it, so an input
that reaches a gate's enable has that much less of the cycle. ``spw_ready``
reaches the enables of two gates (the scratchpad write and skid registers of
the issuer) and ``axi_wready`` that of the W register's gate. The budgets
left inside the block are given in the table below.

.. table:: Port budgets

   ========================================= ========== ======= ======== =========== ============
   Interface                                 Clock      Period  External Uncertainty Left inside
   ========================================= ========== ======= ======== =========== ============
   ``spw_``, ``spr_`` (north)                dma_clk    1000 ps 400 ps   30 ps       570 ps
   ``axi_``, ``ats_``, ``prq_`` (south)      dma_clk    1000 ps 450 ps   30 ps       520 ps
   ``spw_ready`` to the clock-gate enables   dma_clk    1000 ps 400 ps   30 ps       about 270 ps
   ``axi_wready`` to the clock-gate enable   dma_clk    1000 ps 450 ps   30 ps       about 220 ps
   ``ahb_``, ``irq`` (west)                  fabric_clk 2000 ps 1000 ps  60 ps       940 ps
   ========================================= ========== ======= ======== =========== ============

The paths expected to bind each have a cycle of their own. Their estimates
are given in the table below. They rest on the typical-only SRAM views and
are estimates until the first placement run.

.. table:: Paths expected to bind (estimates before synthesis)

   =============== ========================================================== ====================
   Path            From and to                                                Estimate
   =============== ========================================================== ====================
   History match   lookup register, address fan-out to every entry, 46-bit    560 of 970 ps
                   compare, first-match select, mask macro read address
                   (fan-out 130 ps, compare 180 ps, select and encode 150 ps,
                   macro setup 60 ps)
   Tag compare     tag macro read, four 50-bit compares, hit and way register 500 of 970 ps
                   (macro read 240 ps, compare 180 ps, hit 80 ps)
   Reorder address ring pointer register to the address register of each      300 of 970 ps, twice
                   slice, up to 240 um of repeated wire, then a second cycle
                   from the slice register to its four banks
   North data      reorder read data through the set select to the spw_data   330 of 970 ps
                   register, up to 7 um of wire (macro read 240 ps)
   =============== ========================================================== ====================

9. Power
========

The IR-drop analysis takes the macro powers in the table below.

.. table:: Macro power for the IR-drop analysis

   ========================= ===== ==== =====
   Macros                    Count Each Total
   ========================= ===== ==== =====
   fakeram_256x128 (reorder) 8     4 mW 32 mW
   other macros              16    2 mW 32 mW
   Total                     24         64 mW
   ========================= ===== ==== =====

The cell power comes from the activity of the workload run and is entered
after the first power analysis. Static IR drop must stay within 3% on each
rail (19 mV at 0.63 V).

10. Sizing
==========

``HISTORY_DEPTH`` moves the size most. An entry costs about 160 cells: 62
flops (address, youngest number, valid, open), a 46-bit comparator, a 14-bit
comparison with ``seq_base`` and its share of the select. Depths from 16 to 32
keep the two 32-word history macros. A larger depth would need a second pair
of macros, which the macro count does not allow.

The first synthesis at the slow corner (commit 99aa337) counted 82,457
cells with the depth at 32, far above the planned 50,000. The depth was
therefore set to 16, the end of the accepted range nearest the plan, which
removes about 2,900 cells. The difference lies in the per-burst and
per-descriptor state that the units keep in flops (ring bases and flags of
256 read identifiers, the descriptor accounting table, two prefetch walkers
with their own row generators, prefetch buffers of eight translations per
direction) and not in any one structure that a parameter moves. The planned
size is therefore corrected to about 85,000 to 90,000 cells. The limits keep
a planned size of 100,000 cells, and sign-off's size check allows 1.5 times
that in the synthesized netlist, buffers and ties aside.

The cells of each unit are given in the table below, from the synthesis of
the freeze commit (``HISTORY_DEPTH`` 16, 26,669 registers, 24 macros). The
count also moves by some thousands with the synthesis's estimate of the
layout, in units whose RTL did not change.

.. table:: Cells by unit

   ============================== ============= ============ ===========
   Unit                           Planned cells First freeze Freeze
   ============================== ============= ============ ===========
   Front end                      5,000         3,642        3,749
   Tile walker                    5,000         20,399       21,101
   Translation cache              6,000         17,309       19,275
   Burst issuer                   18,000        27,621       37,135
   Write staging                  5,000         4,210        4,623
   Replay unit                    11,000        12,246       14,376
   Reset synchronizers and top                  41           44
   Total                          50,000        85,468       100,303
   ============================== ============= ============ ===========

10.1 RTL freeze
---------------

The RTL is frozen at commit 5914495, the last RTL change. It replaces the
first freeze (commit 1a39eb4), the second (commit 4f729aa), the third
(commit 664c4d7), the fourth (commit 8eb28a0) and the fifth (commit
d67a474). After each, departures from this specification were shown
by directed tests that failed on the frozen RTL, and one fix was restructured
after a timing report. The commits after the first freeze that change the
RTL are listed in the table below with the failing test or report.

.. table:: RTL changes after the first freeze

   ======= ======================================== ==============================
   Commit  Change                                   Failing test or report
   ======= ======================================== ==============================
   c101e7d prefetch entries of passed pages dropped registers run, passed-pages
           (rule 14)                                tiles (3,325 cycles, limit 918)
   4b67437 refused count kept through a reload      alias run, doorbell hand-over
           after a queue write (section 3.2)        phase (581 cycles, limit 246)
   1264498 a burst without a free page group waits  alias run, group join phases
           in its context (rule 2)                  (6 errors)
   4f729aa the search past the two oldest prefetch  routed tdma_b, setup -36 ps
           entries ends in a register               into the tag RAM address
   86071e1 an invalidated prefetch entry that waits invalidate run,
           for ATS keeps its index until the        ``pending_prefetch_phase``
           completion (rule 13)                     (AW of row 24 to row 16's
                                                    frame)
   e06e05d requests of an invalidated page marked   invalidate run,
           stale in the cycle after the acceptance  ``acceptance_window_phase``
           (rule 13)                                (AR to the stale frame)
   56c5ee5 the stale-head drop counts only the      rates run, ``fault_hold``
           context's own ATS waits (rule 14)        phases (1,793 lines lost,
                                                    limit 1,520)
   468f905 fabric registers take the DMA reset      reset-edge testbench (DMA
   161c471 through two fabric_clk flops, the DMA    reset taken 1.99 ns after a
           half clears its completion toggle after  ``fabric_clk`` edge)
           eight cycles (section 2.2)
   826da5d a replayed read whose lookup matches a   alias run, aliased reads (AR
           younger write is not issued (rule 10)    over a barred line)
   8eb28a0 a replayed read failed at its lookup     alias run,
           leaves its epoch's count (rule 12)       ``ordering_invalidation_phase``
                                                    (no ``ats_inv_done``)
   d67a474 the first line written of a ring pair    interleave run (reads 0.917
           takes either bank set, two holding       and 0.920 against 0.99)
           registers serve both sets (section 3.4)
   863b9b4 the reorder ring keeps one line free     ring_full run and the random
           (section 3.4)                            run's ring phases (wrong
                                                    scratchpad lines, a hang)
   5914495 four holding registers (section 3.4)     interleave_deadline run, rates
                                                    run's deadline windows (reads
                                                    0.9865 to 0.9908 against 0.99)
   ======= ======================================== ==============================

The freeze synthesis has 100,303 cells, 11% above the corrected plan of
85,000 to 90,000. The ring mend (863b9b4) synthesized to 94,038. The four
holding registers add 1,070 registers and 4,180 cells to the burst issuer,
and the synthesis's estimate of the layout moves the other units by 2,085
cells. After the freeze an RTL change needs a reason from a report or a
failing test, named in its commit.

Release 1.0 is commit eb9ef41, which holds the RTL of the second freeze
(4f729aa), and its clean sign-off run is signoff_09, in which ``signoff run
--release`` passed on both revisions. The layouts were built again with the
core inset of section 6.3 in run route_21 (commit 1fd1e4a, signed off in
signoff_10). The RTL of this freeze was laid out on the dies of section
6.3. Its clean sign-off run is signoff_16 (commit e300b6a), which passed on
both revisions. The layout of ``tdma`` was then built again with M5 shapes
taken out of its supply pins (commit d05b8a9) and checked in run
signoff_17; that of ``tdma_b`` did not change.

11. Sign-off targets
====================

The targets are listed in the table below. The limits that sign-off reads are
kept with the sign-off configuration of ``tdma``, and this specification's
names for modes, clocks and port prefixes are used there exactly.

.. table:: Sign-off targets

   =============== =====================================================================
   Target          Value
   =============== =====================================================================
   dma_clk         1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup and 10 ps hold
                   uncertainty
   fabric_clk      500 MHz, 60 ps setup uncertainty
   Hold            at SS and at FF
   Scan shift      100 MHz on both clocks, full scan, 8 chains
   Port delays     400 ps north, 450 ps south, 1.0 ns west, no east pins
   Outline         4:1, long edges north and south
   Utilization     about 42% (base), about 47% after the strip
   Routing layers  signals M1 to M7, power on M8 and M9
   SLVT cells      at most 35% of cells
   Static IR drop  within 3% on each rail
   Throughput      at least 0.99 lines per cycle each way on the workload of section 5
   Translation hit axi_arvalid or axi_awvalid within 6 cycles
   History depth   HISTORY_DEPTH from 16 to 32
   B stepping      same netlist, north edge 5% lower, south and west pins unmoved, north
                   pins in order and x
   =============== =====================================================================
