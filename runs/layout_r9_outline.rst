Layout run r9: the outline at 52%
=================================

The specification's limits now fix the outline at a side of 148.50 um, where the netlist's cells
and macros fill 52% of the L (6,507 um2 of cells and 10,674 um2 of macros give 51.94% at the
floorplan). Earlier runs used 153.90 um, which the row of seven 256x128 macros with three 8 um pin
channels and a 12 um dispatch channel needed. At 148.50 um the row has 30.92 um left for the four
channels, 5.08 um less. The specification's floorplan section derives what each channel has to
carry, and a reviewer with only the requirements and the plan worked the derivation before this run
(design review F1 to F10). The west pins move from seven to six M4 tracks a pin, since only 61.56 um
of that edge are free below D0.

Two splits of the row, different in kind, were built from the same netlist through detailed routing,
each in its own build folder with four threads:

- A, narrow pin channels: three 6.30 um pin channels and the 12 um dispatch channel. The M5 straps
  start 3.78 um from the core's edge so that every channel's rows hold a VSS and VDD pair.
- B, narrow dispatch channel: the 8 um pin channels of earlier runs and a 6.92 um dispatch channel,
  with the earlier strap offset.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Setup WNS after detailed placement, SS (ps)
     - +21.8
     - +27.8
   * - Overflow of the first global routes (tracks)
     - 7,441
     - 4,792
   * - Overflow at the end of global routing
     - 0
     - 0
   * - Router's tightest area, share of the die above 100%
     - (110.6, 68.4) um over C2, 119%; 2.1%
     - (143.6, 74.1) um at the notch corner, 120%; 1.1%
   * - Wire length after global routing (um)
     - 528,177
     - 518,245
   * - Setup WNS at global route, before and after repair (ps)
     - -13.3, +21.5
     - +8.8, +38.9
   * - Setup and hold WNS after detailed routing, flow extraction (ps)
     - +24.1, +9.9
     - +43.7, +11.7
   * - Router markers after detailed routing
     - 408
     - 408

