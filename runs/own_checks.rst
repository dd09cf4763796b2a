.. ===========================================================================
.. own_checks.rst    the project's own sign-off scripts seen to fail
.. ===========================================================================

===========================================
Own sign-off scripts: first runs and misses
===========================================

1. Scripts and layout
=====================

Three scripts cover the targets that the sign-off command does not measure
in the form that the plan asks for. They were run on copies of the current
results of ``tdma`` and ``tdma_b``, taken into ``build/own_checks/`` because
the flow was being run again at the same time.

The scripts and the layout that each one reads are given in the table below.

.. table:: Scripts and their inputs

   ======================= ============================================ ===================================
   Script                  Figure                                       Layout read
   ======================= ============================================ ===================================
   check_utilization.py    standard-cell area over the core less macros placed DEF and the kit LEFs
   check_vt_share.py       share of SLVT cells, at most 35%             final netlist or a DEF
   port_skew.tcl           insertion delay, port registers to the mean  final netlist, SPEF, functional SDC
   ======================= ============================================ ===================================

Taps, fill and decaps (LEF classes ``CORE WELLTAP`` and ``CORE SPACER``) are
left out of both cell counts. Tie cells are counted as logic.

The utilization band runs from 2 points under to 6 points over the target.
The target is a starting figure, set by the floorplan for the synthesized
netlist. Placement adds timing repair buffers and upsizes cells, so the
placed figure may rise a few points, while sizing down can take away at most
one or two. ``signoff-own`` holds the placed DEF of each revision to it.

2. Figures on the current layout
================================

The layout is that of the run whose final netlist, SPEF and GDS were written
at 05:27 UTC; its final DEF is the sign-off command's export of the same
database (the flow's own ``6_final.def`` had been removed by the new run). The
``tdma_b`` revision was only placed.

.. table:: Figures on the current layout

   ======================== =============================== ============= ========
   Check                    Layout                          Figure        Verdict
   ======================== =============================== ============= ========
   utilization, tdma        2_floorplan.def                 41.9%         pass
   utilization, tdma        3_place.def                     43.9%         pass
   utilization, tdma        6_final.def                     47.9%         pass
   utilization, tdma_b      2_floorplan.def                 45.7%         pass
   utilization, tdma_b      3_place.def                     47.8%         pass
   SLVT share, tdma         6_final.v                       1.9%          pass
   SLVT share, tdma_b       3_place.def                     7.2%          pass
   port skew, dma_clk       6_final.v, slow corner          32.6 ps       fail
   port skew, dma_clk       6_final.v, fast corner          18.8 ps       pass
   port skew, fabric_clk    6_final.v, slow corner          1.8 ps        pass
   port skew, fabric_clk    6_final.v, fast corner          3.1 ps        pass
   ======================== =============================== ============= ========

The ``dma_clk`` tree of this layout misses the 30 ps at the slow corner.
Its 23,834 registers arrive from 380.7 to 436.1 ps around a mean of 399.8 ps,
and 22 of the 2,849 port registers lie more than 30 ps from it, the farthest
(``u_issuer/skid_full``) 32.6 ps late. At the fast corner the farthest lies
18.8 ps from the mean. The run's lines are given below.

::

   clock       corner  count registers      min     mean      max   min-mean max-mean
   dma_clk     slow   23834 all          380.7    399.8    436.1     -19.1   +36.3
   dma_clk     slow    2849 on ports     380.7    392.5    432.3     -19.1   +32.6   FAIL
               farthest port register u_issuer/skid_full$_SDFF_PP0_, 32.6 ps from the mean; 22 over the limit
   PORT SKEW FAIL: 1 clocks with port registers over 30.0 ps from the mean at slow

3. Runs on bad inputs
=====================

Each script was run on a scratch copy made wrong on purpose, and on a file
that does not exist. Every one of them failed, as the table below shows.

.. table:: Runs on bad inputs

   ==================== ====================================================== ============================================================= ======
   Script               Bad input                                              Result                                                        Status
   ==================== ====================================================== ============================================================= ======
   check_utilization.py 3_place.def with the top 20% of the rows removed       ``UTILIZATION CHECK FAIL: 63.9% lies outside 40 to 48%``      1
   check_utilization.py 3_place.def cut off at 20 MB                           ``has no END DESIGN and may be cut short``                    2
   check_utilization.py a DEF that does not exist                              ``No such file or directory``                                 2
   check_vt_share.py    6_final.v with every second RVT logic cell made SLVT   ``VT SHARE CHECK FAIL: SLVT is 48.1% of the cells, over 35%`` 1
   check_vt_share.py    6_final.v with a statement that is no declaration      ``unparsed statement garbage statement here``                 2
   check_vt_share.py    6_final.v cut off at 12 MB                             ``does not end with endmodule and may be cut short``          2
   check_vt_share.py    3_place.def cut off at 20 MB                           ``has no END DESIGN and may be cut short``                    2
   check_vt_share.py    a netlist that does not exist                          ``No such file or directory``                                 2
   port_skew.tcl        SDC copy that derates one leaf clock buffer by 4, fast ``dma_clk fast ... 61.8 ps from the mean; 8 over the limit``  1
   port_skew.tcl        6_final.v with one port register on the clock root     ``leaves 2 loaded nets without parasitics``                   2
   port_skew.tcl        a netlist that does not exist                          ``PORT SKEW ERROR: ... is missing or empty``                  2
   ==================== ====================================================== ============================================================= ======

The derated leaf (``clkbuf_leaf_13_u_issuer__11089_``) drives eight port
registers of ``axi_wdata``, which then arrive 61.8 ps after the mean at the
fast corner, where the unchanged layout passes with 18.8 ps. A first attempt,
which swapped that leaf buffer for a ``BUFx2`` in a netlist copy, did not
move any register past the limit and passed. The register moved onto the
clock root is caught before the skew is measured, because its net no longer
matches the SPEF. The logs of these runs are kept in ``build/own_checks/runs/``.

4. Not run
==========

The ``signoff-own`` and ``signoff`` targets were not run as a whole, since
the flow and the whole sign-off were running at the same time. The
utilization and Vt share steps were run through a copy of the make text
against the copied results. The port skew of ``tdma_b`` was not measured,
because that revision had not been routed.
