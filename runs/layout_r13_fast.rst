Layout run r13: release 1.4, the 1.1 GHz speed grade
====================================================

Release 1.4 is release 1.3's design laid out again for a core period of 909 ps, as the level
``limmat_rop_fast`` in ``build/limmat_rop_fast`` (``make fast-gds``). It keeps release 1.0's outline,
ports, pin shapes and pin order. The plan and the period's budget are in the specification's Release
1.4 speed grade section. r13 went through five runs, r13a to r13e. All of them used the same synthesis,
at 909 ps with the level's own constraints.

Where it stood
--------------

Synthesis at 909 ps gave 43,681 cells, 10.2% of them SLVT, and a worst slack of -102 ps by ideal clocks
and fan-out wires (-68 ps at 1,000 ps). Its area is about the same as at 1,000 ps (6,337 against 6,304
um2 by synthesis's own count). At the floorplan the netlist and the macros take 52.08% of the L
(6,553.8 um2 of cells beside the macros' 10,674 in 33,078.4), so the floorplan check's 52% holds.

r13a ran release 1.2's stage scripts as they are, with only the settings file passed by variable, on the
level's 909 ps constraints. It reached global route at +24.9 ps of setup and +13.0 ps of hold in the
flow's timing, with no overflow and 8,017.6 um2 of cells. Against the plan's estimate (release 1.3's
paths less 91 ps, the blend lanes at -52 ps), the core's register paths came out well. Synthesis for
909 ps and repair after placement, the trees and global route took them above +27 ps. The worst paths
were port paths into clock-gate enables:

::

    12_cts_repair: axi_wready -> u_resolve.out_gate.icg/ENA            +6.9 ps
                   prim_valid -> u_prim_in.u_gate_word0.icg/ENA          +7.5 ps
    13_global_route: axi_wready -> u_resolve.out_gate.icg/ENA          +24.9 ps
                     u_setup.m0_zs_q[2] -> u_setup.m1_depth_low_q[25]  +30.7 ps
                     u_setup.area_negative_q -> u_setup.area_zero_q    +31.6 ps

These gates sit high in the tree, so their clock arrives early (158 ps against a mean of 301 ps), and an
``ICGx8DC`` wants 115 ps of setup. A hold buffer (``HB1xp67``, 38 ps) also stood on the ``axi_wready``
input, since the port's minimum delay is 0.

Changes and attempts
--------------------

r13b used the level's own stages. The tree script hangs each macro gate on the net of its branch with the
best setup slack over its enable and its macros' pins, within 60 ps of the register mean. The spare
cells spread 27 of the 40 groups by the placed cells' density. A flavour stage after routing takes the
cells of paths under the setup target one flavour faster. r13b reached +33.8 ps of setup and +10.6 ps
of hold in the flow's final timing. Hanging every gate for the most slack put the four color banks'
clocks 49 to 60 ps after the register mean and cost 1,966 hold buffers at global route, against 1,290.

r13c took, among the nets that leave 60 ps of slack or more, the one nearest the register mean (1,314
hold buffers at global route). Its spare groups beside the color unit's registers landed at the foot of
the pin channel, not in the upper arm, since the groups kept 4 um from the macros. Its flavour stage
picked up no path: the slack bound was given in seconds where the timer takes ps. Final flow timing was
+29.8 ps.

r13d let the color unit's groups stand in the pin channels (0.5 um from the macros) and take only the
registers in the upper arm, and read the bound in ps. The flavour stage swapped 2 cells and the flow's
final timing read +40.6 ps of setup and +9.9 ps of hold. Sign-off read less on the port paths:

::

    setup, SS: prim_data[34] -> u_prim_in.word0_q[34]          +31.8 ps (flow's worst +40.6 ps)
    hold, FF:  ahb_haddr[3] -> u_regs.data_reg[1]               +7.0 ps (flow +9.9 ps, goal 8 ps)

The fabric's input paths lose hold from global route on because the ``hclk`` register that the port
budgets count from, the one nearest the mean arrival, moves with the routed tree. In r13d it was
``u_state_cdc.held[21]`` at 85.9 ps, while ``u_regs.data_reg[1]`` was clocked at 100.9 ps. r13d's
sign-off was stopped after its IR drop item, before its goals.

r13e repairs hold 6 ps further on ``hclk`` (the repairs add 6 ps to its hold uncertainty for the
repair alone) and swaps every path under 45 ps at SS, 15 ps above the goal. It is release 1.4's layout.

Stages of r13e
--------------

.. list-table:: Flow's own timing (ps)
   :header-rows: 1
   :widths: 22 12 12 54

   * - Stage
     - Setup
     - Hold
     - Notes
   * - 9 detail place
     - +37.9
     - +22.8
     - ideal clocks
   * - 10 clock trees
     -
     -
     - 972 clock buffers; 13 macro pins behind their gates, from -17.0 to +39.9 ps of the register mean
   * - 12 repair behind the trees
     - +5.8
     - +12.5
     - 1,096 hold cells
   * - 13 global route
     - +40.9
     - +13.0
     - no overflow (1 track after three extra rounds, then none), 1,567 hold cells, 515,563 um of wire
   * - 15 detailed route
     -
     -
     - the router's 408 markers, as in r11 and r12; no antenna rule in the kit
   * - 16 flavours
     - +38.2 to +45.5
     - +13.1
     - 27 cells faster on the 7 endpoints under 45 ps; 2,652 cells slower for power
   * - 17 final
     - +45.5
     - +13.1
     - 51,329 cells, 8,041.9 um2, SLVT 15.5%

Sign-off
--------

``signoff run signoff/limmat_rop_fast.toml`` on r13e (8 threads, 32 minutes) passed every check but
``record``, which needs the figures written once with ``--record``; the release run writes them (its
record is ``runs/release_1_4.rst``). 30 checks passed: lock, design, placement, size, structure, grid,
frozen (4 of 4 against release 1.3's final layout), crossings, equiv (6 of 6), bench (16 of 16),
coverage, parasitics, electrical, slack (42 of 42), corners, lvs, macros, routing, power, exceptions,
constrained, clocks, sdc, gatesim (24 of 24), ir, mutants, rtl (7 of 7), drc, goals (8 of 8) and
faults (2 of 2). The project's own checks on the same layout (``make signoff-fast`` without the
sign-off run) passed 7 of 7: scan shift through 16 chains (1,560 bits, no mismatch, the 40 spare flops
off the chains), floorplan and utilization (starting 52.08%, placed 57.0%), clocks (``clk`` skew 44.0
ps at SS, insertion 260.3 to 304.3 ps), 13 of 13 macro clock pins through their gates, spares (400
unused and tied, all don't-touch), cell mix (SLVT 15.5%) and the four-state check.

.. list-table:: Release 1.4 (r13e) against release 1.3 (r12), sign-off figures
   :header-rows: 1

   * - Figure
     - r12 at 1,000 ps
     - r13e at 909 ps
     - Goal at 909 ps
   * - Setup slack at SS
     - +39.4 ps
     - +45.5 ps
     - 30 ps at least
   * - Hold slack at FF
     - +12.9 ps
     - +12.5 ps
     - 8 ps at least
   * - Setup slack at TT, FF
     - 
     - +135.4 ps, +179.4 ps
     -
   * - Power in the workload run
     - 62.25 mW
     - 68.76 mW (macros 55.00 mW, leakage 1.37 mW)
     - 71.5 mW at most
   * - Workload time
     - 26,670 cycles, 26,669.7 ns
     - 26,593 cycles, 24,199.7 ns
     - 24,300 ns at most
   * - Cell area
     - 7,954.8 um2
     - 8,041.9 um2
     - 8,450 um2 at most
   * - In-bin fill rate, blend lanes
     - 96.1%, 4
     - 96.6%, 4
     - 90% at least, 4 at least
   * - Placed cells, SLVT share
     - 50,638, 4.8%
     - 51,319, 15.5%
     - SLVT 28% at most
   * - Wire
     - 407,004 um
     - 410,186 um
     -
   * - Clock skew, port skew at SS
     - 35.6 ps, 16.2 ps
     - 45.8 ps, 37.9 ps
     - port skew 45.5 ps at most (5% of the period)
   * - IR drop
     - 2.02%
     - 2.24%
     - 3% at most
   * - DRC, LVS, router
     - clean
     - 0 markers outside the stock set, LVS clean, 0 router violations
     - clean

The bench's clock comes out at 910 ps, not 909: the testbench halves the period that sign-off passes it
(+period_ns=0.909) and its time precision is 1 ps, so each half is 455 ps. Sign-off accepts a period
within 1% and measured power and the workload at 910 ps, so the workload time reads 0.1% long and the
power about 0.1% low.

Groups at 909 ps
----------------

``make fast-timing-excerpt`` times the specification's timing risks and the speed grade's groups on
sign-off's own parasitics, in a session of our own whose worst path read +44.0 ps against sign-off's
+45.5 ps. Release 1.3's column is its sign-off run's at 1,000 ps, from the same session (the macro gates'
enables from release 1.2's record).

.. list-table:: Worst setup path of each group at SS (ps)
   :header-rows: 1

   * - Group
     - r12 at 1,000 ps
     - r12 less 91 ps
     - r13e at 909 ps
   * - Blend lanes' products
     - +39.4
     - -51.6
     - +51.8
   * - ``u_setup.m1_phase_q`` to ``area_zero_q``
     - +43.3
     - -47.7
     - +56.3
   * - Fine raster copy to the pixel evaluators
     - +52.0
     - -39.0
     - +70.0
   * - Setup coefficients to the raster
     - +62.3
     - -28.7
     - +58.8
   * - Macro clock-gate enables
     - +76.1 (r11)
     - -14.9
     - +63.5
   * - Depth loop
     - +82.1
     - -8.9
     - +65.4
   * - Resolve to the ``axi_*`` outputs
     - +142.2
     - +51.2
     - +52.5
   * - Dispatch to the ``disp_*`` outputs
     - +209.6
     - +118.6
     - +71.7
   * - Stall copies to every load; to the clock-gate enables
     - +229.5; +301.1
     - +138.5; +210.1
     - +158.6; +237.5
   * - Color macros to the beat register; beat register to resolve
     - +470.7; +386.5
     - +379.7; +295.5
     - +307.0; +293.5

The worst paths are now port paths: ``prim_valid`` into the primitive word registers' clock gate
(+45.5 ps), a scan input (+50.3 ps) and ``axi_wready`` into resolve's output clock gate (+50.5 ps).
The worst hold paths at FF are scan links in setup, the fine raster and a blend lane (+12.5 to +13.4
ps). The
``ahb_*`` inputs that failed r13d now have more than 13 ps.

Cells and power by class
------------------------

``make census`` on both layouts' sign-off runs (the macros' specification power added as sign-off adds
it, 24.6 mW at 1.0 GHz and 27.06 mW at 1.1 GHz):

.. list-table:: Cells, area and power by class, r12 against r13e
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
   * - flops
     - 10,970; 10,970
     - 4,000; 3,999
     - 4.54; 4.90
   * - logic, clock gates included
     - 32,275; 32,466
     - 3,327; 3,366
     - 3.64; 4.53
   * - spare cells
     - 520; 520
     - 57; 57
     - 0.04; 0.05
   * - hold buffers
     - 2,327; 2,647
     - 145; 170
     - 0.20; 0.35
   * - other repair and port buffers
     - 3,501; 3,731
     - 253; 273
     - 0.88; 0.99
   * - clock tree
     - 1,045; 985
     - 173; 178
     - 2.84; 2.97
   * - macros, by their views
     - 10; 10
     - 10,674; 10,674
     - 25.51; 27.94
   * - total
     - 50,648; 51,329
     - 7,955; 8,042 of cells
     - 62.25; 68.76

Nearly all of the 6.5 mW more is the clock: the macros' specification figures and views scale with it
(+4.9 mW), and the flops and logic switch 10% more often. Leakage is 1.37 mW.

``make fast-flavours`` counts the flavours by unit. The blend lanes hold over half of the SLVT cells:

.. list-table:: SLVT cells by unit, r12 against r13e
   :header-rows: 1

   * - Unit
     - Cells (r13e)
     - SLVT r12
     - SLVT r13e
     - Share r13e
   * - blend
     - 9,203
     - 1,202
     - 4,248
     - 46.2%
   * - depth
     - 4,115
     - 235
     - 1,076
     - 26.1%
   * - setup
     - 8,599
     - 407
     - 1,029
     - 12.0%
   * - raster_fine
     - 8,113
     - 315
     - 848
     - 10.5%
   * - raster_coarse, pixel_eval
     - 4,688
     - 129
     - 393
     - 8.4%
   * - color, prim_in, rob, dispatch, resolve
     - 15,034
     - 155
     - 373
     - 2.5%
   * - the rest (regs, state_cdc, stall, reset_sync, clock and other cells, spares)
     - 1,567
     - 2
     - 5
     - 0.3%
   * - total
     - 51,319
     - 2,445
     - 7,972
     - 15.5%

Not checked, or weak
--------------------

- Port skew is 37.9 ps at SS (``u_color.follow_addr[7]`` 38 ps after the mean), against the 45.5 ps
  allowed at 909 ps; release 1.3 had 16.2 ps.
- The bench's clock runs at 910 ps (above).
- The hold margin on ``hclk`` is set from one layout's loss (6 ps). A tree that moves the reference
  register further would need more.
- The flow's final timing reads the port paths up to 9 ps better than sign-off, and the flavour stage's
  15 ps over the goal rests on r13d's gap alone.
- The macro gates' choice reads slack on placement estimates before any repair, so the chosen net is
  the best by that estimate, not by sign-off. For ``u_depth.g_slice[1]`` no net left 60 ps, and the
  gate took the net with the most estimated slack (+1.4 ps before repair, +34.4 ps from the mean).
- SLVT is placed by synthesis, by repair and by the flavour stage on paths under 45 ps, and taken back
  only where a cell keeps more than 60 ps, so cells on paths that end with 45 to 60 ps keep theirs.
- The flavour stage judges each swap by its own cell's pins, and stops only if the design ends more
  than 1 ps under what its speed rounds reached.
- The views' fast-corner timing model is named ``limmat_rop_fast.lib``, as for every release, which
  reads like the level's name.

The layout picture of r13e is ``runs/layout_r13.png``.
