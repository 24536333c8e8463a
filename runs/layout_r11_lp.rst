Layout run r11: release 1.2, power and area recovery in a new layout of release 1.1
=====================================================================================

Release 1.1's layout (r10) clocked every SRAM macro in every cycle and spent 6,716 hold buffers, 4,393
of them on scan links alone, because the chains were stitched by location before the clock tree
existed. r11 is a new layout of 1.1's design with each macro clock pin behind a clock gate
(``lp/rtl.patch``, the specification's Memories section), the chains stitched after the tree by clock
leaf, the kit's hold cells, a hold margin from the measured gap, flavour swaps after routing and 520
spare cells. It keeps release 1.0's outline, pins and pin order. The plan, with the expected saving of
each lever, is in ``doc/recovery.rst``, and the layout is described in the specification's Release 1.2
layout section.

How the run went
----------------

``make lp-gds`` builds the level in ``build/limmat_rop_lp``: a patched copy of the sources
(``eco/rtl.patch``, ``eco/tb.patch``, ``lp/rtl.patch``), synthesis with 1.0's script, stages 1 to 6 with
1.0's scripts, and stages 7 to 17 from ``flow/lp/``. The flow takes about 5 minutes on 4 threads.

The first layout with the gates (r11a, flow of commit 5d4850a) met the power, area, setup and hold
goals at sign-off, checked on a copy with the placement, slack, power and clocks groups (the goals
check itself could not judge the bench's figures without the bench): setup +34.2 ps, hold +9.7 ps,
62.23 mW, 7,958.9 um2 of cells. It failed the project's clock check against release 1.1. The ``hclk`` tree of the new
placement reached its port registers 28.9 ps earlier than 1.1's at SS and 11.4 ps earlier at FF, over
the 10 ps that the top's balanced tree allows, while ``clk`` stayed within 7 ps. Setup was also thin
(26.8 ps in the flow against 45 ps aimed at).

Two changes went into r11 (commit d9aabf7). Two ``BUFx4f`` buffers stand between the ``hclk`` port and
its tree's root, which moves the port registers by about 31 ps at SS and 18 ps at FF. Setup is
repaired with 20 ps in hand instead of 1.0's 10 ps, since the first layout ended 20 ps under its aim.
The clock check then read::

    check port_clock_clk_slow pass: 685 port registers, mean 265.9 ps against 258.1 ps over 684 on build/limmat_rop_eco1/e4_final, +7.8 ps
    check port_clock_clk_fast pass: 685 port registers, mean 161.7 ps against 156.6 ps over 684 on build/limmat_rop_eco1/e4_final, +5.1 ps
    check port_clock_hclk_slow pass: 116 port registers, mean 171.6 ps against 169.6 ps over 116 on build/limmat_rop_eco1/e4_final, +2.0 ps
    check port_clock_hclk_fast pass: 116 port registers, mean 103.0 ps against 96.5 ps over 116 on build/limmat_rop_eco1/e4_final, +6.5 ps

No third attempt was needed. The figures below come from ``make signoff-lp`` on the layout built from
commit d9aabf7 (``build/signoff_lp``, sign-off 1.6d, 58 minutes on 4 threads): 30 checks passed, record
not yet written. The release run on commit 522c1b1 rebuilt the level from a clean checkout and signed
it off with the record written (``runs/release_1_2.rst``).

.. list-table:: Stages of r11 (flow's own timing)
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Result
   * - synthesis
     - 43,316 cells, 124 clock gates, 13 of them in front of the macro clock pins
   * - 8 spares
     - 400 gates, 40 flops and 80 ties in 40 groups, 56.8 um2; largest legalizing move 6.6 um
   * - 10 clock trees
     - every macro pin driven by a ``BUFx12f`` from its own ``ICGx2``; the gates hung on the register
       tree by 1.0's arrival tuning, measured at the macro pin through gate and buffer: -13.3 to
       +14.0 ps from the register mean at SS; 1,043 clock buffers with the two ``hclk`` root buffers
   * - 11 scan stitch
     - 15 chains of 718 or 717 flops on ``clk`` and 199 on ``hclk``, 802 leaf changes in all over 10,968
       flops, the 40 spare flops left off
   * - 12 repair behind the trees
     - setup +33.1 ps, hold +12.7 ps; 805 hold cells (HB1 543, HB2 47, HB3 136, HB4 77, BUFx2 2)
   * - 13 global route
     - setup +31.0 ps, hold +13.1 ps, no overflow at the end; 1,522 hold cells (HB1 1,462, HB2 14,
       BUFx2 46); sizing down found nothing above its 45 ps floor
   * - 15 detailed route
     - the router's 408 markers, the same set as r9 and r10 (end-of-line spacing and shorts on the
       notch-edge pins of M4 and M5), no antenna violation
   * - 16 flavour swaps
     - 1,572 cells one flavour slower (SLVT 2,898 to 2,445, LVT 8,258 to 7,592); setup +32.6 ps and
       hold +10.0 ps before and after
   * - 17 final
     - setup +32.6 ps at SS, hold +10.0 ps at FF; 50,648 cells, 7,954.8 um2

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r10 (release 1.1)
     - r11 (release 1.2)
     - Goal
   * - Power
     - 73.73 mW
     - 62.25 mW
     - 65.0 mW at most
   * - Cell area
     - 8,284.4 um2
     - 7,954.8 um2
     - 8,050 um2 at most
   * - Setup slack at SS
     - +55.1 ps
     - +39.2 ps
     - 30 ps at least
   * - Hold slack at FF
     - +11.0 ps
     - +12.2 ps
     - 8 ps at least
   * - Blend lanes, workload cycles
     - 4, 26,670
     - 4, 26,670
     - 4 at least, 26,670 at most
   * - In-bin fill rate
     - 96.1%
     - 96.1%
     - 90% at least
   * - Placed cells
     - 54,562
     - 50,638
     -
   * - Wire
     - 413,069 um
     - 407,004 um
     -
   * - Clock skew, port skew
     - 37.9 ps, 6.3 ps
     - 35.6 ps, 16.3 ps
     - port skew 30 ps at most
   * - Clock power
     - 3.00 mW
     - 3.02 mW
     -
   * - IR drop
     - 2.27%
     - 2.02%
     - 3% at most
   * - SLVT share
     - 7.0%
     - 4.8%
     - 28% at most

Census
~~~~~~

Counted by ``make census`` from each run's final netlist and its sign-off power table (typical
corner, the workload run). The total power includes 24.60 mW of the specification's macro figures,
which sign-off adds and the table does not hold. The census counts the ``load_slew`` buffers as repair
and the reset synchronizer's flops and ties with the rest, so its r10 rows differ from the figures
that the release 1.2 work started from by those 27 cells.

.. list-table::
   :header-rows: 1

   * - Class
     - r10 cells
     - r10 um2
     - r10 mW
     - r11 cells
     - r11 um2
     - r11 mW
   * - Flops
     - 10,970
     - 4,000
     - 4.55
     - 10,970
     - 4,000
     - 4.54
   * - Logic, clock gates included
     - 31,667
     - 3,262
     - 3.63
     - 32,275
     - 3,327
     - 3.64
   * - of which macro clock gates
     - 0
     - 0
     - 0
     - 13
     - 4
     - 0.03
   * - Spare cells
     - 0
     - 0
     - 0
     - 520
     - 57
     - 0.04
   * - Hold buffers
     - 6,716
     - 532
     - 0.55
     - 2,327
     - 145
     - 0.20
   * - Other repair and port buffers
     - 4,135
     - 309
     - 0.99
     - 3,501
     - 253
     - 0.88
   * - Clock tree
     - 1,074
     - 182
     - 2.85
     - 1,045
     - 173
     - 2.84
   * - Macros, by their views
     - 10
     - 10,674
     - 36.55
     - 10
     - 10,674
     - 25.51
   * - Macros, the specification's figures
     -
     -
     - 24.60
     -
     -
     - 24.60
   * - Total
     - 54,572
     - 8,284 of cells
     - 73.73
     - 50,648
     - 7,955 of cells
     - 62.25

.. list-table:: Hold buffers by load, each chain of hold buffers followed to its end loads
   :header-rows: 1

   * - Loads
     - r10 buffers
     - r10 um2
     - r11 buffers
     - r11 um2
   * - Scan inputs alone
     - 4,393
     - 333
     - 452
     - 27
   * - Scan and functional pins
     - 245
     - 20
     - 15
     - 1
   * - Functional pins only
     - 2,078
     - 179
     - 1,860
     - 117

In r11 2,278 of the 2,327 hold buffers are the kit's HB cells (HB1 2,004, HB2 61, HB3 136, HB4 77) and
49 are ``BUFx2`` cells that repair also chose.

Power by macro
~~~~~~~~~~~~~~

Sign-off charges each macro clock pin at the activity of a gate-level run of the workload on the final
netlist. The clocked duty is the pin's toggle rate over that of ``clk``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - r10 mW
     - r11 mW
     - Clocked duty in r11
   * - Color banks 0 to 3
     - ``clk``
     - 2.85 to 2.89
     - 1.51 to 1.54
     - 0.498 to 0.502
   * - Depth banks 0 to 2
     - ``clk``
     - 2.83 to 2.84
     - 1.66 to 1.67
     - 0.566
   * - Reorder colors 0 and 1
     - ``rclk``, ``wclk``
     - 5.53
     - 4.81
     - 0.886, 0.846
   * - Reorder metadata
     - ``rclk``, ``wclk``
     - 5.51
     - 4.79
     - 0.886, 0.846
   * - All ten
     -
     - 36.55
     - 25.51
     -

Levers against the plan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lever
     - Expected
     - Measured
   * - Macro clock gates
     - -11.0 mW at the macros, +0.4 mW and +4 um2 for gates and buffers
     - -11.04 mW at the macros; the gates take 0.03 mW and 4 um2, and their three extra buffers
       (one per register file) sit in the clock tree row
   * - Chains ordered by clock leaf
     - -0.3 mW, -300 um2
     - scan-only hold buffers 4,393 to 452 (333 to 27 um2), mixed 245 to 15; about -0.1 mW
   * - The kit's hold cells, 13 ps margin
     - -0.05 mW, -70 um2
     - functional hold buffers 2,078 to 1,860 (179 to 117 um2), -0.26 mW
   * - Power recovery after routing
     - -0.5 mW, -40 um2
     - sizing down at global route found nothing, since setup there was 31.0 ps against its 45 ps
       floor; 1,572 flavour swaps cut leakage at SS from 1.60 to 1.57 mW in the flow's estimate and
       changed nothing visible at the typical corner
   * - Spare cells
     - +0.05 mW, +57 um2
     - +0.04 mW, +57 um2

Timing risks
------------

The specification's four risks, worst setup path at SS, timed by ``make timing-excerpt`` on each run's
own sign-off parasitics in a session of our own (it matched sign-off's worst path exactly on both
runs). Margin given away for power shows here.

.. list-table::
   :header-rows: 1

   * - Risk
     - r10 (ps)
     - r11 (ps)
     - r11 path
   * - 1a stall copies to every load
     - +303.7
     - +229.5
     - ``u_stall.g_copy[2].copy_q`` to ``u_depth.g_slice[2].u_slice.new_q[64]``
   * - 1b stall copies to clock-gate enables
     - +379.7
     - +301.1
     - ``u_stall.g_copy[2].copy_q`` to ``u_raster_fine.u_gate_f1``
   * - 2 depth loop
     - +83.6
     - +82.1
     - D2 ``rd_out[2]`` to D0 ``wd_in[4]``
   * - 3a color macros to the beat register
     - +407.6
     - +470.5
     - C0 ``rd_out[98]`` to ``u_color.beat_data[98]``
   * - 3b beat register to resolve
     - +386.7
     - +386.5
     - ``u_color.beat_data[145]`` to ``u_resolve.axi_wdata[145]``
   * - 3c resolve to the ``axi_*`` outputs
     - +159.0
     - +142.5
     - ``u_resolve.axi_bready`` to ``axi_bready``
   * - 3d dispatch to the ``disp_*`` outputs
     - +188.7
     - +209.9
     - ``u_dispatch.disp_data[56]`` to ``disp_data[56]``
   * - 4a setup coefficients to the raster
     - +70.0
     - +62.3
     - ``u_setup.out_edge_rise[51]`` to ``u_raster_coarse.coef_edge_reach_q[80]``
   * - 4b coarse raster to the fine raster
     - +727.3
     - +714.7
     - ``u_raster_coarse.coef_depth_dy[23]`` to ``u_raster_fine.row_tile_x_q[0]`` (scan input)
   * - 4c fine raster copy to the pixel evaluators
     - +86.8
     - +52.0
     - ``u_raster_fine.depth_dx3_q[6]`` to ``g_pixel[3].u_pixel.depth_sum_q[33]``

The depth loop kept its slack with a gate on each bank. The stall paths lost about 75 ps, which leaves
them over 200 ps, and the broadcast into the pixel evaluators lost 35 ps to the new placement. The
macros' gate enables, timed in the same kind of session on the same parasitics, have +76.1 ps
(reorder color writes, from ``u_rob.return_tag_q``) to +622.0 ps at SS, and 221 ps or more of hold at
FF.

Worst paths
-----------

.. list-table:: Setup, func mode at SS, five worst paths
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ns)
   * - ``u_color.blend.g_full.g_lane[2].lane.source_factor_q[1]$_DFF_P_/QN``
     - ``u_color.blend.g_full.g_lane[2].lane.source_product_b[29]$_DFF_P_/D``
     - 0.0392
   * - ``u_color.blend.g_full.g_lane[2].lane.source_factor_q[1]$_DFF_P_/QN``
     - ``u_color.blend.g_full.g_lane[2].lane.source_product_b[31]$_DFF_P_/D``
     - 0.0404
   * - ``u_color.blend.g_full.g_lane[2].lane.source_factor_q[1]$_DFF_P_/QN``
     - ``u_color.blend.g_full.g_lane[2].lane.source_product_b[30]$_DFF_P_/D``
     - 0.0422
   * - ``u_color.blend.g_full.g_lane[2].lane.source_factor_q[1]$_DFF_P_/QN``
     - ``u_color.blend.g_full.g_lane[2].lane.source_product_b[27]$_DFF_P_/D``
     - 0.0424
   * - ``u_setup.m1_phase_q[0]$_DFF_P_/QN``
     - ``u_setup.area_zero_q$_SDFFE_PP0P_/D``
     - 0.0431

