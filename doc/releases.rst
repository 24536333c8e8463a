Releases
========

Every release of ``limmat_rop`` is a routed layout that the sign-off command has passed as a level
of its own, with its own configuration in ``signoff/``. A release is built again from a clean
checkout of its commit, with an empty build folder, by ``make release``. That run signs off every
level the commit holds and then judges the newest with the release bars, its views and their check.
The figures of each level are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Sign-off configuration
     - Layout run
     - Commit
     - Tag
     - Records
   * - 1.4
     - ``limmat_rop_fast``
     - ``signoff/limmat_rop_fast.toml``
     - r13
     - fcf59f7
     - v1.4
     - release_1_4, layout_r13_fast
   * - 1.3
     - ``limmat_rop_eco2``
     - ``signoff/limmat_rop_eco2.toml``
     - r12
     - 200b921
     - v1.3
     - release_1_3, layout_r12_eco2
   * - 1.2
     - ``limmat_rop_lp``
     - ``signoff/limmat_rop_lp.toml``
     - r11
     - 522c1b1
     - v1.2
     - release_1_2, layout_r11_lp
   * - 1.1
     - ``limmat_rop_eco1``
     - ``signoff/limmat_rop_eco1.toml``
     - r10
     - a40841c
     - v1.1
     - release_1_1, layout_r10_eco1
   * - 1.0
     - ``limmat_rop``
     - ``signoff/limmat_rop.toml``
     - r9
     - 42b768a
     - v1.0
     - release_1_0, layout_r9_outline

Release 1.0's figures were recorded by layout run r9 on commit 21123fd, and its release run on
42b768a gave the same. The earlier releases stay buildable. Their RTL, testbench, patches and layout
stage scripts are unchanged, ``make`` rebuilds their databases, and ``make signoff`` signs them off
again beside the newest with their recorded figures. In release 1.3's and release 1.4's release runs
each of them came back within 2% of its record.

Slack, power and IR drop rest on the SRAMs' typical-only views, so every path through a macro is an
estimate, in the block and in its timing models. Slack is sign-off's, setup at SS and hold at FF.
The records named in the table are kept with the layout runs. They hold the logs, worst paths and
pictures behind the figures below.

Release 1.4
-----------

The GPU's faster bin runs its four slices at 1.1 GHz. Release 1.4 is release 1.3's design, with its
RTL, testbench and patches unchanged, laid out again for a core period of 909 ps as the level
``limmat_rop_fast`` (layout run r13). It keeps release 1.0's outline, ports, pin shapes and pin order,
so the top's floorplan does not change, and everything inside the outline is new. No RTL change was
needed, so the level has no ``fast/rtl.patch``. Its limits are the specification's with the core clock
at 909 ps, the crossings bounded by one core period, the port budgets in ps as at 1.0 GHz and the
macros' power scaled with the clock, and its goals keep 30 ps of setup and 8 ps of hold.

``make fast-gds`` builds the level in ``build/limmat_rop_fast``, in about 12 minutes on four threads.
It applies the four released patches and release 1.3's bench patch to a copy under
``build/limmat_rop_fast/src``, synthesizes it at 909 ps with the level's own constraints
(``constraints/fast/``), and lays it out with release 1.0's first six stages and the level's own
stages in ``flow/fast/``, which read their settings from the file that ``LEVEL_SETTINGS`` names. Against
release 1.2's stages, the macro clock gates hang where their enables and macros time best, the spare
groups spread by cell density with three beside the color unit's registers in the upper arm, and a
flavour stage after routing takes every path under 45 ps at SS one flavour faster before the power
swaps.

Release 1.4 was built and judged from a clean checkout of commit fcf59f7 by ``make release
FAST_SIGNOFF_ARGS=--record`` (``runs/release_1_4.rst``): all five levels passed sign-off, releases
1.0 to 1.3 with their recorded figures, the release bars passed on release 1.4's layout, and its views
passed their check. The release run's layout gave the same sign-off figures as layout run r13e (setup +45.5 ps, hold
+12.5 ps, 68.765 mW, 410,186 um of wire), which the table below gives.

