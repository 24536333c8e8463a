Release 1.4
===========

Release 1.4 of ``limmat_rop`` is layout run r13e, release 1.3's design laid out again for a core period
of 909 ps as the level ``limmat_rop_fast`` (``runs/layout_r13_fast.rst``). The release run built it
again with the same stage scripts, and its sign-off figures are r13e's. It was built and judged from
a clean checkout of commit fcf59f7 with an empty build folder by ``make release
FAST_SIGNOFF_ARGS=--record``, in 208 minutes on a machine of 15 cores and 48 GB:

1. ``make signoff``: release 1.0's flow from synthesis to GDS, release 1.1's ECO on that layout,
   release 1.2's own flow to GDS, release 1.3's change on it and release 1.4's own flow to GDS (19
   minutes in all, on four threads), then the five levels' full sign-off and the project's own checks,
   two at a time with seven threads each (125 minutes, each level's sign-off run 34 to 41 minutes
   and its own checks 4 to 5 more).
2. ``signoff run --release`` on release 1.4's layout, with the release bars, beside
3. ``make views``, ``make test-check-views``, ``make compare-views-fast`` and ``make test-compare-views``
   on release 1.4's layout, which also builds release 1.3's views for the comparison.

Two CI runs ran beside it, and a third after it, each from a clean checkout with an empty HOME (CI,
below).

An earlier release run, from a clean checkout of 16aace6 (the same stage scripts and so the same
layouts), signed the five levels off five at a time with three threads each. Available memory fell to
0.5 GB, and the kernel killed release 1.4's sign-off about 18 minutes in, after its crossings item;
when the run was stopped, the four other levels had passed 18 to 20 items each and failed none.
Commit fcf59f7 then gave each level 20 GB of the machine's memory, which makes two at a time there.
With two at a time, available memory stayed at 20 GB or more.

The new level recorded its figures into ``runs/signoff.csv`` in step 1 (``--record``), and the
release bars in step 2 compared the same layout against them.

::

    == level build/limmat_rop
    SIGNOFF PASS limmat_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    6 passed, 0 failed
    == level build/limmat_rop_eco1
    SIGNOFF PASS limmat_rop_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    6 passed, 0 failed
    == level build/limmat_rop_lp
    SIGNOFF PASS limmat_rop_lp: 31 passed; not applicable: antenna, rebuilt, levels
    7 passed, 0 failed
    == level build/limmat_rop_eco2
    SIGNOFF PASS limmat_rop_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    8 passed, 0 failed
    == level build/limmat_rop_fast
    SIGNOFF PASS limmat_rop_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    8 passed, 0 failed
    signoff: 0 of 5 levels failed
    == release signoff pass in 8616 s
    == release signoff-release and views of limmat_rop_fast, side by side
    SIGNOFF PASS limmat_rop_fast: 31 passed; not applicable: antenna, rebuilt, levels
    check model_slow pass: 424 values on 6 interfaces within 5 ps; ... hold +2.80 ps (axi_wready rise, ideal) ...
    compare_views pass: 693 values on 56 of 64 ports in both, table in build/limmat_rop_fast/reports/compare_views.txt
    == release signoff-release and views in 3850 s
    release: 3 passed, 0 failed

The release bars passed every check that applies, the level's frozen table, goals and planted faults
among them, and the record check passed 20 of 20 items against the figures that step 1 wrote. Step 2
and 3 took 64 minutes; the release bars' gate-level simulations ended 47 minutes in. The run's log also
holds a few lines from the stopped first run's last shell, which wrote to the same file as it ended:
they name that run's five levels as failed, since their folders were gone by then.

Releases 1.0 to 1.3 each found all 20 of their figures in ``runs/signoff.csv`` within 2% (record 20 of
20). Release 1.1's frozen table against release 1.0's final layout passed 7 of 7, release 1.2's
against release 1.0's 4 of 4 and release 1.3's against release 1.2's 6 of 6, each with its goals and
its planted fault, so none of them moved. The new level's figures::

    figures: bench_bin_quads_per_kcycle=966 bench_run_quads_per_kcycle=878 bench_blend_lanes=4
             bench_cycles=26593 synth_cells=43671 die_area_um2=44104 core_area_um2=43625
             cell_area_um2=8041.9 wire_length_um=4.1019e+05 power_mw=68.765 period_ns=0.909
             setup_slack_ns=0.045519 hold_slack_ns=0.012526 timed_endpoints=47252 exceptions=8
             excepted_endpoints=388 max_delays_ns=0.909 fill_efficiency_pct=96.6

