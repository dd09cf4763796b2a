.. ===========================================================================
.. interface.rst    Carballo-TDMA ports, registers and protocols
.. ===========================================================================

=================================
Carballo-TDMA external interface
=================================

1. Overview
===========

Carballo-TDMA is a tensor DMA engine between one host link and the on-die
scratchpad. Software writes a 256-bit descriptor through the AHB-Lite port and
rings a doorbell. The engine walks the 4-D tile, translates host virtual
addresses through ATS, and moves 64-byte lines between host memory (AXI4) and
the scratchpad. A translation fault is answered by a page request and a later
replay. Each finished descriptor posts one completion with a status.

Everything observable at the ports is defined here. The internal structure is
given in the specification (section Units and pipeline).

2. Clocks and resets
====================

The block has two asynchronous clock domains. The reset pins are active low,
asserted asynchronously and released through synchronizers.

.. table:: Clock and reset ports

   ================ ====== ============ ==========================================
   Port             Dir    Domain       Description
   ================ ====== ============ ==========================================
   ``dma_clk``      in     DMA          1.0 GHz, every port except the west edge
   ``dma_rst_n``    in     DMA          DMA domain reset
   ``fabric_clk``   in     fabric       500 MHz, AHB-Lite and ``irq``
   ``fabric_rst_n`` in     fabric       fabric domain reset
   ================ ====== ============ ==========================================

Functional operation is specified at these two frequencies only. Other
frequencies, and other ratios between the clocks, are outside this
specification.

2.1 Reset behaviour
-------------------

The effect of each reset is given in the table below.

.. table:: What each reset clears

   ======================= ===================================== ==========================================
   Reset                   DMA domain                            Fabric domain
   ======================= ===================================== ==========================================
   ``dma_rst_n`` alone     cleared: every queued and in-flight   registers kept; descriptor and doorbell
                           descriptor is aborted without a       writes get ERROR while the DMA domain is
                           completion                            in reset; ``STATUS.ABORTED`` is set when
                                                                 the reset finds a descriptor whose
                                                                 completion has not reached the
                                                                 completion queue
   ``fabric_rst_n`` alone  cleared, as for ``dma_rst_n``         cleared, every register to its reset value
   both                    cleared                               cleared
   ======================= ===================================== ==========================================

A fabric reset also resets the DMA domain, because the fabric domain holds the
queue credits and the completion queue. Completions that have already reached
the completion queue before a DMA reset stay readable, and ``QUEUE_FREE`` then
counts them as used.

Each reset must be held low for at least 32 ns (32 ``dma_clk`` and 16
``fabric_clk`` cycles). This covers the two-stage synchronizer in each domain
(2 ns in the DMA domain, 4 ns in the fabric domain, where the DMA reset passes
two more flops to the registers that it does not clear) and a full descriptor
or completion handshake between the domains (8 fabric cycles).

While a domain's logic is in reset, no port behind it accepts a transfer. The
AXI4 ``axi_rready`` and ``axi_bready``, ``ats_inv_ready``, ``spw_valid``,
``spr_req_valid``, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``,
``ats_req_valid`` and ``prq_req_valid`` are low. The link must not send ATS
completions, page group responses, R or B beats that belong to requests made
before a DMA-domain reset. The host-link bridge's port logic must therefore be
reset together with the DMA domain (``dma_rst_n`` or ``fabric_rst_n``), and it
must discard responses to requests issued before that reset. The scratchpad's
read port must likewise return no ``spr_rsp_valid`` for a request made before
a DMA-domain reset, because ``spr_rsp_valid`` has no ready and its latency is
not bounded against the 32 ns reset.

2.2 Test mode
-------------

In scan shift (``test_mode`` and ``scan_en`` at 1) both clocks run at 100 MHz,
the reset synchronizers are bypassed by the reset pins and every clock gate is
open. In functional operation both pins are held at 0.

3. Port list
============

Ports are grouped by interface. The prefix of each group and its edge are
fixed. Outputs are driven from registers. Inputs are registered next to their
pins, except the ready inputs (``axi_arready``, ``axi_awready``,
``axi_wready``, ``spw_ready``, ``spr_req_ready``, ``ats_req_ready`` and
``prq_req_ready``), which drive load and clock-gate enables directly. Their
budget is given in the Carballo-TDMA specification, section 8.