.. list-table:: Release 1.4, layout run r13e, against release 1.3 (r12)
   :header-rows: 1

   * - Figure
     - r12 at 1,000 ps
     - r13e at 909 ps
   * - Setup slack at SS
     - +39.4 ps
     - +45.5 ps, TNS 0, both modes (TT +135.4 ps, FF +179.4 ps)
   * - Hold slack at FF
     - +12.9 ps
     - +12.5 ps
   * - Power
     - 62.25 mW
     - 68.76 mW (goal 71.5 mW)
   * - Workload
     - 26,670 cycles, 26,669.7 ns
     - 26,593 cycles, 24,199.7 ns (goal 24,300 ns)
   * - Cell area
     - 7,954.8 um2
     - 8,041.9 um2 (goal 8,450 um2)
   * - Placed cells, SLVT share
     - 50,638, 4.8%
     - 51,319, 15.5%
   * - Port skew at SS
     - 16.2 ps
     - 37.9 ps of the 45.5 ps allowed
   * - Clock insertion at the port registers, against release 1.3
     - 
     - ``clk`` +1.7 ps at SS and +0.7 ps at FF, ``hclk`` -8.6 and -10.5 ps
   * - Static IR drop
     - 2.02%
     - 2.24%
   * - In-bin fill rate
     - 96.1%
     - 96.6%

Every timing group that the plan feared at 909 ps closed with 50 ps or more (the specification's
Release 1.4 speed grade section, and the record of run r13). The worst paths are port paths into
clock-gate enables, ``prim_valid`` at +45.5 ps and ``axi_wready`` at +50.5 ps.

Closed with release 1.4:

- The speed grade's budgets, groups and flavour plan in the specification, and the review findings G1
  to G8 on the plan.
- The level's constraints of both modes, with 909 ps bounds and true reasons, its flow, its sign-off
  with two planted faults made again on its own copy (both caught), and its views, compared with
  release 1.3's.
- CI runs the level's placement and early sign-off at 909 ps, its flow on to the stitch of its
  chains with equivalence of that netlist and the patched RTL, the floorplan and scan check on that
  database with the check's test, and its bench.

Weak points of release 1.4:

- Port skew at SS is 37.9 ps of the 45.5 ps allowed, against 16.2 ps in release 1.3.
- The bench's clock runs at 910 ps: its time precision is 1 ps, so each half period is 455 ps.
  Sign-off accepts the period within 1%, and reads the workload time 0.1% long and power about 0.1%
  low.
- Sign-off read the port paths up to 9 ps worse than the flow's final timing, and the fabric's input
  paths lost 6 ps of hold after global route. The flavour stage's 15 ps over the setup goal and the
  6 ps of extra hold repair on ``hclk`` come from that one layout's gap (r13d).
- The macro gates' hookup reads slack on placement estimates, before repair. For depth slice 1 no
  net left 60 ps, and its gate took the net with the most estimated slack (+1.4 ps before repair).
- SLVT rose from 4.8% to 15.5% of the cells, 46% of the blend lanes'. It is taken back only where a
  cell keeps more than 60 ps, so cells on paths that end with 45 to 60 ps keep theirs, and the
  flavour stage judges each swap by its own cell's pins.
- ``make signoff``'s memory budget of 20 GB a level rests on one release run, where five sign-offs at
  three threads each ran a 48 GB machine out of memory; the lowest free memory with two at a time
  was 20 GB.
- CI's ``fast-bench`` step runs the level's bench with coverage and mutants; its two planted faults
  are run only by ``make signoff``.
- The equivalence proof's test on a changed netlist (``make test-fast-equiv``, about five minutes on
  four threads) runs outside CI.
- The views' fast-corner timing model is named ``limmat_rop_fast.lib``, as for every release, which
  reads like the level's name.