Its frozen table against release 1.3's final DEF (ports, pins, pin order, outline) passed 4 of 4, its
goals 8 of 8, and its two planted faults, release 1.2's depth write gate and release 1.3's sweep carry
made again on the level's own copy, each failed the bench (in step 1 and again in step 2)::

    caught by bench:run/test=workload: %Error: rop_sram_sp.sv:34: Assertion failed in
    limmat_rop_tb.dut.u_depth.g_slice[0].u_slice.u_bank.a_clock_on_access: 'assert' failed.
    caught by bench:run/test=bin_order: BENCH FAIL cycle 19665: bin (28,8) pixel (0,0) screen
    (1792,512): got 3c3c3c3c expected c3a55ac3, after: [cycle 0] test bin_order, clk period 0.909 ns

The project's own checks on the new level passed 7 of 7 (the level's log counts 8 steps with the
sign-off run): scan shift through all 16 chains with the 40 spare flops named off them, floorplan and utilization, clock skew and insertion, 13 of 13 macro
clock pins through their gates, the spare check (400 unused and tied), the cell mix (SLVT 15.5%) and
the four-state check on the final netlist.

Views
-----

``build/limmat_rop_fast/views/`` holds the same files as the earlier releases', made from r13e's
layout, one session a corner for the timing models. Their check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Abstract footprint
     - ``OVERLAP`` over the L (33,078.38 um2), size 297 x 148.5 um
   * - Notch
     - 19 layers obstructed, none in the notch
   * - Pins
     - 699 signal pins on their documented edge and layer, in order; VDD and VSS on 14 M9 straps each
   * - Read back
     - OpenROAD reads the abstract with its 701 pins; both modes' constraints read on the netlist
       without a message
   * - Timing models
     - 424 values on 6 interfaces at each of SS, TT and FF within 5 ps of flat timing, largest
       difference 2.80 ps (SS, hold of ``axi_wready`` with an ideal clock)

Each of the five broken views failed for its own reason, as for the earlier releases: an obstruction
in the notch, a pin on the wrong layer, a pin on the wrong edge, a rectangular footprint and an arc
shifted by 40 ps.

Against release 1.3's models, on the same 64 sampled ports, every port and arc is in both (693 values
a corner on the 56 ports that have arcs). The layout is new, so the arcs moved, by up to 263 ps (the
late clock-to-output of ``ahb_hrdata[31]`` at SS, now 532 ps against 795 ps); the integration notes give
the largest difference of each interface and what a top must time again. The comparison's own test
passed on its six cases, each of the four broken ones failing for its own reason.

CI
--

``.ci/run`` passed its 38 steps in both runs, each from a clean checkout with an empty HOME, and
again once the release run had ended:

- commit fcf59f7, pinned to 8 of the 15 cores beside release 1.4's sign-off in step 1: 30 minutes
  (1,823 s), the lanes on 2 cores each;
- commit 3ef18ad (fcf59f7 with the recorded figures), pinned to 11 cores beside the release bars'
  sign-off: 22 minutes (1,316 s), the lanes on 3, 2, 2 and 4 cores, ending after 20 to 22 minutes;
- commit f1fb820 (with the integration notes' model comparison), alone on all 15 cores: 17 minutes
  (1,034 s), the lanes on 4, 3, 3 and 5 cores, ending after 15 to 17 minutes.

Not checked or weak
-------------------

- The weak points in the run record stand (``runs/layout_r13_fast.rst``): port skew 37.9 ps of 45.5 ps,
  the bench's clock at 910 ps, margins set from one layout's gap, the macro gates hung on placement
  estimates, SLVT kept on paths with 45 to 60 ps.
- The memory budget of 20 GB a level rests on this one machine and these five levels.
- As for the earlier releases: typical-only SRAM views, DRC on 90 of 450 windows, IR drop from ideal
  M9 sources, the RTL check's random-cycle compare points, and timing models compared on a sample of
  ports.