Every valid and ready pair (AXI4 AW, W and AR, ``spw_``, ``spr_req_``,
``ats_req_`` and ``prq_req_``) keeps valid and its payload steady from the
cycle valid is asserted until the cycle in which ready is high.

3.1 AHB-Lite subordinate (west, ``fabric_clk``)
-----------------------------------------------

The AHB-Lite port is described in the table below.

.. table:: AHB-Lite ports

   ==================== === ====== ================================================
   Port                 Dir Width  Description
   ==================== === ====== ================================================
   ``ahb_hsel``         in  1      subordinate select
   ``ahb_haddr``        in  12     byte address within the register block
   ``ahb_htrans``       in  2      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   ``ahb_hwrite``       in  1      write
   ``ahb_hsize``        in  3      only 2 (32 bits) is accepted
   ``ahb_hwdata``       in  32     write data, in the data phase
   ``ahb_hready``       in  1      bus ready (previous transfer done)
   ``ahb_hreadyout``    out 1      this subordinate's ready
   ``ahb_hrdata``       out 32     read data
   ``ahb_hresp``        out 1      0 OKAY, 1 ERROR (two-cycle response)
   ``irq``              out 1      level interrupt
   ==================== === ====== ================================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
1. An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low,
as AHB-Lite requires. Reads have no wait states. While the fabric domain is
in reset, ``ahb_hreadyout`` is low, so that no transfer is taken before the
registers leave reset. The AHB-Lite manager must be reset by ``fabric_rst_n``
as well, so that a transfer in progress at its assertion is abandoned and
none starts during the reset.

A doorbell write has no wait states while the descriptor holding register is
free, and otherwise waits until it is free. After a doorbell the register
stays busy for 3 ``fabric_clk`` cycles, while the request toggle crosses to
the DMA domain and the acknowledge returns. Doorbells therefore complete at
most once every 5 ``fabric_clk`` cycles (10 ns).

3.2 AXI4 manager (south, ``dma_clk``)
-------------------------------------

The AXI4 manager port has 52-bit addresses, 512-bit data and 8-bit IDs. Only the
signals below exist. Every burst is INCR, of 64-byte beats, 1 to 8 beats long,
line aligned, and never crosses a 4 KB page.

.. table:: AXI4 ports

   ==================== === ====== ==================================================
   Port                 Dir Width  Description
   ==================== === ====== ==================================================
   ``axi_awvalid``      out 1
   ``axi_awready``      in  1
   ``axi_awid``         out 8      always 0, so the link keeps writes in issue order
   ``axi_awaddr``       out 52     line aligned physical address
   ``axi_awlen``        out 8      beats minus 1 (0 to 7)
   ``axi_awsize``       out 3      always 6
   ``axi_awburst``      out 2      always 1 (INCR)
   ``axi_wvalid``       out 1
   ``axi_wready``       in  1
   ``axi_wdata``        out 512
   ``axi_wstrb``        out 64     byte lanes written
   ``axi_wlast``        out 1
   ``axi_bvalid``       in  1
   ``axi_bready``       out 1      a register, low only in reset
   ``axi_bid``          in  8
   ``axi_bresp``        in  2      SLVERR (2) and DECERR (3) fail the descriptor
   ``axi_arvalid``      out 1
   ``axi_arready``      in  1
   ``axi_arid``         out 8      the burst's tracker index (0 to 255)
   ``axi_araddr``       out 52
   ``axi_arlen``        out 8
   ``axi_arsize``       out 3      always 6
   ``axi_arburst``      out 2      always 1 (INCR)
   ``axi_rvalid``       in  1
   ``axi_rready``       out 1      a register, low only in reset
   ``axi_rid``          in  8
   ``axi_rdata``        in  512
   ``axi_rresp``        in  2      SLVERR and DECERR fail the descriptor
   ``axi_rlast``        in  1
   ==================== === ====== ==================================================

R beats of different IDs may be interleaved in any order. Beats of one ID
arrive in order. Write data may follow its AW by any number of cycles, and W
beats are sent in AW order. A beat with an error response is not written to
the scratchpad.

3.3 ATS translation (south, ``dma_clk``)
----------------------------------------

The ATS ports carry translation requests, their completions and invalidations.
Pages are 4 KB. A virtual page number (VPN) is 36 bits and a physical page
number (PPN) is 40 bits.

