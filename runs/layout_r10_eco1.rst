Layout run r10: release 1.1, the state crossing ECO on r9
=========================================================

Release 1.0 needed ``clk`` to be faster than ``hclk``. Its fabric reset cleared the state handshake's
request and set the acknowledge synchronizer, so a fabric reset in the cycles after a request rose could
drop a request that the core had already sampled. With a slower ``clk`` the core then took that request
after the fabric side had come out of its reset, and either loaded the pending copy while the fabric
side loaded the next set into the held word, or acknowledged the old request just after the fabric side
had raised the next one, which the fabric side then dropped unseen. The state crossing model finds both
faults, and the new testbench run finds the second at the ports of the 1.0 RTL::

    BENCH FAIL cycle 2400: bin 3 (set lost behind a cut request, at 100 MHz): expected set 3, seen set 2

The fix (``eco/rtl.patch``, the specification's State copies section) resets the fabric half of the
handshake with ``rst_n``, through a new two-flop synchronizer on ``hclk``, instead of the fabric reset,
and keeps the fabric side from raising a request while either reset is asserted. A fabric reset then
leaves a request in progress to finish, and a core reset restarts both halves together. ``rst_n`` must
now be held four ``hclk`` cycles.

How the ECO ran
---------------

Release 1.0 has no spare cells, so this is an all-layer ECO, not a metal-only one. ``make`` rebuilt
1.0's routed database from the unchanged sources, applied ``eco/rtl.patch`` and ``eco/tb.patch`` to a
copy, synthesized the copy with 1.0's script and settings, and ran the four ECO stages on the routed
database (``eco/eco.mk``, ``flow/eco_*.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Stage
     - Time
     - What it did
   * - e1 cones
     - 30 s
     - compared the two synthesized netlists at all 23,974 endpoints (register inputs, clock gate
       enables, macro inputs, outputs) in 2,048 random patterns: 7 changed (``req``, ``dirty``, both
       flops of the acknowledge synchronizer, the held word's clock gate enable) and 2 new (the
       ``rst_n`` synchronizer). Copied their cones (9 gates, 12 existing nets reused), created the two
       flops directly as scan flops on the ``hclk`` leaf of their neighbours, and removed the 7 gates
       of the old cones that nothing else read.
   * - e2 place
     - 35 s
     - removed 108 fillers around the new cells, legalized the 11 cells with every start cell locked,
       and stitched the two flops into chain 15 between two ``u_regs`` flops of the nearest link.
       Repair (sizing and buffering only, on the ECO's cells) found nothing to do: setup +40.5 ps and
       hold +14.2 ps in the flow's own timing.
   * - e3 route
     - 30 s
     - destroyed the wires of the 15 changed nets of 26 touched, and routed them incrementally. No
       antenna violation, and the router's 408 markers are exactly the release's (the notch's M4 and
       M5 end-of-line and short markers).
   * - e4 final
     - 2 min
     - wrote DEF, netlist, SPEF and GDS as the release's final stage does, timed both modes, counted
       the changes against 1.0's DEF, and compared the final netlist with the new synthesis at every
       endpoint.

The ECO took 3 minutes in all on 4 threads, after the 1.0 flow's 8 minutes to GDS. The patched copy
synthesized to 43,286 cells against 43,331 for the release; only the changed cones enter the layout.

Sign-off
--------

``make release`` on commit a40841c in a clean checkout with an empty build folder (recorded in
``runs/release_1_1.rst``) signed both levels off side by side, four threads each:

::

    SIGNOFF PASS limmat_rop_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS limmat_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  goals        cells_added 11 (at most 22), cells_removed 7 (at most 22),
                       nets_rerouted 36 (at most 44), cells_moved 0 (at most 0), cells_resized 0 (at most 0)
    PASS  bench        16 of 16 items passed       (twelve runs, state_crossing among them)
    PASS  gatesim      24 of 24 items passed       (the twelve runs on the synthesized and the final netlist)
    PASS  faults       1 of 1 items passed         (release 1.0's crossing put back fails the bench)
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed

The project's own checks passed on the ECO's layout too: scan shift through all sixteen chains
(chain 15 with 199 flops), floorplan and utilization, clock skew and insertion, the cell mix, and the
four-state check on the final netlist with ``rst_n`` released after exactly four ``hclk`` cycles. The
release's level gave exactly r9's figures against ``runs/signoff.csv``.

The ECO's frozen figures: 11 cells added (the 9 gates of the new cones and the 2 flops), 7 removed
(the old cones' ``OR2``, ``AND3``, ``AO221``, ``OA211``, ``INV`` and two ``NAND2``), none resized, none
moved, 36 nets rerouted. The ECO's targets, written from the cone before its first sign-off run, were
at most 22 added and 22 removed (twice the cone), 44 nets (four a cone cell) and none moved or resized.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 (release 1.0)
     - r10 (release 1.1)
   * - Setup slack, SS, worst of both modes
     - +55.1 ps
     - +55.1 ps
   * - Hold slack, FF
     - +11.4 ps
     - +11.0 ps
   * - Clock skew at the port registers, latency
     - 37.9 ps, 263 ps
     - 37.9 ps, 263 ps
   * - Port skew
     - 6.3 ps
     - 6.3 ps
   * - Cells in the final netlist (own cell check)
     - 54,568
     - 54,572
   * - Cell area (sign-off)
     - 8,283.5 um2
     - 8,284.4 um2
   * - Wire length
     - 412,927 um
     - 413,069 um
   * - Power, IR drop
     - 73.7 mW, 2.27%
     - 73.7 mW, 2.27%
   * - SLVT share
     - 7.0%
     - 7.0%
   * - Timed endpoints, excepted endpoints
     - 47,218, 384
     - 47,226, 388
   * - DRC markers outside the stock set
     - 0
     - 0
   * - Fill efficiency in bins
     - 96.1%
     - 96.1%
   * - Scan chain 15 (``hclk``)
     - 197 flops
     - 199 flops
   * - Testbench runs
     - 11
     - 12

The hold figure moved 0.4 ps on a released path (``ahb_haddr[2]`` to ``u_regs.data_reg[0]``), which the
ECO's repair may not touch. Every endpoint that the ECO changed has at least 18 ps of hold and 300 ps
of setup in the flow's timing.

Sign-off counts an excepted endpoint once for each path exception that covers it in each mode's slow
corner session, so an endpoint under both ``rst_n`` exceptions of the constraints' core reset group
counts four times, twice in func and twice in shift. The four extra endpoints of r10 are one pin
counted that way. The crossing exceptions cover 83 endpoints from ``hclk`` to ``clk`` and 11 back, as
in r9, and the ``rst_n`` exceptions cover three pins in each mode instead of two. In r9 ``rst_n``
reached only the reset pins of ``u_reset_sync.meta`` and ``u_reset_sync.released``. The ECO adds the
D pin of ``u_state_cdc.core_reset_sync.meta``, the first flop of the new ``rst_n`` synchronizer on
``hclk``, which the final netlist feeds from the same ``rst_n`` buffer (``rebuffer3132``):

- func, ``set_max_delay 1000``: the path from ``rst_n`` into the synchronizer is bounded to one core
  period without clock latency, as every path from ``rst_n`` is. This one was traced before.
- func, ``set_false_path -hold``: the same D pin has no hold check, because ``rst_n`` is asynchronous
  to ``hclk`` and the synchronizer's second flop absorbs a metastable sample.
- shift, ``set_max_delay 1000``: the same D pin under the same bound in scan shift mode, whose
  constraints read the same core reset group.
- shift, ``set_false_path -hold``: the same D pin without a hold check in scan shift mode, for the
  same reason as in func.

Worst paths
-----------

From the ECO's sign-off run, by ``make timing-excerpt`` on its folder. The worst setup path is the
release's own (the setup stage's coefficient multiply), untouched by the ECO.

.. list-table:: Setup, func mode at SS, five worst paths
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ns)
   * - ``u_setup.m0_d_q[3]$_DFF_P_/QN``
     - ``u_setup.m1_cd_low_q[21]$_DFF_P_/D``
     - 0.0551
   * - ``u_color.blend.g_full.g_lane[3].lane.source_q[9]$_DFF_P_/QN``
     - ``u_color.blend.g_full.g_lane[3].lane.source_product_b[13]$_DFF_P_/D``
     - 0.0552
   * - ``u_color.blend.g_full.g_lane[3].lane.source_q[9]$_DFF_P_/QN``
     - ``u_color.blend.g_full.g_lane[3].lane.source_product_b[15]$_DFF_P_/D``
     - 0.0557
   * - ``u_setup.m0_d_q[3]$_DFF_P_/QN``
     - ``u_setup.m1_cd_low_q[26]$_DFF_P_/D``
     - 0.0568
   * - ``u_color.blend.g_full.g_lane[0].lane.destination_factor_b[3]$_DFF_P_/QN``
     - ``u_color.blend.g_full.g_lane[0].lane.destination_product_c[18]$_DFF_P_/D``
     - 0.0575

The worst path has 24 cells from launch to capture and 55.7 um of routed wire on 24 nets. Parasitics: ``build/signoff_eco1/parasitics/SS.spef``, as sign-off's own func SS session read them.

.. list-table:: Hold, func mode at FF, five worst paths
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ns)
   * - ``ahb_haddr[2]``
     - ``u_regs.data_reg[0]$_SDFF_PP0_/D``
     - 0.0110
   * - ``u_raster_coarse.coef_depth_base_q[1]$_DFF_P_/QN``
     - ``u_setup.depth_acc_q[28]$_DFF_P_/SI``
     - 0.0114
   * - ``u_raster_fine.g_pixel[7].u_pixel.depth_sum_q[19]$_DFF_P_/QN``
     - ``u_raster_fine.row_depth_q[120]$_DFF_P_/SI``
     - 0.0120
   * - ``scan_in[0]``
     - ``u_raster_fine.row_edge_q[205]$_DFF_P_/SI``
     - 0.0122
   * - ``u_raster_coarse.c1_y_last_q[1]$_DFF_P_/QN``
     - ``u_stall.g_copy[2].copy_q$_SDFF_PP1_/SI``
     - 0.0125

The worst path has 3 cells from launch to capture and 24.7 um of routed wire on 4 nets. Parasitics: ``build/signoff_eco1/parasitics/FF.spef``, as sign-off's own func FF session read them.

The four timing risks of the specification read the same as in r9 (``make timing-excerpt``): stall
fan-out +303.7 and +379.7 ps, depth loop +83.6 ps, notch and resolve +159.0, +188.7 and +407.6 ps,
coefficient broadcast +70.0 and +86.8 ps.

.. image:: layout_r10.png

The picture (``make eco-picture RUN=r10``) rings the 11 cells that are not in 1.0's final DEF. Nine
lie beside ``u_state_cdc`` and ``u_regs`` at the west edge, and the ``rst_n`` synchronizer's first flop
near the ``rst_n`` pin.

Not checked or weak
-------------------

- The ECO's endpoint comparison uses 2,048 random patterns, not a proof, to choose what to copy. The
  final netlist is proved against the patched RTL's synthesis by sign-off's equiv check, and against
  the RTL by its rtl check, which rests the same 526 register-file enable points on random cycles as
  in 1.0.
- A formal run of the equivalence tool on the ECO's netlist against the patched RTL ended
  inconclusive after 11 minutes and is not used.
- Registers whose reset changed keep their release names, type suffix included
  (``u_state_cdc.req$_SDFFE_PP0P_`` is now reset by the synchronized ``rst_n``).
- The ECO's repair may not touch released paths, so the 11.0 ps of hold on ``ahb_haddr[2]`` stays.
- The ECO flow copies cones of registers, clock gate enables and outputs. A patch that adds a clock
  gate, or removes an endpoint that is not a register, stops it with an error.
- In zero-delay simulation a mix of two sets can't appear, so the bench sees the 1.0 fault as a lost
  or stale set. The model's invariant is checked in simulation by ``a_load_while_sampled``, which
  fired once in release 1.0's crossing (``make test-eco-asserts``).
- ``state_crossing`` accepts, for a bin drawn at once during a burst, any whole register state
  written in that burst; only bins after a quiet period must use one exact set. A fabric reset that
  starts after a core reset has ended, while the resend is in flight, is not among its cases.
- The SRAM views are typical only, so every path through a macro is an estimate, as in 1.0.
- Running the ECO level's own checks with release 1.1's make file printed warnings that two recipes
  for the ECO's synthesis stamp override each other. The layout was pinned then, and nothing was
  rebuilt. The make file's own synthesis rules have since become pattern rules, which give way to a
  level's own, and the commands that build 1.0 and the ECO are unchanged.
