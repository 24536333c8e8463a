Layout run r12: release 1.3, the sweep end's carry as a metal-only change on release 1.2
========================================================================================

Releases 1.0 to 1.2 take the color unit's sweep end, ``(resolve_beat + 1) >> 1``, in nine bits. A bin
start with ``clear`` that reaches the drain while resolve waits at beat 511, or in the cycle that it
reads beat 511, sets the end to word 0, so nothing is swept and the new bin keeps the previous bin's
colors wherever it draws nothing (the design review's M1). The fix keeps the carry
(``eco2/rtl.patch``). r12 makes it in release 1.2's routed layout (r11) with one of its spare cells and
metal alone, as the level ``limmat_rop_eco2`` (the specification's Release 1.3 change section).

The failing case
----------------

Two cases at the end of the ``bin_order`` run (``eco2/tb.patch``) drive it from the ports. Bin 27 is
cleared to ``3c3c3c3c`` and ``axi_wready`` falls once the L2 has taken 507 of its beats, so that the W
register and FIFO hold beats 507 to 510 and resolve waits at beat 511. Bin 28 then starts with a clear
to ``c3a55ac3`` and one small triangle, and ``axi_wready`` rises 44 cycles later. Bins 29 to 31 follow
without backpressure, each sent when the L2 has taken 482, 483 and 484 beats of the bin before, so
that their starts reach the drain at beat 510, in the cycle that beat 511 is read, and just after
resolve. A probe of the color unit's signals, not part of the bench, found the start 28 read beats
behind its send and the middle offset on beat 511 in every release.

.. list-table::
   :header-rows: 1

   * - RTL under release 1.3's bench
     - Held at beat 511 (bin 28)
     - Beat 511 read in the cycle of the start (bin 30)
   * - Release 1.0, 1.1, 1.2
     - ``BENCH FAIL cycle 19517: bin (28,8) pixel (0,0) screen (1792,512): got 3c3c3c3c expected c3a55ac3``
     - ``BENCH FAIL cycle 21349: bin (30,8) pixel (0,0) screen (1920,512): got 11111111 expected 22222222``
   * - Release 1.3
     - pass
     - pass

The second case was seen on its own in a scratch copy without the hold, since the bench stops after
ten errors. In Verilator the same cases fail on release 1.2 (bin 28 at cycle 19568, and bin 30 alone
without the hold) and pass on 1.3. The bench's twelve runs pass on release 1.3's copy in the
simulator with the assertions on (``make eco2-asserts``) and in the sign-off's bench, coverage and
mutant checks (``make eco2-bench``: 16 of 16 bench items, coverage 3 of 3, mutants 2 of 2).

The changed cone
----------------

Release 1.2's synthesis against a synthesis of the changed RTL, register by register
(``make eco2-changed-points``): 24,144 of 24,144 compare points compared, one differs,
``u_color.sweep_end[8]$_SDFFE_PP0P_:data``. Its counterexample has every ``resolve_beat`` bit at 1 and
``resolve_active`` high. The check compared with itself (release 1.2's synthesis on both sides) fails
as it should (``make test-eco2-changed-points``), and release 1.2's final netlist without its 520 spare
cells is proved equal to its own synthesis over 24,128 points (``make eco2-start-equiv``).

In r11, ``sweep_end[8]``'s data comes from one ``AO32x1`` (``_074939_``): ``A1`` and ``A2`` are the
load (reset or a clear reaching the drain) and ``!reset``, ``A3`` is ``resolve_active``'s QN, and
``B1``, ``B2`` hold the flop. The change replaces ``A3`` with ``!resolve_active | (resolve_beat ==
511)``, which the beat counter already half computes: ``_065224_`` (NOR2) is the carry into
``resolve_beat[8]`` and ``_048502_`` (INV) is ``resolve_beat[8]`` from its flop's QN.

Attempts
--------

No spare group stands in the upper arm of the L, where the color unit's registers are, so every spare
is at least 69 um from the cone. Each attempt was judged by the flow's own timing after extraction
(``reports/20_final.txt``), against r11's 32.6 ps of setup in the same report.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 28

   * - Attempt
     - Change
     - Setup WNS (flow)
     - Outcome
   * - 1
     - One ``AO22x1`` in group g26, ``A1``/``A2`` on the carry and ``resolve_beat[8]``, ``B1``/``B2`` on
       ``resolve_active``'s own QN, driving ``A3``
     - +13.0 ps
     - rejected: 13 fF more on the QN, an ``SDFHx1`` output, slowed the color banks' clock gate
       enables, which start there, by about 20 ps
   * - 2
     - An OR behind the old data gate: ``NAND2`` of the carry and bit 8, ``NOR2`` with the load,
       ``AO22`` with the old next state on both pins of one AND, all in g26
     - -101.9 ps
     - rejected: the load path from the drain then runs through two 70 um trips
   * - 3 (r12)
     - Attempt 1 with ``B1``/``B2`` on ``net826``, a copy of ``!resolve_active`` (``rebuffer826``)
       that already runs 90 um south past g26 to the resolve logic
     - +32.7 ps
     - taken: the changed path has +128.0 ps of setup at SS and +49.1 ps of hold at FF in the flow
       (``reports/20_final_changed_path.txt``)

The first routes of attempt 3 let the router move 14 neighbouring nets to make way, although only the
changed nets' wires had been taken away. The route stage now copies every other routed net's shapes
into special wiring before the detailed route, so that the router takes them for fixed, and removes
the copies after it. The router then ended with no violation, and a marker count on the restored wires
gives release 1.2's 408 (the notch edge's pins, which sign-off does not count).

The spare and the nets
----------------------

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Place (um)
     - New function
   * - ``spare_g26_ao22_2``
     - ``AO22x1``
     - 138.48, 53.59
     - ``eco2_sweep_carry = (_031318_ & _013173_) | net826``, to ``_074939_/A3``

Its cells stand at ``_065224_`` (146.99, 122.44), ``_048502_`` (145.18, 126.50), ``rebuffer826``
(144.94, 120.28) and ``_074939_`` (144.02, 122.72), 68 to 73 um away. Its four inputs left the group's
tie net ``spare_g26_low``, which kept its tie and the group's other 22 pins. The spare and the tie net
are don't-touch again after the edit. The other 399 spare gates and the 40 spare flops are unused,
with their inputs tied (``make eco2-check-spares``).

.. list-table:: Nets routed again, release 1.2 against 1.3
   :header-rows: 1

   * - Net
     - Pins
     - Wire r11 (um)
     - Wire r12 (um)
   * - ``_031318_`` (carry into ``resolve_beat[8]``)
     - 3, then 4
     - 0.8
     - 77.9
   * - ``_013173_`` (``resolve_beat[8]``)
     - 6, then 7
     - 6.5
     - 87.2
   * - ``net826`` (``!resolve_active``)
     - 2, then 4
     - 90.0
     - 92.3
   * - ``eco2_sweep_carry`` (new)
     - 2
     - none
     - 75.1
   * - ``_010660_`` (``resolve_active``'s QN, gives up ``A3``)
     - 5, then 4
     - 5.8
     - 5.1
   * - ``spare_g26_low`` (tie net)
     - 27, then 23
     - 5.5
     - 4.5

Sign-off
--------

The level was signed off in the release run, from a clean checkout of commit 200b921
(``runs/release_1_3.rst``), with ``--record``, three sign-off jobs beside the other three levels::

    SIGNOFF PASS limmat_rop_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    8 passed, 0 failed

The record check had nothing to compare yet and wrote the level's 18 figures to ``runs/signoff.csv``.

.. list-table:: Against release 1.2 (r11), sign-off
   :header-rows: 1

   * - Figure
     - Goal
     - r11
     - r12
   * - Setup slack at SS
     - 30 ps or more
     - +39.2 ps
     - +39.4 ps
   * - Hold slack at FF
     - 8 ps or more
     - +12.2 ps
     - +12.9 ps
   * - Power
     - 65.0 mW at most
     - 62.248 mW
     - 62.249 mW
   * - Cell area
     - 8,050 um2 at most
     - 7,954.8 um2
     - 7,954.8 um2
   * - Placed cells
     -
     - 50,638
     - 50,638
   * - Static IR drop
     - 3% at most
     - 2.02%
     - 2.02%
   * - Port skew
     - 30 ps at most
     - 16.3 ps
     - 16.2 ps
   * - Blend lanes, workload cycles
     - 4, at most 26,670
     - 4, 26,670
     - 4, 26,670
   * - Cells added, removed, moved, resized
     - 0 each
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     - recorded
     -
     - 6

The frozen table held all six items against r11's final DEF (base layers with fill, clock trees,
ports, pins, pin order, outline), with nothing excepted. The goals check passed 12 of 12. The planted
fault, the carry taken out again, failed the bench in Verilator::

    caught by bench:run/test=bin_order: BENCH FAIL cycle 19575: bin (28,8) pixel (0,0) screen
    (1792,512): got 3c3c3c3c expected c3a55ac3

Equivalence with the new synthesis passed 6 of 6 items, and the RTL check 7 of 7, with 528 of its
35,327 compare points (the register files' read and write enables) on 20,000 random cycles, as in
the earlier releases. Routing found no violation, and DRC nothing outside the kit's stock rules.

The hold figure moved by +0.7 ps on the same path (``prim_data[2]`` into ``u_prim_in.word0_q[2]``).
Its input delay counts from the mean clock arrival at the port registers, and that mean moved by
+0.5 ps at SS. No clock wire or cell moved, so the shift is taken to be the new wires' coupling to
clock wires, which was not traced net by net.

The project's own checks passed 8 of 8: scan shift through all 16 chains (1,560 bits, the 40 spare
flops named off them), floorplan and utilization, clock skew and insertion, the port registers
against release 1.1 (``clk`` +8.3 ps at SS and +5.3 ps at FF, ``hclk`` +2.0 and +6.5 ps, within 10 ps;
r11 read +7.8 and +5.1 for ``clk``), 13 of 13 macro clock pins through their gates, the spare check
(one used, 399 unused and tied, all don't-touch), the cell mix (SLVT 4.8%) and the four-state check.

The spare check::

    spare_used spare_g26_ao22_2 AO22x1_ASAP7_75t_R at 138.48 53.59: eco2_sweep_carry from A1=_031318_
      A2=_013173_ B1=net826 B2=net826, driving _074939_/A3
    spare_counts 1 used, 399 unused gates, 40 flops, 80 ties

Timing
------

``make eco2-timing-excerpt`` on the level's sign-off run, in a session of our own on sign-off's
parasitics (its worst path over the design read 39.5 ps against sign-off's 39.4 ps). The changed
endpoint's worst setup path runs from ``resolve_beat[0]`` through the beat counter's carry, the spare
and the data gate, ten cells and 234.9 um of wire, with +129.0 ps at SS. The flow's own report gives
its hold at FF, +49.1 ps.

.. list-table:: Timing risks, worst setup path at SS (ps)
   :header-rows: 1

   * - Risk
     - r11
     - r12
   * - 1a stall copies to every load
     - +229.5
     - +229.5
   * - 1b stall copies to clock-gate enables
     - +301.1
     - +301.1
   * - 2 depth loop
     - +82.1
     - +82.1
   * - 3a color macros to the beat register
     - +470.5
     - +470.7
   * - 3b beat register to resolve
     - +386.5
     - +386.5
   * - 3c resolve to the ``axi_*`` outputs
     - +142.5
     - +142.2
   * - 3d dispatch to the ``disp_*`` outputs
     - +209.9
     - +209.6
   * - 4a setup coefficients to the raster
     - +62.3
     - +62.3
   * - 4b coarse raster to the fine raster
     - +714.7
     - +714.7
   * - 4c fine raster copy to the pixel evaluators
     - +52.0
     - +52.0
   * - 5 changed endpoint, ``sweep_end[8]``
     -
     - +129.0

.. list-table:: Five worst paths, func mode
   :header-rows: 1

   * - Check
     - Start point
     - End point
     - Slack (ps)
   * - Setup, SS
     - ``u_color.blend.g_full.g_lane[2].lane.source_factor_q[1]``
     - ``...lane.source_product_b[29]``
     - +39.4
   * - Setup, SS
     - the same
     - ``...lane.source_product_b[31]``
     - +40.7
   * - Setup, SS
     - the same
     - ``...lane.source_product_b[30]``
     - +42.5
   * - Setup, SS
     - the same
     - ``...lane.source_product_b[27]``
     - +42.7
   * - Setup, SS
     - ``u_setup.m1_phase_q[0]``
     - ``u_setup.area_zero_q``
     - +43.3
   * - Hold, FF
     - ``prim_data[2]``
     - ``u_prim_in.word0_q[2]``
     - +12.9
   * - Hold, FF
     - ``u_setup.g_back[0].entry_q[13]``
     - ``u_setup.g_back[3].entry_q[13]`` (scan input)
     - +13.1
   * - Hold, FF
     - ``u_setup.m0_b_q[11]``
     - ``u_setup.m0_b_q[10]`` (scan input)
     - +13.1
   * - Hold, FF
     - ``u_dispatch.g_entry[6].value_q[66]``
     - ``u_depth.vis[40]`` (scan input)
     - +13.3
   * - Hold, FF
     - ``u_dispatch.g_entry[13].value_q[12]``
     - ``u_dispatch.g_entry[2].value_q[12]`` (scan input)
     - +13.4

None of them touches the change. The shift mode's worst setup path has +710.4 ps and its worst hold
path is the functional one.

The layout picture ``runs/layout_r12.png`` rings the used spare and the five cells it joins.

Not checked or weak
-------------------

- The spare stands 69 um from the cone, because release 1.2 put no spare group in the upper arm of the
  L. Two long nets now hang on the beat counter's carry and bit 8, whose own paths keep their slack.
- The no-backpressure case hits beat 511 only while a bin start takes 28 read beats from the primitive
  port to the drain. A change of that latency moves the hit to a neighbouring offset, and a larger one
  past all three, and the case would then pass without testing the beat.
- The route holds other nets through special wiring, a method of our own. The routing and DRC checks
  of the sign-off judge its result, and the frozen check the cells below it.