.. table:: ATS ports

   ======================== === ====== ================================================
   Port                     Dir Width  Description
   ======================== === ====== ================================================
   ``ats_req_valid``        out 1
   ``ats_req_ready``        in  1
   ``ats_req_tag``          out 4      unique among outstanding requests
   ``ats_req_pasid``        out 20
   ``ats_req_vpn``          out 36
   ``ats_cpl_valid``        in  1      no ready: always accepted
   ``ats_cpl_tag``          in  4      tag of the request answered
   ``ats_cpl_ppn``          in  40
   ``ats_cpl_read``         in  1      read permitted
   ``ats_cpl_write``        in  1      write permitted
   ``ats_inv_valid``        in  1      invalidation request
   ``ats_inv_ready``        out 1      low while an invalidation is in progress
   ``ats_inv_pasid``        in  20
   ``ats_inv_vpn``          in  36
   ``ats_inv_done``         out 1      one-cycle pulse per invalidation, in order
   ======================== === ====== ================================================

Each request receives exactly one completion, in any order. A completion
denies a read burst when ``ats_cpl_read`` is 0 and a write burst when
``ats_cpl_write`` is 0. At most 16 requests are outstanding.

An invalidation removes every cached translation of its PASID and VPN, and
every copy of it held for the walker's contexts or prefetch. ``ats_inv_done``
pulses once every burst that used a removed translation, or was translated
before the invalidation was accepted, has received its last R or B beat.
Parked bursts hold no translation and never delay it. A completion for the
invalidated page that was requested before the invalidation was accepted is
not cached and not used, whether it arrives before or after ``ats_inv_done``.
The page is requested again.

3.4 Page requests (south, ``dma_clk``)
--------------------------------------

The page request ports are listed below. A burst that faults joins the group
of its page and direction while that group waits for its response, and
otherwise opens a new group and sends a page request. A page whose group has
been answered but not yet released can therefore be requested again, under
another group index. The group index (0 to 15) names a group from its request
until its release, which follows the response and the replay or failure of
every burst of the group.

.. table:: Page request ports

   ======================== === ====== ================================================
   Port                     Dir Width  Description
   ======================== === ====== ================================================
   ``prq_req_valid``        out 1
   ``prq_req_ready``        in  1
   ``prq_req_group``        out 4      unique among outstanding requests
   ``prq_req_pasid``        out 20
   ``prq_req_vpn``          out 36
   ``prq_req_write``        out 1      write access needed
   ``prq_rsp_valid``        in  1      no ready: always accepted
   ``prq_rsp_group``        in  4
   ``prq_rsp_success``      in  1      0 fails every parked burst of the group
   ======================== === ====== ================================================

3.5 Scratchpad streams (north, ``dma_clk``)
-------------------------------------------

The scratchpad write stream carries data read from the host into the
scratchpad. The read request and response ports fetch lines that are to be
written to the host. Scratchpad addresses are line numbers (20 bits, 64 MB).

.. table:: Scratchpad ports

   ======================== === ====== ================================================
   Port                     Dir Width  Description
   ======================== === ====== ================================================
   ``spw_valid``            out 1
   ``spw_ready``            in  1
   ``spw_addr``             out 20     scratchpad line
   ``spw_data``             out 512
   ``spw_strb``             out 64     bytes written; other bytes are kept
   ``spr_req_valid``        out 1
   ``spr_req_ready``        in  1
   ``spr_req_addr``         out 20     scratchpad line
   ``spr_rsp_valid``        in  1      no ready: space is reserved before the request
   ``spr_rsp_data``         in  512
   ======================== === ====== ================================================

Read responses return in request order, one or more cycles after the
request, at most one per cycle. At most 64 requests are outstanding.

The reads of a write burst are queued before it is translated, so a burst
that parks still makes them, and its replay reads the lines again. Reads made
for a parked burst can come after its descriptor's completion, and their data
is discarded.

3.6 Scan (west)
---------------

The scan ports are listed below. Chain 0 holds the fabric-domain registers and
chains 1 to 7 the DMA-domain registers.

.. table:: Scan ports

   ================ === ===== ================================================
   Port             Dir Width Description
   ================ === ===== ================================================
   ``scan_en``      in  1     shift enable
   ``test_mode``    in  1     bypasses reset synchronizers, opens clock gates
   ``scan_in``      in  8     chain inputs
   ``scan_out``     out 8     chain outputs
   ================ === ===== ================================================

4. Registers
============