The worst path has 25 cells from launch to capture and 50.7 um of routed wire on 25 nets. Parasitics:
``build/signoff_lp/parasitics/SS.spef``, as sign-off's own func SS session read them.

.. list-table:: Hold, func mode at FF, five worst paths
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ns)
   * - ``prim_data[2]``
     - ``u_prim_in.word0_q[2]$_DFF_P_/D``
     - 0.0122
   * - ``prim_data[1]``
     - ``u_prim_in.word0_q[1]$_DFF_P_/D``
     - 0.0128
   * - ``prim_data[31]``
     - ``u_prim_in.word1_q[31]$_DFF_P_/D``
     - 0.0129
   * - ``u_setup.g_back[0].entry_q[13]$_DFF_P_/QN``
     - ``u_setup.g_back[3].entry_q[13]$_DFF_P_/SI``
     - 0.0131
   * - ``u_setup.m0_b_q[11]$_DFF_P_/QN``
     - ``u_setup.m0_b_q[10]$_DFF_P_/SI``
     - 0.0131

The worst path has 1 cell from launch to capture and 101.5 um of routed wire on 2 nets. Parasitics:
``build/signoff_lp/parasitics/FF.spef``. The shift mode's worst hold paths are the same five.

The hold margin
~~~~~~~~~~~~~~~

