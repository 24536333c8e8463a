Release 1.2
===========

Release 1.2 of ``limmat_rop`` is layout run r11, a new layout of release 1.1's design with the macros'
clocks gated, the chains stitched by clock leaf, hold cells and spare cells (``runs/layout_r11_lp.rst``).
It was built and judged from a clean checkout of commit 522c1b1 with an empty build folder by
``make release LP_SIGNOFF_ARGS=--record``, in 130 minutes on a machine of 15 cores, beside a CI run of the
same commit for its first 35 minutes:

1. ``make signoff``: release 1.0's flow from synthesis to GDS, release 1.1's ECO on that layout,
   release 1.2's own flow to GDS, then the three levels' full sign-off and the project's own checks
   side by side, four threads each.
2. ``signoff run --release`` on release 1.2's layout, with the release bars, beside
3. ``make views``, ``make test-check-views``, ``make compare-views`` and ``make test-compare-views``
   on release 1.2's layout, which also builds release 1.1's views for the comparison.

The new level recorded its figures into ``runs/signoff.csv`` in step 1 (``--record``), and the
release bars in step 2 compared the same layout against them. The level's final DEF and netlist from
the clean checkout were byte for byte those of the layout that ``make signoff-lp`` had judged before
(``runs/layout_r11_lp.rst``).

::

    == level build/limmat_rop
    SIGNOFF PASS limmat_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    6 passed, 0 failed
    == level build/limmat_rop_eco1
    SIGNOFF PASS limmat_rop_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    6 passed, 0 failed
    == level build/limmat_rop_lp
    SIGNOFF PASS limmat_rop_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
    7 passed, 0 failed
    signoff: 0 of 3 levels failed
    == release signoff pass in 5040 s
    == release signoff-release and views of limmat_rop_lp, side by side
    SIGNOFF PASS limmat_rop_lp: 31 passed; not applicable: antenna, rebuilt, levels
    check model_slow pass: 424 values on 6 interfaces within 5 ps; ... clock-to-output late -1.28 ps
    compare_views pass: 693 values on 56 of 64 ports in both, table in build/limmat_rop_lp/reports/compare_views.txt
    == release signoff-release and views in 2748 s
    release: 3 passed, 0 failed

The release bars passed every check that applies, the level's frozen table, goals and planted fault
among them, and the record check passed 20 of 20 items against the figures that step 1 wrote.

Release 1.0's and release 1.1's levels each found all 20 of their figures in ``runs/signoff.csv``
within 2% (record 20 of 20), and release 1.1's frozen table against release 1.0's final layout passed 7
of 7, so neither moved. The new level's figures::

    figures: bench_bin_quads_per_kcycle=961 bench_run_quads_per_kcycle=874 bench_blend_lanes=4
             bench_cycles=26670 synth_cells=43306 die_area_um2=44104 cell_area_um2=7954.8
             wire_length_um=4.07e+05 power_mw=62.248 setup_slack_ns=0.039166 hold_slack_ns=0.012202
             fill_efficiency_pct=96.1

Its goals (power, cell area, blend lanes, workload cycles, setup and hold slack, fill rate, die area)
passed 8 of 8, and its planted fault, the depth banks' gate enable without the write cycles, failed
the bench::

    caught by bench:run/test=workload: %Error: rop_sram_sp.sv:34: Assertion failed in
    limmat_rop_tb.dut.u_depth.g_slice[0].u_slice.u_bank.a_clock_on_access

The project's own checks on the new level: scan shift through all 16 chains with the 40 spare flops
named off them, floorplan and utilization, clock skew and insertion with the port registers against
release 1.1's (+7.8, +5.1, +2.0 and +6.5 ps), 13 of 13 macro clock pins through their gates, the cell
mix (SLVT 4.8%) and the four-state check on the final netlist.

Views
-----

``build/limmat_rop_lp/views/`` holds the same files as the earlier releases', made from r11's layout.
Their check passed:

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
       difference 1.28 ps (SS, late clock-to-output of ``ahb_hrdata[31]``)

Each of the five broken views failed for its own reason, as for the earlier releases.

Against release 1.1's models, on the same 64 sampled ports, every port and arc is in both (693 values
a corner on the 56 ports that have arcs). The largest differences at SS are +262.2 ps on the late
clock-to-output of ``ahb_hrdata[31]``, +202.3 ps on the setup of ``ahb_hwdata[31]``, and up to 80 ps on
the other interfaces; the models' insertion delays moved by up to 20.9 ps. The integration notes give
the table. The comparison's own test passed on its six cases (an unchanged and a shifted copy pass, a
removed arc, a renamed port, a cut-off model and a missing corner each fail for their own reason).

Not checked or weak:

- The weak points in the run record stand: power recovery after routing saved almost nothing, the
  gates are hung by arrival rather than by their enables' slack, and port skew rose to 16.3 ps.
- The timing models' arcs moved with the new placement, by up to 262 ps on ``ahb_*``; every port meets
  its interface budget, but a top that used release 1.1's arcs with less margin must time again.
- As for the earlier releases: typical-only SRAM views, DRC on 90 of 450 windows, IR drop from ideal
  M9 sources, the RTL check's random-cycle compare points, and timing models compared on 61 sampled
  ports.