The registers are 32 bits wide and are reached through the AHB-Lite port.
Reserved bits read 0 and ignore writes. An access to an unmapped address, or
with ``ahb_hsize`` other than 2, receives an ERROR response. A transfer that
receives ERROR changes no register. ``DESC0`` to ``DESC7`` reset to 0.

.. table:: Register map

   ======== ============== ==== ====================================================
   Offset   Name           Type Description
   ======== ============== ==== ====================================================
   0x000    ``DESC0``      RW   descriptor word 0 (section 5)
   ...      ...            RW   ...
   0x01C    ``DESC7``      RW   descriptor word 7
   0x020    ``DOORBELL``   W    submits ``DESC0`` to ``DESC7``; reads 0
   0x024    ``STATUS``     RW1C queue state and abort flag
   0x028    ``COMPLETION`` R    pops one completion; writes are ignored
   0x02C    ``IRQ_ENABLE`` RW   interrupt enables
   ======== ============== ==== ====================================================

4.1 DOORBELL
------------

A write to ``DOORBELL`` copies ``DESC0`` to ``DESC7`` into the submission path
and gives the descriptor the identifier ``STATUS.NEXT_ID``, which then
increments modulo 64. The write receives ERROR, and nothing is submitted, when
``STATUS.QUEUE_FREE`` is 0 or ``STATUS.DMA_RESET`` is 1 in its address phase,
or when ``STATUS.DMA_RESET`` becomes 1 while the write waits for the holding
register. Otherwise it receives OKAY. ``STATUS.DMA_RESET`` shows the DMA
reset through the fabric side's synchronizer, so a doorbell can receive OKAY
just before the reset is seen there, and its descriptor is then aborted with
the rest. ``DESC0`` to ``DESC7`` keep their values, so a tile that differs in
one word needs one write and a doorbell.

Descriptors of one direction start in submission order. A descriptor waits
until the walker context of its direction can take it, and descriptors of the
other direction start meanwhile. The order in which a read descriptor and a
write descriptor start is not defined.

4.2 STATUS
----------

The fields of ``STATUS`` are listed below.

.. table:: STATUS fields

   ======= ================ ==== ======================================================
   Bits    Field            Type Description
   ======= ================ ==== ======================================================
   6:0     ``QUEUE_FREE``   RO   64 minus descriptors submitted and not yet popped
   13:8    ``NEXT_ID``      RO   identifier of the next submitted descriptor
   16      ``DMA_RESET``    RO   the DMA domain is in reset
   17      ``ABORTED``      W1C  set when a DMA reset finds a descriptor whose
                                 completion has not reached the completion queue
   30:24   ``CPL_COUNT``    RO   completions waiting in the completion queue
   ======= ================ ==== ======================================================

``QUEUE_FREE`` counts a descriptor as used from its doorbell until its
completion is popped. Identifiers are therefore never reused while their
completion is pending. After a DMA reset, ``QUEUE_FREE`` is 64 minus
``CPL_COUNT``.

4.3 COMPLETION
--------------

A read of ``COMPLETION`` returns the oldest completion and removes it, or 0
when the queue is empty. The queue holds 64 entries and cannot overflow.

.. table:: COMPLETION fields

   ======= ================ ======================================================
   Bits    Field            Description
   ======= ================ ======================================================
   5:0     ``ID``           identifier given at the doorbell
   19:16   ``CODE``         status code (section 6)
   31      ``VALID``        1 when an entry was returned
   ======= ================ ======================================================

Completions are posted in submission order. A descriptor that finishes early
waits for the completions of the descriptors submitted before it, although
its traffic does not. This keeps an identifier from being given again while
its completion is pending.

4.4 IRQ_ENABLE and irq
----------------------

``irq`` is high while (``IRQ_ENABLE[0]`` and ``CPL_COUNT`` is not 0) or
(``IRQ_ENABLE[1]`` and ``STATUS.ABORTED``). Both enables reset to 0.

5. Descriptor
=============

A descriptor moves a 4-D tile. The innermost dimension is a row of
``ROW_BYTES`` contiguous host bytes. Rows are repeated ``COUNT1``,
``COUNT2`` and ``COUNT3`` times with host strides ``STRIDE1``, ``STRIDE2``
and ``STRIDE3`` (bytes).

