.. ===========================================================================
.. route_16.rst    dma_clk trunk along the long axis
.. ===========================================================================

=====================================
Run route_16: dma_clk trunk
=====================================

1. Cause
========

Up to route_15 the tree builder built the whole ``dma_clk`` tree from the
south pin. Its top levels followed its own estimate of the subtrees below,
and one of them came out 32 ps late once routed (route_15). The ECO's
late-subtree step brought that subtree forward, at a cost in setup on the
input paths into it. The specification's clocking section plans a balanced
trunk along the long axis with the builder's leaves below it.

2. Change
=========

``flow/clock_trunk.tcl``, sourced at the end of ``flow/cts_pre.tcl``, builds
the trunk before the tree builder runs. It is a binary tree of buffers on the
core's middle row: the root at the middle, two buffers at a quarter and
three quarters of the core width, and four taps at the odd eighths. Each of
the 7,877 sinks on the clock net (registers and clock gates) moves to the tap
above its column. Legalization moves a buffer whose place falls on a macro
to the nearest free row. The buffers and the inner nets are then kept from
the builder and the repairs, which build and size the leaves on the four tap
nets. The ECO's late-subtree step stays in the flow, and it found nothing to
do on either revision.

The trunk was judged with the tree built on the placed database, and then
to the end of the ECO, against the same placement. The table below gives the
tries on ``tdma``. In the try with free inner nets the builder kept the
buffers but put buffers of its own on the trunk's nets, so that the trunk
was no longer the script's.

.. table:: Trunk tries on tdma

   ============================== ============ ============ ============ =========
   Trunk                          Tree skew    Port regs,   Port regs,   ECO setup
                                  (builder)    slow, routed fast, routed slow
   ============================== ============ ============ ============ =========
   none (route_15, with the       23.7 ps      26.5 ps      20.0 ps      17.0 ps
   late-subtree step)
   8 taps, inner nets free        18.3 ps      not routed   not routed   not routed
   8 taps, inner nets kept        57.7 ps      10.9 ps      12.7 ps      2.5 ps
   4 taps, inner nets kept        24.1 ps      20.4 ps      22.1 ps      16.7 ps
   ============================== ============ ============ ============ =========

With eight taps the trunk has four levels and the leaves below each tap
are shallow, and the routed tree repair of the ECO evened them out. Setup on
the slow corner was left at 2.5 ps, where sign-off has read about 4 ps more
than the ECO. With four taps the port registers stay well inside 30 ps and
setup keeps the margin of route_15, so the flow uses four.

3. Result
=========

The figures before and after are given in the table below. Port-register
skew comes from ``scripts/port_skew.tcl`` on the final netlist and SPEF, and
the ECO's slack from its log (extracted wires). Hold buffers count those of
the tree stage and the ECO together.

.. table:: route_15 and route_16

   ============================== ============ ============ ============ ============
   Figure                         tdma         tdma         tdma_b       tdma_b
                                  route_15     route_16     route_12     route_16
   ============================== ============ ============ ============ ============
   port-register skew, slow       26.5 ps      20.4 ps      25.9 ps      15.8 ps
   port-register skew, fast       20.0 ps      22.1 ps      25.4 ps      13.7 ps
   mean insertion, slow           424.8 ps     452.0 ps     466.2 ps     463.4 ps
   mean insertion, fast           231.8 ps     248.7 ps     252.1 ps     251.1 ps
   tree depth (builder)           8 to 11      7 to 10      8 to 11      7 to 10
   ECO setup slack, slow          17.0 ps      16.7 ps      19.5 ps      25.7 ps
   ECO hold slack, fast           12.5 ps      12.4 ps      12.5 ps      12.4 ps
   hold buffers                   10,960       9,723        11,667       9,964
   cells                          110,015      108,715      111,857      110,691
   cell area                      17,618.4 um2 17,369.9 um2 17,696.2 um2 17,504.8 um2
   ============================== ============ ============ ============ ============

Global routing left no overflow and the router no violation on either
revision. The stage report, which times the routed database on global-route
estimates rather than extracted wires, reads -11.6 ps (tdma) and -11.7 ps
(tdma_b) of setup at the slow corner, the figures in the run table; the
sign-off figures are +24.9 ps and +23.7 ps. The final picture is
``runs/tdma_final.png`` and the trunk's is ``runs/tdma_clock.png``
(``make handoff``). The run was made on 8 pinned threads, from the floorplan to the
GDS in 3 min 49 s (tdma) and 3 min 26 s (tdma_b). Sign-off figures of the
new layouts are in the sign-off records.
