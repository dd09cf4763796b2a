.. ===========================================================================
.. route_21.rst    two-row core inset, late port registers, reset chains
.. ===========================================================================

====================================================================
Run route_21: two-row core inset, late port registers, reset chains
====================================================================

1. Causes
=========

Two own checks failed on route_20, whose layouts release 1.0 carries. The
starting utilization of ``tdma`` was 43.3% against 42% +-1, and one port
register of ``tdma_b`` arrived 36.2 ps after the registers' mean at the
slow corner against the plan's 30 ps.

The die of each revision is frozen, but the core was inset from it by four
rows (1.08 um) on every side. With two rows (0.54 um) the core grows from
56,708 to 57,355 um2 in the base and from 53,860 to 54,500 um2 in the
B stepping, and nothing in the margin needs the other two rows: the pins
sit on the die edge on M4 to M7, and the grid has no ring.

2. Changes
==========

* ``FP_CORE_MARGIN`` is 0.54 um. The strap offsets of ``flow/pdn.tcl`` now
  count from the die corner, so every strap and the bump points of the
  sign-off settings stay where they were. One VDD strap on M9 is added at
  the east edge (89 a rail), and in ``tdma_b`` one VDD strap on M8 at the
  north edge.
* ``flow/clock_late.tcl`` has a third step: a port register still beyond
  the limit after the first two takes its clock from the input net of its
  leaf buffer, if that net lies within the limit at both corners.
* ``flow/cts_post.tcl`` gives the set net of each synchronizer stage its
  own delay chain. A first build with the new inset failed sign-off's
  removal check in shift, from ``fabric_rst_n`` to
  ``u_resets/u_dma_sync/sync_meta``, by 7 ps (SS), 22 ps (TT) and 31 ps
  (FF): placement had split that synchronizer's set net, and the chain went
  only to the net of ``sync_out``.

Step 3 of ``clock_late.tcl`` moved 30 port registers of ``tdma``
(``u_issuer`` and ``u_staging``, all under trunk tap ``clock_trunk_2_3``),
which arrived 33.6 to 37.1 ps after the mean at the slow corner and 12.7
to 15.1 ps after it at the fast corner. The input nets of their leaf
buffers lay 8.9 to 11.5 ps before the mean at both corners. It moved none in
``tdma_b``, whose port registers now lie within 16 ps.

3. Results
==========

The figures are given in the table below. Setup and hold are sign-off's
(``signoff run --only slack`` on the final DEFs, 45 of 45 items on both);
the router's figures come from the ECO's own extraction, the spread from
``scripts/port_skew.tcl`` and utilization from
``scripts/check_utilization.py``.

.. table:: route_20 against route_21

   ================================ ================ ================ ================ ================
   Figure                           tdma route_20    tdma route_21    tdma_b route_20  tdma_b route_21
   ================================ ================ ================ ================ ================
   starting utilization             43.3%            42.6%            47.0%            46.1%
   placed utilization               45.2%            44.4%            49.1%            48.2%
   setup, func SS (sign-off)        +46.3 ps         +29.2 ps         +28.3 ps         +22.0 ps
   hold, func FF (sign-off)         +11.7 ps         +10.4 ps         +12.4 ps         +8.9 ps
   removal, shift FF (sign-off)     passed           +55.0 ps         passed           +78.0 ps
   setup after the ECO (router)     +39.3 ps         +22.9 ps         +16.1 ps         +13.9 ps
   gcell edges over capacity        142              40               313              376
   router violations                0                0                0                0
   cells at the end                 114,002          116,499          117,097          117,782
   dma_clk mean insertion, slow     432.6 ps         462.6 ps         482.6 ps         486.9 ps
   port registers from the mean,    -22.2 to +21.4   -25.4 to +22.8   -25.8 to +36.2   -15.9 to +15.3
   slow (ps)
   port registers from the mean,    -25.6 to +23.8   -19.3 to +16.2   -16.0 to +23.2   -14.5 to +12.0
   fast (ps)
   ================================ ================ ================ ================ ================

The gcell edges over capacity are the global route's last count
(GRT-9010), those of route_20 as its record gives them. Every one still has
free tracks, and the router left no violation on either revision. The frozen check of ``tdma_b`` against the
final DEF of ``tdma`` passed 4 of 4 items, and the floorplan check passed on
both placements.

The new inset moves 2,572 of the 2,745 pins of each revision by up to
0.576 um along their edge. Edges, layers and order are unchanged, and the
views in ``views/`` were written again.

Some lines of sign-off's slack report of the first build, ``tdma``::

    FAIL  slack        42 of 45 items passed, 591 s
          fail removal/shift/FF: -0.030951 ns (at least 0), fabric_rst_n to
          u_resets/u_dma_sync/sync_meta$_DFF_PN1_/SETN; 1 of 6 endpoints miss

and of route_21::

    PASS  slack        45 of 45 items passed, 564 s          (tdma)
    PASS  slack        45 of 45 items passed, 578 s          (tdma_b)
    PASS  frozen       4 of 4 items passed, 177 s            (tdma_b)

Setup at the slow corner is 17 ps lower on ``tdma`` and 6 ps lower on
``tdma_b`` than on route_20. The worst path of both revisions runs through
the walker's address adders: ``u_walker/u_write.u_rows.plane_addr[0]`` to
``row_addr[45]`` on ``tdma`` (+29.2 ps), and ``u_walker/u_read.stride3[0]``
to ``u_rows.cube_addr[43]`` on ``tdma_b`` (+22.0 ps). The next paths of
``tdma`` (+34.7 and +41.9 ps) come from ``axi_wready`` and ``spw_ready``,
the latter into a moved port register (``u_issuer/commit_ptr[8]``). The
clocks, IR-drop, DRC and LVS checks of these layouts were left to the whole
runs of signoff_10, where they passed.
