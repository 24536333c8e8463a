Release 1.4 checks: CI on the delivered level, the rst_n reason and release 1.3's views
=======================================================================================

No layout changed. Three faults in what surrounds the layouts were mended, and one release run and
two CI runs from clean checkouts show the result.

CI on release 1.4
-----------------

CI's fast lane placed release 1.4 and ran its early sign-off and bench, but proved none of its
netlists and held its placement to no floorplan or scan target. A landing that broke the patched
logic in synthesis, tied a spare into logic, buffered the wrong net at a port or moved a macro or pin
would have passed CI. Release 1.4 stitches its chains behind the clock tree, so the lane now runs its
flow on to the stitch (``fast-stitch``, stages ``10_cts`` and ``11_scan_stitch``), proves that netlist
equal to the patched RTL (``fast-equiv``) and runs the floorplan and scan check on that database with
the forty spare flops named off the chains (``fast-check-floorplan``) and the check's test.

On the release's database both pass. The proof ends equivalent with exit 0, with the ten macros
compared at their pins, and the check reads::

    check macros pass 7 in the north row, 3 under the notch
    check pin_sides pass west 190, south 305, notch_east 66, notch_north 138
    check scan_chains pass 16 chains, 10968 flops (0:718 ... 14:717 15:199)
    check spare_flops pass 40 off the chains (hclk 8, clk 32): spare_g00_flop ...
    floorplan checks: 10 of 10 passed

Each fails on a broken copy (``make test-fast-check-floorplan``, in CI, and ``make test-fast-equiv``,
outside CI since it takes about five minutes on four threads)::

    floorplan check of limmat_rop_fast, color_banks_swapped: fails as it should
    floorplan check of limmat_rop_fast, pin_on_wrong_edge: fails as it should
    floorplan check of limmat_rop_fast, unnamed_spares: fails as it should

The first case swaps two color banks in the north row (``check macros FAIL 2: color1 ... is out of
order``), the second moves ``disp_valid`` to the west edge, and the third names no spare flops, so
that 40 flops off the chains are not spares. Each fails on its own item alone. The equivalence test
turns the candidate's first ``INVx1`` (``_046909_``) into a ``BUFx2``, and the proof ends not
equivalent with exit 1, with a counterexample on ``axi_awaddr[12]``.

The rst_n reason and the release run
------------------------------------

``constraints/common.sdc``, which releases 1.0 to 1.3 source and the 1.0 GHz bin's hand-off
constraints inline, said that ``rst_n`` reaches only the clear pins of ``rop_reset_sync``. From release
1.1 on it also drives the first stage of the ``hclk`` synchronizer in ``rop_state_cdc``. Commit
bf8341a gives both endpoints and changes no value. ``make release`` from a clean checkout of bf8341a,
with an empty build folder and an empty HOME, rebuilt every level (22 minutes on four threads) and
signed all five off, two at a time with seven threads each (156 minutes, with a CI run beside it for
46 of them). Every level passed, with its record check at 20 of 20 and its own checks, and the
timing figures are the recorded ones to the last digit:

.. list-table::
   :header-rows: 1

   * - Level
     - Recorded setup / hold (ns)
     - bf8341a setup / hold (ns)
     - Sign-off
   * - ``limmat_rop``
     - 0.055137 / 0.011414
     - 0.055137 / 0.011414
     - PASS, 29 passed, own checks 6 of 6
   * - ``limmat_rop_eco1``
     - 0.055137 / 0.010994
     - 0.055137 / 0.010994
     - PASS, 31 passed, own checks 6 of 6
   * - ``limmat_rop_lp``
     - 0.039166 / 0.012202
     - 0.039166 / 0.012202
     - PASS, 31 passed, own checks 7 of 7
   * - ``limmat_rop_eco2``
     - 0.039447 / 0.012879
     - 0.039447 / 0.012879
     - PASS, 31 passed, own checks 8 of 8
   * - ``limmat_rop_fast``
     - 0.045519 / 0.012526
     - 0.045519 / 0.012526
     - PASS, 31 passed, own checks 8 of 8

The sdc (23 of 23), exceptions (3 of 3) and constrained (19 of 19) items passed on every level. The
release bars then passed on release 1.4's layout beside the views part, and the run ended 0 after 231
minutes::

    SIGNOFF PASS limmat_rop_fast: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       4 of 4 items passed, 283 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 301 s
    PASS  record       20 of 20 items passed, 0 s
    == release signoff-release and views in 4394 s
    release: 3 passed, 0 failed