- ``make release`` at tag v1.4 writes release 1.3's views with release 1.4's constraints at 909 ps
  and does not check them. Their timing models and abstract are the same as with release 1.3's own
  constraints, but a top of the 1.0 GHz bin takes its constraints from ``make release`` at commit
  c7e88b7 or later (``runs/release_1_4_checks.rst``).
- The stage scripts in ``flow/fast/`` repeat much of release 1.2's in ``flow/lp/``, which stay as
  released.

Release 1.3
-----------

Releases 1.0, 1.1 and 1.2 lose a bin's color clear in one case. A bin start with ``clear`` that
reaches the color unit's drain while resolve of the bin before waits at beat 511 (with
``axi_wready`` held low once the L2 has taken 507 of its beats), or in the cycle that resolve reads
beat 511 (without backpressure), sets the clear sweep's end from a nine-bit sum that wraps to 0. No
sweep runs, and the new bin keeps the previous bin's colors wherever it draws nothing, in every word
but the last.

Release 1.3 keeps the carry (``eco2/rtl.patch``). The fix is a metal-only change on release 1.2's
routed layout, made with one of its spare cells, an ``AO22x1``, and six nets routed again. No cell
is added, removed, moved or resized, and the clock trees and scan chains stay as they were (layout
run r12). The level keeps release 1.2's limits and goals unchanged.

``make eco2`` builds the level in ``build/limmat_rop_eco2``, in about 5 minutes once release 1.2's
layout stands. It applies ``eco/rtl.patch``, ``eco/tb.patch``, ``lp/rtl.patch``, ``eco2/rtl.patch``
and ``eco2/tb.patch`` to a copy under ``build/limmat_rop_eco2/src`` and synthesizes it. It then
proves which endpoint changed against release 1.2's synthesis (``make eco2-changed-points``) and
that release 1.2's layout netlist equals its own synthesis (``make eco2-start-equiv``), and runs the
spare edit, the route of the changed nets and the final timing in both modes from ``flow/eco2/``.

A top that keeps release 1.0, 1.1 or 1.2 avoids the fault by sending a bin start with ``clear``
only after the L2 port has taken the last W beat of the bin before, at a cost of roughly 300 cycles
for each cleared bin (the integration notes, Release 1.3).

One ``make release ECO2_SIGNOFF_ARGS=--record`` from a clean checkout of commit 200b921 rebuilt all
four levels in 187 minutes and ended in SIGNOFF PASS on each, with the project's own checks passing
on every layout:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Against
   * - Release 1.0
     - 29
     - r9's figures
   * - Release 1.1
     - 31
     - r10's figures
   * - Release 1.2
     - 31
     - r11's figures
   * - Release 1.3
     - 30
     - its frozen table against r11, its zero cell changes and its planted fault among them

The release bars on release 1.3's layout passed 31 checks with the record at 20 of 20, and the
views' check and the comparison of its timing models with release 1.2's passed too. Nothing is
pending in ``signoff/pending``.

