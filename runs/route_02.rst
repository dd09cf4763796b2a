.. ===========================================================================
.. route_02.rst    SRAM clock branch, scan order and hold cells
.. ===========================================================================

=======================================================
Runs place_03 to route_03: SRAM clock branch and hold
=======================================================

1. Runs
=======

The netlist of the integrated RTL at sha256 ``7ec9ead1`` was placed with ``make floorplan place`` (place_03) and taken through
the clock tree, routing and the GDS merge on 8 pinned threads. Each clock tree
run took about a minute, and routing to the merged GDS about two. The later
runs of this record were made in a scratch work folder from the same
placement, and their figures are the router's estimates at the slow (setup)
and fast (hold) corners unless sign-off is named.

2. SRAM clock branch
====================

The tree builder put the 34 SRAM clock pins (14 ``clk``, 10 ``wclk`` and 10
``rclk``) on the register tree with no control of their latency. A hook ahead
of the tree (``flow/cts_pre.tcl``) now disconnects them, and the clock-tree
hook (``flow/cts_post.tcl``) gives each pin its own BUFx4f, whose net feeds
that pin alone, so no port register hangs on the branch. The buffer's input
taps the register tree ``SRAM_CLOCK_LEVELS`` nets up from the leaf nearest
the pin, the leaf net counting as one, so that two levels make it a twin of
the leaf buffer. The arrival at the SRAM pins against the registers' mean
arrival is given in the table below.

.. table:: SRAM clock arrival from the registers' mean

   ========= ======== ================= =================
   Run       Levels   Slow corner       Fast corner
   ========= ======== ================= =================
   cts_05    2        +24.0 to +43.2 ps +7.7 to +26.6 ps
   cts_06    4        -46.5 to -5.5 ps  -31.6 to -1.8 ps
   ========= ======== ================= =================

With two levels the SRAMs were clocked after the registers that feed them,
and their 50 ps input hold time needed hold cells on most of their 4,900
inputs. Four levels clock them ahead of the registers. The read paths out
of the SRAMs gain that time, which helps the tag compare after the
translation tag read, and the write paths into them lose it. Sign-off found
no setup miss at an SRAM input in route_02 and route_03.

3. Hold paths
=============

The hold paths were read on the placement of place_03, with the tree built
as in cts_05 and no repair, in a session of its own. The endpoints under the
10 ps margin at the fast corner are given by kind in the table below, and
for each scan path the clock paths of its two flops were traced to the tree
stage where they part.

.. table:: Hold endpoints under 10 ps at the fast corner, before repair

   ========================================= ========= ================
   Kind                                      Endpoints Slack
   ========================================= ========= ================
   Scan input from the previous flop         5,470     -40 to 10 ps
   Input port to its register                1,150     -49 to 10 ps
   Register to register, functional          58        -20 to 10 ps
   ========================================= ========= ================

The scan chains were stitched by location after global placement, before
the tree existed, and 4,942 of those scan paths joined flops whose clock
paths part four to eight stages above the leaves. The 5% derate then acts on
most of the latency, and the common path credit covers little of it. The
input ports take a clock at the registers' mean arrival with no minimum
delay, so they miss by the derate and skew at the port register, which the
constraints ask for.

The chains are now ordered in the clock-tree hook, after the tree is built.
Each chain keeps its flops and its ends, and takes them leaf by leaf, each
leaf where its first flop stood in the chain, so that most neighbours share
a clock buffer. No chain ends on a synchronizer's first stage, and the
floorplan and scan check found every chain whole and balanced afterwards. The
results are given in the table below.

.. table:: Hold cells

   ========= ================== ======== ========= =================== =========
   Run       Chains             SRAM     Under     Hold cells (tree,   Dma_clk
                                levels   10 ps     global route)       WNS
   ========= ================== ======== ========= =================== =========
   cts_03    by location        none     not read  18,904, 3,392       4.9 ps
   cts_05    by location        2        9,838     20,690              21.0 ps
   cts_06    by clock leaf      4        3,281     8,987, 2,919        24.9 ps
   ========= ================== ======== ========= =================== =========

The hold cells fell from about 22,300 (cts_03 and route_01) to about 11,900
(cts_06 and route_02). Those left sit mostly
on the input ports (about 1,150 endpoints) and on SRAM inputs that are still
clocked only a few picoseconds ahead of their registers. The hold margin
stays at 10 ps, because sign-off read the fast-corner hold of route_03 at
2.6 ps where the router estimated 10.3 ps.

4. Sign-off of route_02
=======================

route_02 (from cts_06) was routed with no violation from the router's checker
and streamed to ``6_final.gds``. The layout group passed:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  routing      6 of 6 items passed, 457 s
   PASS  macros       23 of 23 items passed, 460 s

The timing group met setup and hold in the functional mode at every corner,
and failed in scan shift and on slew:

.. code-block:: text

   FAIL  electrical   8 of 13 items passed, 640 s
           fail slew/func/SS: 97 pins over; worst u_xlate/u_slot_rd.g_queue[0].u_entry_gate/u_icg/SE 0.4501 ns (at most 0.32)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3], scan_out[4], scan_out[5]
   FAIL  slack        39 of 45 items passed, 643 s
           fail setup/shift/SS: -3.9757 ns (at least 0), fabric_rst_n to u_frontend/u_cpl_ack_sync/sync_meta$_SDFF_PP0_/D
           fail removal/shift/SS: -0.087346 ns (at least 0), fabric_rst_n to u_resets/u_dma_sync/sync_out$_DFF_PN1_/SETN

The fixes went into the clock-tree hook for route_03:

* The shift setup miss is a fault of the shift constraints. They give
  ``fabric_rst_n`` an input delay of 4 ns and then bound its path into the
  DMA domain's synchronizer first stage with the 1 ns crossing limit, which
  no layout can meet. It was reported to the constraints' owner.
* The removal misses are real in scan shift, where the reset pins are
  clocked and reach the set pins of the reset synchronizers (87 ps at the slow
  corner, 46 ps at the fast). The functional constraints leave these checks
  out, so the repair never saw them. A chain of ten BUFx2 now stands ahead of
  each synchronizer's set pins. In the functional mode these paths keep the
  1 ns bound from the pin, which sign-off found met.
* The last flop of chains 1 to 5 also drives logic, so each scan output now
  gets a buffer of its own.
* The slow slews are on the ``test_mode`` net, which case analysis holds in
  every mode, so no repair sees it. A BUFx2 drove 34 clock-gate test enables
  with 40 fF of extracted load. Its buffers and inverters are now raised to a
  drive of 8 and kept from later sizing (from route_04 on).

5. route_03 and route_04
========================

Sign-off of route_03 (``--only slack,electrical``) cleared the removal and
scan output misses, met the functional mode with 40.5 ps of setup slack at
the slow corner and 2.6 ps of hold slack at the fast corner, and kept the
shift setup miss of the constraints. The slew misses stood at 75 pins
(446 ps), and the repair had taken the port buffer of ``fabric_rst_n`` out,
so from route_04 on the hook puts a buffer at every port that reaches several
cells. A first try of these two fixes stopped in the clock-tree step, because
the hook moved a pin of a cell that it had already marked as kept. The order
of the steps was changed.

6. Not checked
==============

The clock check (``clocks``) of route_02 was stopped unfinished after 38
minutes, to leave the machine to the whole sign-off run of route_06. Port
skew is therefore judged only in that run. Figures that touch the SRAMs rest
on their typical-only views and are estimates.
