.. ===========================================================================
.. route_20.rst    one netlist for both revisions, second RTL freeze
.. ===========================================================================

===========================================================
Runs route_17 to route_20: one netlist, second RTL freeze
===========================================================

1. Causes
=========

Four changes came together in these runs.

* The floorplan took each revision's die from the netlist's cell area, so a
  netlist change moved the outline. The dies are now the frozen figures
  (481.68 x 120.42 um and, with 22 rows given away, 481.68 x 114.48 um).
* The B stepping must ship the base netlist. Sign-off's frozen check of
  ``tdma_b`` against the final DEF of ``tdma`` found 24,630 changes on
  route_16, all in the scan chains, which each revision stitched by its own
  placement and then reordered leaf by leaf after its own tree.
* Three RTL departures from the specification were each shown by a failing
  directed test and fixed (specification, section 10.1). The freeze
  netlist has 91,373 cells against 85,468.
* With the chains kept, the frozen check still failed on the repair's
  rebuilt cones of logic (1,200 remap cells in ``tdma``, 608 in ``tdma_b``,
  15,751 changes).

2. Runs
=======

The runs are given in the table below. Setup and hold are the slow-corner
setup and fast-corner hold of ``dma_clk``; "router" figures come from the
ECO's own extraction, "sign-off" figures from ``signoff run --only slack``
on the final DEF. Each run was made on 8 pinned threads except route_17 and
route_18 (4 and 3).

.. table:: Runs route_17 to route_20

   ======== ============================================= ================ ================
   Run      Change                                        tdma             tdma_b
   ======== ============================================= ================ ================
   route_17 frozen dies; tdma_b chains in tdma's final    placement bit-   router +2.8 ps;
            order, kept through the tree stage            identical to     frozen: logic
            (first-freeze netlist)                        route_16         fails on remaps
   route_18 second-freeze RTL (91,196 cells), repair      router +1.1 ps   router -36.9 ps
            rebuilds no logic (SKIP_PIN_SWAP)
   route_19 prefetch search registered (91,373 cells),    sign-off +17.4,  sign-off -0.04,
            every clock gate SLVT                         hold +8.1 ps     hold +11.9 ps;
                                                                           frozen passes
   route_20 clock gates whose enables still miss after    sign-off +46.3,  sign-off +28.3,
            the tree stage's repair clocked later         hold +11.7 ps    hold +12.4 ps;
                                                                           frozen passes
   ======== ============================================= ================ ================

3. Findings
===========

Remap. route_17 placed ``tdma_b`` with the chains of ``tdma``, and at
placement the frozen check passed with 0 changes. After routing it failed
again on cells named ``remap*``: the repair rebuilds cones of logic, and it
rebuilds different cones in each revision. ``SKIP_PIN_SWAP`` (and
``-skip_pin_swap`` in the ECO) keeps the repair to sizing, buffering and
cloning. From route_19 on the frozen check of ``tdma_b`` passes all four
items (logic, pin order, pins with the north pins excepted, no unused
exception).

Prefetch search. route_18 missed setup on ``tdma_b`` by 36 ps from the
prefetch buffer's entries to the tag RAM address, through the eight-entry
compare and priority chain that the rule 14 fix had put in the lookup. The
search now ends in registers and drops the passed entries a cycle later
(commit 4f729aa); at ideal clocks the path went from +23 to +171 ps.

Clock gates. The issuer's W, skid and scratchpad-write gates take their
enables from input ports (``axi_wready``, ``spw_ready``). A gate hangs on a
trunk tap, about 320 ps ahead of the registers' mean, from which the port
budget counts, so these enables had about 150 ps. In route_18 the W gate
missed by 18.6 ps on ``tdma_b``. SLVT gates (setup 44 ps instead of 70 ps)
brought route_19 to -0.04 ps, from ``spw_ready`` to the skid gate. In
route_20, ``flow/clock_gate_delay.tcl`` gives a gate whose enable still has
less than 20 ps after the tree stage's repair a BUFx2 in front of its clock
pin, where the registers behind it launch with 60 ps to spare; hold repair
follows. It delayed one gate of ``tdma`` and eight of ``tdma_b``. The
registers behind the skid and scratchpad-write gates launch with 116 to
544 ps of setup, so the delay costs them nothing.

Some lines of the sign-off slack report of route_19, ``tdma_b``::

    FAIL  slack        44 of 45 items passed, 530 s
          fail setup/func/SS: -4.1e-05 ns (at least 0), spw_ready to
          u_issuer/u_skid_gate/u_icg/ENA; 1 of 53712 endpoints miss

and of route_20::

    tdma    PASS  slack  45 of 45 items passed  setup_slack_ns=0.046308 hold_slack_ns=0.011688
    tdma_b  PASS  slack  45 of 45 items passed  setup_slack_ns=0.028285 hold_slack_ns=0.012413
    tdma_b  PASS  frozen  4 of 4 items passed

4. Result
=========

The figures of route_20 are given in the table below, from the stage
reports and ``scripts/port_skew.tcl`` on the final netlists.

.. table:: route_20

   ================================ ================ ================
   Figure                           tdma             tdma_b
   ================================ ================ ================
   starting utilization             43.3%            46.9%
   cells at the end                 114,002          117,097
   cell area                        17,901.0 um2     18,161.1 um2
   hold buffers                     9,337            10,846
   congested gcell edges            142              313
   dma_clk mean insertion, slow     432.6 ps         482.6 ps
   port registers from the mean     -22.2 to +21.4   -25.8 to +36.2
   (slow)                           ps               ps
   port registers from the mean     -25.6 to +23.8   -16.0 to +23.2
   (fast)                           ps               ps
   ================================ ================ ================

Not met: one port register of ``tdma_b``,
``u_walker/u_read.queue_row[0][35]``, lies 36.2 ps after the mean at the
slow corner against the plan's 30 ps (sign-off allows 50 ps). The routed
tree repair undid its ``dma_clk`` round on ``tdma_b`` (setup -15.2 ps), and
the late-subtree step found no series buffer above the register. The
starting utilization of ``tdma``, 43.3%, lies 0.3 points above the band of
42% +-1 because the die is frozen and the second-freeze netlist is 3% larger.
Both are listed in ``signoff/pending``. Congestion rose with the netlist
(route_16: 85 and 93 gcell edges), by one to three tracks, and the router
left no violation. With the first-freeze netlist, ``tdma_b`` with the chains
of ``tdma`` (route_17) took 9,377 hold buffers against 9,964 with its own
(route_16), and the router's setup after the ECO was +2.8 ps against
+25.7 ps; the placements differ in more than the chains, so the setup figure
does not isolate their cost.