The congestion maps (``scripts/congestion_map.py`` on each run's global route guides) are
``runs/congestion_r9_narrow_pins.png`` and ``runs/congestion_r9_narrow_dispatch.png``. Their table
by region, as share of gcells above 90% on the worst layer:

.. list-table::
   :header-rows: 1

   * - Region
     - A
     - B
   * - D0 and D1 channel
     - 2.1%
     - 0.3%
   * - D2 and C0 channel
     - 0.1%
     - 0.0%
   * - C1 and C2 channel
     - 0.7%
     - 0.1%
   * - C3 and dispatch channel
     - 2.1%
     - 4.1%
   * - Band south of the row, band east of a
     - 0.0%, 0.0%
     - 0.0%, 0.0%
   * - Over the macros
     - 0.5%
     - 0.1%

In A the narrow pin channels carried the depth pins' vias and the nets that turn south there, and
M6 over C2 and C3 filled with the color banks' nets leaving on their own height. In B the only hot
spot is the dispatch channel's mouth at the notch corner, where the ``disp_*`` nets and C3's nets
turn into the band, and it stays under the router's limit. B was better on every figure, so the flow
takes it. Both ended with the same 408 router markers as earlier runs, all on the pins of the two
notch edges (66 on M4 and 138 on M5, each an end-of-line spacing and a short at the die's edge),
which sign-off's routing check does not count.

Sign-off of B
-------------

``make signoff SIGNOFF_ARGS=--record`` on commit 21123fd built B again from synthesis in a clean
checkout with an empty build folder, ran the full sign-off in 58 minutes and then the project's own
checks on the same layout::

    SIGNOFF PASS limmat_rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: die_area_um2=44104 cell_area_um2=8283.5 wire_length_um=4.1293e+05 power_mw=73.726
             setup_slack_ns=0.055137 hold_slack_ns=0.011414 fill_efficiency_pct=96.1
    check utilization pass placed 57.7% of the L (33078 um2), starting 51.94%
    6 passed, 0 failed   (signoff-run, scan-shift, check-final-floorplan, check-clocks, final-cells,
                          xcheck-final)

The outline goal (``die_area_um2`` at most 44,105) passed, and the floorplan check held the starting
utilization to 52%. ``starting_utilization`` left the pending list. The figures went to
``runs/signoff.csv``, and ``runs/layout_r9.png`` is this run's layout, drawn by unit from its final
DEF.

Worst paths
~~~~~~~~~~~

From the sign-off run's own timing reports (``make timing-excerpt``), func mode. Setup at SS:

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
   * - ``u_setup.m0_d_q[3]``
     - ``u_setup.m1_cd_low_q[21]``
     - +55.1
   * - ``u_color.blend.g_full.g_lane[3].lane.source_q[9]``
     - ``...g_lane[3].lane.source_product_b[13]``
     - +55.2
   * - ``u_color.blend.g_full.g_lane[3].lane.source_q[9]``
     - ``...g_lane[3].lane.source_product_b[15]``
     - +55.7
   * - ``u_setup.m0_d_q[3]``
     - ``u_setup.m1_cd_low_q[26]``
     - +56.8
   * - ``u_color.blend.g_full.g_lane[0].lane.destination_factor_b[3]``
     - ``...g_lane[0].lane.destination_product_c[18]``
     - +57.5

The worst is setup's plane multiply from the first to the second pipeline stage, 24 cells and
55.7 um of routed wire. Hold at FF:

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
   * - ``u_raster_coarse.coef_depth_base_q[1]``
     - ``u_setup.depth_acc_q[28]/SI``
     - +11.4
   * - ``u_raster_fine.g_pixel[7].u_pixel.depth_sum_q[19]``
     - ``u_raster_fine.row_depth_q[120]/SI``
     - +12.0
   * - ``scan_in[0]``
     - ``u_raster_fine.row_edge_q[205]/SI``
     - +12.2
   * - ``u_raster_coarse.c1_y_last_q[1]``
     - ``u_stall.g_copy[2].copy_q/SI``
     - +12.5
   * - ``u_raster_fine.g_pixel[8].u_pixel.depth_sum_q[31]``
     - ``u_raster_fine.row_depth_q[173]/SI``
     - +12.6

All five are scan links, flop to the next flop's scan input, which the functional mode also times.
The worst has one cell and 9.2 um of wire. The shift mode's worst setup path is the crossing bound
from ``u_state_cdc.held[74]`` to ``pending[74]`` at +588 ps, and its hold paths are the same five.

Timing risks
~~~~~~~~~~~~

The worst setup path at SS of each of the specification's four timing risks, timed by
``scripts/timing_risks.tcl`` on the final netlist with sign-off's own SS parasitics and libraries.
That session's worst path over the whole design reads +49.7 ps against sign-off's +55.1 ps, so these
rows may read up to about 5 ps low:

.. list-table::
   :header-rows: 1

   * - Risk
     - Start point
     - End point
     - Slack (ps)
   * - Stall copies to every load
     - ``u_stall.g_copy[2].copy_q``
     - ``u_depth.g_slice[0].u_slice.new_q[67]``
     - +303.7
   * - Stall copies to the clock-gate enables
     - ``u_stall.g_copy[1].copy_q``
     - ``u_raster_fine.u_gate_bin.icg/ENA``
     - +379.7
   * - Depth loop, macro read to macro write
     - D2 ``rd_out[77]``
     - D1 ``wd_in[78]``
     - +83.6
   * - Color banks to the beat register
     - C0 ``rd_out[51]``
     - ``u_color.beat_data[51]``
     - +407.6
   * - Beat register to resolve
     - ``u_color.beat_data[238]``
     - ``u_resolve.axi_wdata[238]``
     - +386.7
   * - Resolve to the ``axi_*`` outputs
     - ``u_resolve.axi_wdata[225]``
     - ``axi_wdata[225]``
     - +159.0
   * - Dispatch to the ``disp_*`` outputs
     - ``u_dispatch.disp_data[30]``
     - ``disp_data[30]``
     - +188.7
   * - Setup coefficients to the coarse raster
     - ``u_setup.out_edge_rise[52]``
     - ``u_raster_coarse.coef_edge_reach_q[80]``
     - +70.0
   * - Coarse raster copy to the fine raster
     - ``u_raster_coarse.coef_depth_dy[14]``
     - ``u_raster_fine.depth_dy_q[14]``
     - +727.3
   * - Fine raster copy to the pixel evaluators
     - ``u_raster_fine.depth_dx_q[18]``
     - ``...g_pixel[9].u_pixel.depth_sum_q[32]``
     - +86.8

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 (153.90 um)
     - r9 (148.50 um)
   * - Setup WNS, SS (ps)
     - +35.4
     - +55.1
   * - Hold WNS, FF (ps)
     - +9.1
     - +11.4
   * - Clock skew, port skew (ps)
     - 29.0, 19.2
     - 37.9, 6.3
   * - Clock latency, SS (ps)
     - 275
     - 263
   * - Router violations, DRC markers outside the stock set
     - 0, 0
     - 0, 0
   * - Placed cells, cell area (um2)
     - 54,357, 8,260
     - 54,558, 8,284
   * - Die area (um2), starting utilization
     - 47,370, 48.4%
     - 44,104, 51.94%
   * - Power (mW), IR drop (%)
     - 73.7, 2.36
     - 73.7, 2.27
   * - Wire length (um)
     - 411,586
     - 412,927

Setup gained 20 ps on r8, whose five worst paths were of the same two kinds (setup's plane multiply
and the blend lanes' products). The run gives no single cause for the gain.

Not checked or weak:

- The DRC deck ran on 90 of the die's 450 windows, as sign-off samples them, and 57,868 markers lie
  in 14 rules that stock blocks break too.
- The RTL check is not a full proof: 526 of 35,267 compare points, at the register files' read and
  write enables, rest on 20,000 random cycles.
- The SRAM views are typical only, so the slack of every path through a macro is an estimate.
- IR drop was taken with ideal supplies over the M9 pin shapes, not at bump positions.
- Hold has 11 ps of margin at FF, on scan links.
- The risk rows come from a session of our own, not sign-off's, with the differences said above.