.. table:: Descriptor words

   ====== ======= ==================== =============================================
   Word   Bits    Field                Description
   ====== ======= ==================== =============================================
   0      0       ``DIR``              0: host to scratchpad (read), 1: scratchpad
                                       to host (write)
   0      31:12   ``PASID``            process address space
   1      31:0    ``HOST_BASE[31:0]``  host virtual address of the first row
   2      15:0    ``HOST_BASE[47:32]``
   2      31:16   ``ROW_BYTES``        1 to 65,535
   3      19:0    ``SP_BASE``          scratchpad line of the first row
   3      31:20   ``COUNT1``           1 to 4,095
   4      11:0    ``COUNT2``           1 to 4,095
   4      23:12   ``COUNT3``           1 to 4,095
   5      31:0    ``STRIDE1``
   6      31:0    ``STRIDE2``
   7      31:0    ``STRIDE3``
   ====== ======= ==================== =============================================

``STRIDE1`` to ``STRIDE3`` are unsigned. Bits that no field uses (``DESC0``
bits 11:1 and ``DESC4`` bits 31:24) are reserved.

Row (i1, i2, i3), with i1 the fastest index, starts at host address
``HOST_BASE + i1*STRIDE1 + i2*STRIDE2 + i3*STRIDE3`` (modulo 2\ :sup:`48`).
It covers the host lines from its first byte to its last byte. The tile is
packed densely in the scratchpad in row order: each row's lines follow the
previous row's lines, starting at ``SP_BASE`` (modulo 2\ :sup:`20`). A byte
keeps its offset within its 64-byte line, so only the bytes of the row are
written at either end. A descriptor with ``ROW_BYTES`` or a count of 0
completes with code 4 and moves nothing.

Each row is cut into bursts. A burst ends at the earliest of the row's end,
8 lines, and the end of a 4 KB page.

6. Status codes
===============

A descriptor's completion carries the code of the first error to arrive among
its bursts, first in time and not in burst order, or 0.

.. table:: Completion codes

   ==== ====================== ===============================================================
   Code Name                   Cause
   ==== ====================== ===============================================================
   0    ``OK``                 every line moved
   1    ``TRANSLATION_FAULT``  a failed page group response, or a second fault on retranslation
   2    ``ORDERING``           a replayed read line was written by a younger write through any
                               virtual page (section 7)
   3    ``BUS_ERROR``          an R or B beat with SLVERR or DECERR
   4    ``DESCRIPTOR_ERROR``   ``ROW_BYTES`` or a count is 0
   ==== ====================== ===============================================================

After a nonzero code, which lines of the descriptor were moved is not
defined. The lines of every other descriptor are unaffected.

7. Ordering
===========

The outcome where two requests meet on one address or resource is given below.

.. table:: Ordering outcomes

   ==================================================== ========================================================
   Case                                                 Outcome
   ==================================================== ========================================================
   Two writes to one host line, no fault                issued in translation order with AXI ID 0: the younger
                                                        write's bytes remain
   Two writes to one host line through two virtual      the younger write's bytes remain: a replayed write drops
   pages, the older one replayed after a fault          every byte lane that a younger write has written
   A replayed read of a host line that a younger write  the read's descriptor completes with ``ORDERING``
   reached through any virtual page before its AR
   Rows of one write descriptor that overlap in host    the later row's bytes remain
   memory
   A read and a write descriptor on one host line       order free: software orders them by completions
   A read descriptor and a write descriptor on one      order free
   scratchpad line
   Two read descriptors on one scratchpad line          order free
   Read bursts on AR                                    order free
   ==================================================== ========================================================

``Younger`` and ``older`` refer to translation order, which is walker order
within each direction.

8. Throughput
=============

Each direction moves one line per cycle when bursts are 2 lines or more, the
link returns the R beats of each burst back to back in AR order, the link and
ATS round trips are at most 400 cycles, and each tile is long enough to cover
the AHB-Lite transfers that submit it and pop its completion. The smallest
such tile for one descriptor word and for all eight words written per tile is
given in the Carballo-TDMA specification, section 5. Where the link
interleaves the R beats of different IDs (section 3.2 allows any order), reads
move at least 0.99 lines per cycle over the window of the specification,
section 5, in the orders that it names: the four oldest ready bursts, every
ready burst at random, and the deadline order, which keeps every round trip
within 400 cycles. Bursts of 1 line run at half rate.
After a translation fault, new writes stall once the write history (16 lines)
fills, until the oldest parked burst is replayed, which takes the page
response time plus one ATS round trip. A parked read stalls writes in the same
way. Reads go on during the stall while identifiers remain, because
completions are posted in submission order and the stalled write's completion
holds back every later one.