Repair aimed at 13 ps on estimated wires. The final stage read +10.0 ps on its own extraction and
sign-off +12.2 ps, on input port paths into ``u_prim_in`` whose port buffer drives about 100 um of wire.
In r11a the same kind of path read +27.5 ps on global route estimates and +7.0 ps on the flow's
extraction after routing, and sign-off +9.7 ps. The flow's final extraction thus reads hold 2 to 3 ps
below sign-off here, where r9's read 0.3 ps below; the gap that sets the margin is the one from the
repair's estimate to sign-off, 0.8 ps in r11 (13 ps aimed at, 12.2 ps read), against 3.6 ps in r9.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``INVx1``
     - 64
     - 2.80
   * - ``BUFx2``
     - 48
     - 3.50
   * - ``NAND2x1``, ``NOR2x1``
     - 64 each
     - 11.20
   * - ``AOI21x1``, ``OAI21x1``
     - 40 each
     - 9.33
   * - ``AOI22x1``, ``OAI22x1``
     - 24 each
     - 7.00
   * - ``XOR2x1``
     - 16
     - 2.80
   * - ``AO22x1``
     - 16
     - 2.10
   * - ``SDFHx1``, 32 on ``clk`` and 8 on ``hclk``
     - 40
     - 14.58
   * - ``TIELOx1``, ``TIEHIx1``
     - 40 each
     - 3.50
   * - Total
     - 520
     - 56.8