.. list-table:: Release 1.3, layout run r12
   :header-rows: 1

   * - Figure
     - r12
   * - Setup slack at SS
     - +39.4 ps, TNS 0, both modes; the changed endpoint +129.0 ps
   * - Hold slack at FF
     - +12.9 ps; the changed endpoint +49.1 ps
   * - Power
     - 62.25 mW (62.249 against release 1.2's 62.248)
   * - Cell area
     - 7,954.8 um2, no change from release 1.2
   * - Cell changes
     - 0 added, 0 removed, 0 moved, 0 resized; frozen 6 of 6 against r11
   * - Spares and nets
     - one spare used, 6 nets rerouted
   * - Port skew
     - 16.2 ps of the 30 ps allowed
   * - Clock insertion at the port registers, against release 1.1
     - ``clk`` +8.3 ps at SS and +5.3 ps at FF, ``hclk`` +2.0 and +6.5 ps
   * - Placed cells
     - 50,638, 520 of them spares, one in use
   * - SLVT share
     - 4.8%
   * - Static IR drop
     - 2.02%

Release 1.3's figures are release 1.2's within a picosecond. The census adds 0.001 mW and no area
to release 1.2's.

The specification's four timing risks, worst setup path at SS, are timed on each run's sign-off
parasitics in a session of our own (``make timing-excerpt``). The specification's timing section
tells what closes each. On r12:

.. list-table::
   :header-rows: 1

   * - Risk
     - r12
   * - Stall fan-out to every load, and to the clock-gate enables
     - +229.5 ps, +301.1 ps
   * - Depth loop, SRAM to compare to select
     - +82.1 ps
   * - Toward the notch and the resolve edge (resolve to ``axi_*``, dispatch to ``disp_*``, color
       banks to the beat register)
     - +142.2, +209.6, +470.7 ps
   * - Coefficient broadcast (setup to raster, fine copy to the pixel evaluators)
     - +62.3, +52.0 ps

Release 1.3 keeps release 1.2's footprint, ports, pin shapes, pin order, clock trees and scan chains
(its frozen check against release 1.2's final layout), so a top built for release 1.2 takes its
views as they are. Its timing models stay within 0.7 ps of release 1.2's on every sampled arc and
within 0.5 ps on the clock insertion (``make compare-views-eco2``).

Closed with release 1.3:

- The fault's two failing cases in ``bin_order``, which fail on the RTL of releases 1.0, 1.1 and 1.2
  and pass with the carry, and the planted fault that takes the carry out again.
- The search of every counter, pointer and bound for the same kind of fault (the carry search), with
  no other found.
- The review's findings on the plan (Q1 to Q5) and on the testbench (T1 to T4), in the design review.
- The change, found by proof and made with one spare and six rerouted nets, the spare check, and the
  comparison of the timing models with release 1.2's.

Weak points:

- The spare gate stands 69 um from the logic it joins, because release 1.2 placed no spare group in
  the upper arm of the L, beside the color unit's registers. Its nets hang about 80 um of wire on the
  beat counter's carry and bit 8, whose own paths keep their slack (layout run r12).
- The no-backpressure case of the fault hits beat 511 only while a bin start takes 28 read beats
  from the primitive port to the drain. A change of that latency moves the hit to a neighbouring
  offset, and a larger one past the three offsets, and the case would then pass without testing the
  beat.
- The testbench gaps found by the review stay open for a later release. The scoreboard checks no tag
  in bins that accept several register sets and none for the first quad after a core reset (T2), no
  run reaches the depth clamp in setup (T3), and the bench counts the beats that the L2 took, four
  behind the beats that resolve read (T4).
- The route holds every other net as special wiring while the changed nets are routed, a method of
  our own. Sign-off's routing and DRC checks judge its result.
- ``clk``'s port registers are clocked 8.3 ps later than in release 1.1 at SS, against 7.8 ps in
  release 1.2. The 0.5 ps are taken to be the new wires' coupling to clock wires. Both are within the
  10 ps that the top's balanced tree allows, but close to it.
- Hold has 12.9 ps of margin at FF (12.2 ps in release 1.2), on input port paths into ``u_prim_in``
  whose port buffer drives about 100 um of wire. The flow's own extraction read those paths 2 to
  3 ps lower than sign-off.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's design that takes back power and cell area:

- Every SRAM clock pin is driven through a clock gate that opens only in the cycles that access the
  macro (``lp/rtl.patch``).
- The scan chains are stitched after the clock tree, so that chain neighbours share a clock leaf.
- Hold is repaired with the kit's hold cells, and cell flavours are swapped after routing.
- The layout carries 520 spare cells for metal-only fixes.

The level's flow with spare cells, leaf-ordered chains, hold cells and flavour swaps is in
``flow/lp/``. ``make lp-gds`` builds the level alone in ``build/limmat_rop_lp``, in about 5 minutes
after its synthesis (the release 1.2 plan, and the specification's Release 1.2 layout section).

It signed off as the level ``limmat_rop_lp`` at 62.25 mW and 7,954.8 um2 of cells, against 73.73 mW
and 8,284.4 um2 in release 1.1. The release run (``make release LP_SIGNOFF_ARGS=--record``) rebuilt
r11 from a clean checkout of 522c1b1 byte for byte and passed in 130 minutes, with all three levels
signed off and the views compared with release 1.1's.

.. list-table:: Release 1.2, layout run r11
   :header-rows: 1

   * - Figure
     - r11
   * - Setup slack at SS
     - +39.2 ps
   * - Hold slack at FF
     - +12.2 ps
   * - Power
     - 62.25 mW
   * - Cell area
     - 7,954.8 um2
   * - Port skew
     - 16.3 ps
   * - Clock insertion at the port registers, against release 1.1
     - ``clk`` +7.8 ps at SS and +5.1 ps at FF, ``hclk`` +2.0 and +6.5 ps
   * - Placed cells
     - 50,638
   * - Full scan and clock gating
     - 16 chains, every flop but the reset synchronizer's and the 40 spare flops; 124 clock gates,
       13 of them on the macros
   * - SLVT share
     - 4.8%
   * - Static IR drop
     - 2.02%

The work, the fabric clock, the uncertainty, the modes, the outline, the routing layers, the stall
and broadcast, the in-bin fill rate and DRC, LVS and routing are as for release 1.3 (the README's
table of targets).

The power splits into 12.14 mW of standard cells, 25.51 mW that the macros' views give at their
gated activity (36.55 mW in release 1.1), and the specification's 24.60 mW for the ten macros, which
sign-off adds (3.0 mW for each 256x128 macro and 1.2 mW for each register file).

Where the power and area went against release 1.1, from the final netlists and sign-off's power
tables (``make census``):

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

Hold buffers on scan links alone fell from 4,393 to 452. The macros are clocked in 50% (color
banks), 57% (depth banks), 89% (reorder reads) and 85% (reorder writes) of the workload's cycles.

.. list-table:: Timing risks, worst setup path at SS
   :header-rows: 1

   * - Risk
     - r11
   * - Stall fan-out to every load, and to the clock-gate enables
     - +229.5 ps, +301.1 ps
   * - Depth loop, SRAM to compare to select
     - +82.1 ps
   * - Toward the notch and the resolve edge (resolve to ``axi_*``, dispatch to ``disp_*``, color
       banks to the beat register)
     - +142.5, +209.9, +470.5 ps
   * - Coefficient broadcast (setup to raster, fine copy to the pixel evaluators)
     - +62.3, +52.0 ps

The macros' clock gate enables, timed the same way on r11, have +76.1 ps or more.

Release 1.2 kept release 1.0's footprint, ports, pin shapes and pin order, its function at the
ports, and its clock insertion at the port registers within 10 ps of release 1.1's, so a top built
for release 1.1 takes its views without rebalancing its tree. Its ports meet the interface budgets,
but its timing models' arcs moved with the new placement, so a top that timed against release 1.1's
arcs rather than the budgets must time again.

Closed with release 1.2:

- The six plus nine findings on the release 1.2 plan.
- The gated macro clocks with their assertions and planted fault (``lp/``), and the level's flow.
- The level's own checks: macro clock pins through their gates, port-register insertion against
  release 1.1, and the spare flops named off the chains.
- The comparison of its timing models with release 1.1's.

Weak points:

- It loses a bin's color clear in the case that release 1.3 fixes (above).
- Power recovery after routing gave almost nothing. Sizing down at global route found no path above
  its 45 ps floor, and the flavour swaps change only leakage, which is small at the typical corner
  where power is counted (layout run r11).
- The macro gates are hung by release 1.0's arrival tuning at the macro pin, not by the slack of
  their enables, which the plan's review asked for. The enables kept +76.1 ps or more.
- A clock gate left open is seen only by the wrapper assertions, not by the bench's scoreboard, and
  none of the sign-off's drawn mutants fell in the new enables. The sign-off's bench evaluates the
  assertions (its fault run failed on ``a_clock_on_access``), and so do the assertion runs
  (``make lp-asserts``).
- ``clk``'s port registers are clocked 7.8 ps later than in release 1.1 at SS, and port skew rose
  from 6.3 ps in release 1.1 to 16.3 ps.
- The timing models' arcs differ from release 1.1's by up to 262 ps on ``ahb_*`` (clock to output of
  ``ahb_hrdata`` at SS, from where the placer put the register block and from the flavour swaps) and
  up to 80 ps on the other interfaces, and the models' clock insertion by up to 21 ps. The ports
  still meet the interface budgets, but a top that used release 1.1's arcs with less margin than the
  budgets must time again (the integration notes).
- The stage scripts in ``flow/lp/`` repeat parts of release 1.0's (scan stitch, clock tree, fill,
  detailed route), because release 1.0's scripts are inputs of its stages and stay byte for byte as
  released.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with the state crossing fixed as a functional ECO, so that
``clk`` may run anywhere from 100 MHz to 1.0 GHz against ``hclk`` (layout run r10). It dropped
release 1.0's rule that ``clk`` be faster than ``hclk``, and asks the top to hold ``rst_n`` low for
at least four ``hclk`` cycles while ``hclk`` runs, at power-up and after scan too (the integration
notes). ``make eco`` runs the ECO alone, in about 3 minutes (the release 1.1 ECO plan).

Its release run (``make release ECO_SIGNOFF_ARGS=--record``) from a clean checkout of a40841c signed
off both levels and passed in 138 minutes.

.. list-table:: Release 1.1, layout run r10
   :header-rows: 1

   * - Figure
     - r10
   * - Setup slack at SS
     - +55.1 ps
   * - Hold slack at FF
     - +11.0 ps
   * - Power
     - 73.73 mW
   * - Cell area
     - 8,284.4 um2
   * - Port skew
     - 6.3 ps
   * - Clock insertion at the port registers
     - the reference for the later releases
   * - Clock gates
     - 111
   * - Placed cells
     - 54,562
   * - SLVT share
     - 7.0%
   * - Static IR drop
     - 2.27%

.. list-table:: Timing risks, worst setup path at SS
   :header-rows: 1

   * - Risk
     - r10
   * - Stall fan-out to every load, and to the clock-gate enables
     - +303.7 ps, +379.7 ps
   * - Depth loop, SRAM to compare to select
     - +83.6 ps
   * - Toward the notch and the resolve edge (resolve to ``axi_*``, dispatch to ``disp_*``, color
       banks to the beat register)
     - +159.0, +188.7, +407.6 ps
   * - Coefficient broadcast (setup to raster, fine copy to the pixel evaluators)
     - +70.0, +86.8 ps

The work, the fabric clock, the uncertainty, the modes, the outline, the routing layers, the stall
and broadcast, the in-bin fill rate and DRC, LVS and routing are as for release 1.3.

Closed with release 1.1: the six findings on the crossing, and the Murphi model of the state
crossing.

Weak points:

- It loses a bin's color clear in the case that release 1.3 fixes (above).
- The ECO chose what to copy by comparing the two synthesized netlists in 2,048 random patterns. The
  final netlist was then proved by the sign-off's equiv check. Registers whose reset the ECO changed
  keep their release names, type suffix included, in every later release.
- A mix of two register sets can't appear in zero-delay simulation, so the bench sees release 1.0's
  crossing fault as a lost or stale set. An RTL assertion checks the crossing model's invariant.
  ``state_crossing`` accepts any whole register state written during a burst for a bin drawn at
  once, and has no fabric reset that starts after a core reset while the resend is in flight.
- The ECO flow can't add a clock gate or remove an endpoint that is not a register.
- A checkout of tags v1.1 to v1.4 still gives the ``rst_n`` exception in ``constraints/common.sdc``
  the reason that ``rst_n`` reaches only the reset synchronizer, although from release 1.1 on it also
  feeds the ``rst_n`` synchronizer on ``hclk``. The bound covers both endpoints. From commit bf8341a
  the file names both, and so do the 1.0 GHz bin's hand-off constraints that ``make release`` writes.

Release 1.0
-----------

Release 1.0 is layout run r9, signed off at the outline of 52%. Its release run
(``make release``) rebuilt it from a clean checkout of 42b768a in 126 minutes on 4 cores and gave
exactly r9's figures.

.. list-table:: Release 1.0, layout run r9
   :header-rows: 1

   * - Figure
     - r9
   * - Setup slack at SS
     - +55.1 ps
   * - Hold slack at FF
     - +11.4 ps
   * - Power
     - 73.726 mW
   * - Cell area
     - 8,283.5 um2
   * - Fill efficiency
     - 96.1%

Weak points of release 1.0, all of which hold for the later releases too unless noted:

- It loses a bin's color clear in the case that release 1.3 fixes (above).
- Dispatch backpressure is a quad held at the port. With the port register empty, ``disp_ready``
  low stalls nothing, so ``disp_valid`` never waits for ``disp_ready``. The freeze within three
  cycles counts from a refused quad, not from ``disp_ready`` falling alone (the specification's
  stall section).
- The sign-off DRC deck samples 90 of the die's 450 windows.
- The sign-off's RTL check is not a full proof. The compare points at the register files' read and
  write enables rest on 20,000 random cycles.
- IR drop is taken with ideal supplies over the M9 pins, not at bump positions.
- The equivalence check that CI runs on the placed netlist uses weakened settings (the tools'
  notes). The sign-off's own equivalence and RTL checks passed in full on r9, r10 and r11, and on r12.
- A guard in ``rop_color`` for a reorder entry of a fourth kind can't be reached from the ports, so
  a mutant there would survive if it is drawn.
- The assertion runs in CI draw their own random stimulus, so they are not the same cycles as the
  sign-off bench's runs.
- The timing models are checked on a sample of 61 ports, and ``rst_n`` is left out of that
  comparison (the integration notes).

Views for the top
-----------------

A top for the faster bin takes release 1.4's views from ``build/limmat_rop_fast/views/``, written by
``make release`` from a clean checkout, which signs every level off first. A top for the 1.0 GHz bin
takes release 1.3's from ``build/limmat_rop_eco2/views/``, which the same run writes from release
1.3's own constraints and checks. Release 1.2's come from
``build/limmat_rop_lp/views/`` and release 1.1's from ``build/limmat_rop_eco1/views/`` with the
views target of their level, and release 1.0's from ``build/limmat_rop/views/`` with ``make views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``limmat_rop.gds``
     - the layout, with the SRAM macros as empty cells
   * - ``limmat_rop.lef``
     - the abstract, with the L as an ``OVERLAP`` footprint, pins on their edges, supply pins on
       M9 and nothing in the notch
   * - ``limmat_rop.v``, ``limmat_rop.def``
     - the final netlist (without taps, decaps and fill) and DEF
   * - ``limmat_rop.spef``
     - parasitics of the routed wires
   * - ``limmat_rop_slow.lib``, ``limmat_rop_typical.lib``, ``limmat_rop_fast.lib``
     - timing models at SS, TT and FF, one session a corner, with the clock insertion delay inside
       and no driver counted in
   * - ``limmat_rop_func.sdc``, ``limmat_rop_shift.sdc``
     - the constraints of both modes, each one standalone file

``make views`` reads them back and fails on a footprint that isn't the L, an obstruction in the
notch, a pin off its documented edge or layer, or a model more than 5 ps from flat timing of the
netlist and SPEF at its corner. The integration notes tell how to place the block, feed its grid
and use the models.