The comparison of release 1.4's timing models with release 1.3's gave the table of release 1.4's
release run (the largest, ``ahb_hrdata[31]`` clock-to-output late at SS, -262.79 ps).

Release 1.3's views in make release
-----------------------------------

The 1.0 GHz bin's hand-off constraints that this run wrote began::

    # limmat_rop, func mode: constraints/fast/func.sdc written out by flow/fast/views.tcl for the hand-off
    set clk_period 909

Release 1.4's level sets ``FUNC_SDC``, ``SHIFT_SDC``, ``SDC_FILES``, ``VIEWS_SCRIPT`` and
``VIEW_SDC_DIR`` on make's command line, and every make started from it inherits them. ``make
release`` builds release 1.3's views for the comparison of the timing models from that level's make,
so ``build/limmat_rop_eco2/views``, which a top of the 1.0 GHz bin takes, held release 1.4's
constraints at 909 ps, and release 1.1's views for the comparison's own test did too. The same held in
release 1.4's release run of fcf59f7. Commit c7e88b7 makes the levels of releases 1.0 to 1.3 name
their own constraints and views script again, and ``compare-views-fast`` first checks that each views
folder's constraints come from its own level's source and script. That check fails on the views that
this run wrote::

    views: .../limmat_rop_eco2/views/limmat_rop_func.sdc is not from constraints/func.sdc by
      flow/views.tcl: '# limmat_rop, func mode: constraints/fast/func.sdc written out by
      flow/fast/views.tcl for the hand-off'

Commit ae96fb3 also runs the views check on release 1.3's views in ``make release``
(``check-views-eco2``). Release 1.3's views were then built again at ae96fb3 on this run's layouts,
from release 1.4's make (``make release-views``, the views part of ``make release``, 12 minutes on
three threads). It ended 0: the source check passed on both folders, the views check passed on release
1.4's views and on release 1.3's (424 values at each corner within 5 ps, the largest 1.28 ps, on
``ahb_hrdata[31]`` at SS), and the check's and the comparison's tests passed. Release 1.3's and release
1.1's timing models, release 1.3's abstract and the comparison's table are the same byte for byte as
the ones built with release 1.4's constraints, so the comparison of release 1.4's models with
release 1.3's in the integration notes stands. Only the constraints differ. They now read::

    # limmat_rop, func mode: constraints/func.sdc written out by flow/views.tcl for the hand-off
    set clk_period 1000
    # rst_n is asserted asynchronously. It reaches the clear pins of rop_reset_sync, whose second stage
    # releases the core reset on clk, and, in every release after 1.0, the data pin of the first stage of
    # the two-flop synchronizer on hclk in rop_state_cdc, whose output resets the fabric half of the state
    # handshake. Both first stages may resolve late, so its wires are bounded by one core period and have
    # no hold check.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

CI
--

``.ci/run`` from a clean clone with an empty HOME passed its 42 steps twice:

- commit b590ffa, pinned to 8 of the 15 cores beside the release run's sign-off: 46 minutes (2,751 s),
  the lanes on 2 cores each, bench the longest;
- commit ae96fb3, alone on all 15 cores: 19.8 minutes (1,189 s), the lanes on 4, 3, 3 and 5 cores.

.. list-table:: CI alone on 15 cores, commit ae96fb3
   :header-rows: 1

   * - Lane
     - Cores
     - Time
     - New steps
   * - flow
     - 4
     - 1,006 s
     -
   * - lp
     - 3
     - 1,060 s
     -
   * - fast
     - 3
     - 1,184 s
     - fast-stitch 72 s, fast-equiv 41 s, fast-check-floorplan 2 s, test-fast-check-floorplan 3 s
   * - bench
     - 5
     - 1,025 s
     -

The fast lane is now the longest, and CI meets its aim of 20 minutes with about 10 s to spare.

Not run or weak
---------------

- ``make release`` was not run again in full after c7e88b7 and ae96fb3. Its views part ran at ae96fb3
  on the release run's layouts, and the sign-off of every level is the run above.
- The equivalence test runs outside CI.
- CI proves no netlist of releases 1.1 to 1.3 and holds only release 1.0's and release 1.4's
  placements to the floorplan and scan targets.
- The proof holds ``scan_en`` at 0 and takes crossings as best it can, as for release 1.0.
- CI's margin on its aim of 20 minutes is about 10 s on this machine.