All 520 survive to the final netlist (``spares`` line of ``reports/17_final.txt``), and the floorplan
check and scan shift list the 40 spare flops off the chains. The layout picture rings them.

Frozen items
------------

The level's ``[frozen]`` table compares the final DEF with release 1.0's: ports, pin shapes, pin
order and outline, each unchanged (frozen, 4 of 4).

.. image:: layout_r11.png

Not checked or weak
-------------------

- Power recovery after routing gave almost nothing (above). Setup repair with 20 ps in hand left too
  little slack for sizing down at global route, and the swaps only move leakage, which is small at the
  typical corner where sign-off counts power.
- The gates are hung by 1.0's arrival tuning measured at the macro pin, not by the slack of the
  enable paths that the plan's review asked for; the enables kept 76 ps or more, so the timing-driven
  choice was not written.
- Port skew rose from 6.3 to 16.3 ps (limit 30 ps), and the ``clk`` port registers' insertion is
  7.8 ps later than 1.1's at SS, within the 10 ps bound but close to it.
- The figures rest on the SRAMs' typical-only views, as in every run; the macro power is what their
  Liberty states at the gated activity, plus the specification's fixed figures.
- A gate left open is seen only by the wrapper assertions, not by the bench's scoreboard. The
  sign-off's bench evaluates them (its fault run failed on ``a_clock_on_access``), and so do the
  assertion runs (``make lp-asserts``).
