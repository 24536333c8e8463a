Layout runs
===========

One line for each run of the layout flow that decided something. Slack is in ps, from the flow's
own extraction with the slow and the fast corner loaded, or from sign-off where marked (s/o).
Overflow is the global route's at its end. Markers are the router's own count, and for runs that
went through sign-off also its routing check and the DRC deck's markers outside the stock set.
Area is the cells and macros without decaps and fill: the flow's design area (taps included), or
sign-off's cell and macro area (taps aside) for runs that went through sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - Markers / DRC
     - Area (um2)
   * - r1
     - layout_r1_first_route
     - detailed route, fill after it
     - +26.3
     - 0
     - +5.4
     - 0
     - 1,225 / not run
     - 18,134
   * - r2
     - layout_r2_first_signoff
     - GDS, full sign-off
     - +34.9 (s/o)
     - 0
     - +9.3 (s/o)
     - 0
     - 1,225, 791 (s/o) / 6
     - 17,987 (s/o)
   * - r3 (run C)
     - layout_r3_pin_keepout
     - GDS
     - +25.5
     - 0
     - +9.7
     - 0
     - 434 / not run
     - 18,155
   * - r3 (run D)
     - layout_r3_pin_keepout
     - GDS
     - +45.3
     - 0
     - +5.2
     - 0
     - 434 / not run
     - 18,126
   * - r4 (run E)
     - layout_r4_second_signoff
     - GDS, full sign-off
     - +42.7 (s/o)
     - 0
     - +1.4 (s/o)
     - 0
     - 434, 0 (s/o) / 4
     - 18,221 (s/o)
   * - r5 (run F)
     - layout_r5_channel_blockage
     - global route
     - +27.3
     - 0
     - +10.2
     - 0
     - not run
     - 18,388
   * - r6
     - layout_r6_final_signoff
     - GDS, full sign-off
     - +34.3 (s/o)
     - 0
     - +9.4 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,560 (s/o)
   * - r7
     - layout_r7_signoff_pass
     - GDS, full sign-off: PASS
     - +39.0 (s/o)
     - 0
     - +9.0 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,929 (s/o)
   * - r8
     - layout_r8_review_fixes
     - GDS, full sign-off: PASS
     - +35.4 (s/o)
     - 0
     - +9.1 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,935 (s/o)
   * - r9 A
     - layout_r9_outline
     - detailed route, 6.30 um pin channels
     - +24.1
     - 0
     - +9.9
     - 0
     - 408 / not run
     - 19,109
   * - r9 B
     - layout_r9_outline
     - detailed route, 6.92 um dispatch channel
     - +43.7
     - 0
     - +11.7
     - 0
     - 408 / not run
     - 19,099
   * - r9
     - layout_r9_outline
     - B from a clean checkout, GDS, full sign-off: PASS
     - +55.1 (s/o)
     - 0
     - +11.4 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,958 (s/o)
   * - release 1.0
     - release_1_0
     - r9 again from a clean checkout of 42b768a: make signoff, signoff --release, views: PASS
     - +55.1 (s/o)
     - 0
     - +11.4 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,958 (s/o)
   * - r10
     - layout_r10_eco1
     - release 1.1: the state crossing ECO on r9, from a clean checkout of a40841c beside r9's level,
       GDS, full sign-off of both levels: PASS
     - +55.1 (s/o)
     - 0
     - +11.0 (s/o)
     - not reported (incremental)
     - 408, 0 (s/o) / 0
     - 18,958 (s/o)
   * - release 1.1
     - release_1_1
     - r10 again from a clean checkout of a40841c: make signoff of both levels, signoff --release of
       the ECO, views: PASS
     - +55.1 (s/o)
     - 0
     - +11.0 (s/o)
     - not reported (incremental)
     - 408, 0 (s/o) / 0
     - 18,958 (s/o)
   * - r11a
     - layout_r11_lp
     - release 1.2's level, first layout with the macro gates (flow of 5d4850a), GDS; sign-off's
       slack, power, clocks and goals on a copy, the project's clock check FAIL (``hclk`` port
       registers 28.9 ps earlier than 1.1's at SS)
     - +34.2 (s/o)
     - 0
     - +9.7 (s/o)
     - 0
     - 408 / not run
     - 18,633 (s/o)
   * - r11
     - layout_r11_lp
     - release 1.2's level with two ``hclk`` root buffers and setup repaired with 20 ps in hand (flow
       of d9aabf7), GDS, full sign-off of the level alone: every check passed but the record, not yet
       written; own checks 6 of 6
     - +39.2 (s/o)
     - 0
     - +12.2 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,629 (s/o)
   * - release 1.2
     - release_1_2
     - r11 again from a clean checkout of 522c1b1, byte for byte: make signoff of all three levels
       (PASS each, own checks passing), signoff --release of the new level, views and their
       comparison with 1.1's: PASS
     - +39.2 (s/o)
     - 0
     - +12.2 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,629 (s/o)
   * - r12 (attempt 1)
     - layout_r12_eco2
     - release 1.3's change on r11: one spare ``AO22x1`` fed by ``resolve_active``'s own QN; flow's
       final timing, rejected
     - +13.0
     - 0
     - +10.0
     - -
     - 408 / not run
     - -
   * - r12 (attempt 2)
     - layout_r12_eco2
     - an OR behind the old data gate in three spares; flow's final timing, rejected
     - -101.9
     - -101.9
     - +10.0
     - -
     - 408 / not run
     - -
   * - r12 (attempt 3, first route)
     - layout_r12_eco2
     - one ``AO22x1`` fed by a copy of ``!resolve_active`` that already runs past the spares; the router
       moved 14 neighbouring nets
     - +32.6
     - 0
     - +10.0
     - -
     - 408 / not run
     - -
   * - r12
     - layout_r12_eco2
     - attempt 3 with every other net held during the route (six nets rerouted), from a clean checkout
       of 200b921 in the release run: make signoff of all four levels (PASS each, own checks passing),
       signoff --release of the new level, views and their comparison with 1.2's: PASS
     - +39.4 (s/o)
     - 0
     - +12.9 (s/o)
     - -
     - 408, 0 (s/o) / 0
     - 18,629 (s/o)
   * - r13a
     - layout_r13_fast
     - release 1.4 at 909 ps with release 1.2's stage scripts, to global route
     - +24.9
     - 0
     - +13.0
     - 0
     - not run
     - 18,833
   * - r13b
     - layout_r13_fast
     - the level's own stages, macro gates hung for the most slack; flow's final timing
     - +33.8
     - 0
     - +10.6
     - 0
     - 408 / not run
     - -
   * - r13c
     - layout_r13_fast
     - macro gates nearest the register mean among those with 60 ps; flow's final timing
     - +29.8
     - 0
     - +10.4
     - 0
     - 408 / not run
     - -
   * - r13d
     - layout_r13_fast
     - spares in the upper arm's pin channels, flavour stage at 33 ps; sign-off stopped after its IR
       drop item, hold under the goal
     - +31.8 (s/o)
     - 0
     - +7.0 (s/o)
     - 0
     - 408 / not run
     - -
   * - r13e
     - layout_r13_fast
     - hold repaired 6 ps further on hclk, flavour stage at 45 ps; full sign-off (30 passed, record not
       yet written), the release run's layout is the same
     - +45.5 (s/o)
     - 0
     - +12.5 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,716 (s/o)
   * - release 1.4
     - release_1_4
     - r13e again from a clean checkout of fcf59f7: make signoff of all five levels, two at a time
       (PASS each, own checks passing), signoff --release of the new level, views and their
       comparison with 1.3's: PASS
     - +45.5 (s/o)
     - 0
     - +12.5 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,716 (s/o)
   * - release 1.4 again
     - release_1_4_checks
     - r13e and the earlier levels again from a clean checkout of bf8341a (the rst_n reason in the
       shared constraints): make release, every level PASS with its recorded figures, release bars PASS
     - +45.5 (s/o)
     - 0
     - +12.5 (s/o)
     - 0
     - 408, 0 (s/o) / 0
     - 18,716 (s/o)
