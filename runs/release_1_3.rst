Release 1.3
===========

Release 1.3 of ``limmat_rop`` is layout run r12, release 1.2's layout with the clear sweep's carry made
with one spare cell and metal alone (``runs/layout_r12_eco2.rst``). It was built and judged from a
clean checkout of commit 200b921 with an empty build folder by ``make release
ECO2_SIGNOFF_ARGS=--record``, in 187 minutes on a machine of 15 cores:

1. ``make signoff``: release 1.0's flow from synthesis to GDS, release 1.1's ECO on that layout,
   release 1.2's own flow to GDS and release 1.3's change on it, then the four levels' full sign-off
   and the project's own checks side by side, three sign-off jobs each (118 minutes in all, the
   sign-offs 86 to 93 minutes each). A CI run that had started beside it was stopped in the sign-offs'
   eleventh minute, when the load average reached 24 and free memory 10 GB, and the load then stayed
   at about 12 to 14 on the 15 cores.
2. ``signoff run --release`` on release 1.3's layout, with the release bars, beside
3. ``make views``, ``make test-check-views``, ``make compare-views-eco2`` and ``make test-compare-views``
   on release 1.3's layout, which also builds release 1.2's views for the comparison.

The new level recorded its figures into ``runs/signoff.csv`` in step 1 (``--record``), and the
release bars in step 2 compared the same layout against them. The four levels' final DEF and netlist
from the clean checkout were byte for byte those of the layouts judged during the work.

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
    SIGNOFF PASS limmat_rop_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    8 passed, 0 failed
    signoff: 0 of 4 levels failed
    == release signoff pass in 7066 s
    == release signoff-release and views of limmat_rop_eco2, side by side
    SIGNOFF PASS limmat_rop_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    check model_slow pass: 424 values on 6 interfaces within 5 ps; ... clock-to-output late -1.28 ps
    compare_views pass: 693 values on 56 of 64 ports in both, table in build/limmat_rop_eco2/reports/compare_views.txt
    == release signoff-release and views in 4137 s
    release: 3 passed, 0 failed

The release bars passed every check that applies, the level's frozen table, goals and planted fault
among them, and the record check passed 20 of 20 items against the figures that step 1 wrote. Step 2
and 3 took 69 minutes, 48 of them in the release bars' gate-level simulations.

Releases 1.0, 1.1 and 1.2 each found all 20 of their figures in ``runs/signoff.csv`` within 2% (record
20 of 20). Release 1.1's frozen table against release 1.0's final layout passed 7 of 7, and release
1.2's against release 1.0's 4 of 4, with its goals and its planted gate fault, so none of them moved.
The new level's figures::

    figures: bench_bin_quads_per_kcycle=961 bench_run_quads_per_kcycle=874 bench_blend_lanes=4
             bench_cycles=26670 synth_cells=43289 die_area_um2=44104.5 cell_area_um2=7954.8
             wire_length_um=407237 power_mw=62.249 setup_slack_ns=0.039447 hold_slack_ns=0.012879
             fill_efficiency_pct=96.1 nets_rerouted=6 cells_added=0 cells_removed=0 cells_moved=0
             cells_resized=0

Its frozen table against release 1.2's final DEF (base layers with fill, clock trees, ports, pins, pin
order, outline) passed 6 of 6, its goals (release 1.2's eight and the four cell counts at 0) 12 of 12,
and its planted fault, the carry taken out again, failed the bench::

    caught by bench:run/test=bin_order: BENCH FAIL cycle 19575: bin (28,8) pixel (0,0) screen
    (1792,512): got 3c3c3c3c expected c3a55ac3

The project's own checks on the new level passed 8 of 8: scan shift through all 16 chains with the 40
spare flops named off them, floorplan and utilization, clock skew and insertion with the port
registers against release 1.1's (+8.3, +5.3, +2.0 and +6.5 ps), 13 of 13 macro clock pins through their
gates, the spare check (one used, 399 unused and tied), the cell mix (SLVT 4.8%) and the four-state
check on the final netlist.

Views
-----

``build/limmat_rop_eco2/views/`` holds the same files as the earlier releases', made from r12's
layout. Their check passed:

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

Against release 1.2's models, on the same 64 sampled ports, every port and arc is in both (693 values
a corner on the 56 ports that have arcs). Every arc is within 0.7 ps of release 1.2's (largest +0.68 ps,
the early clock-to-output of ``axi_bready`` at SS) and the models' insertion delays within 0.5 ps, as
a change that touches no port's path should give. The comparison's own test passed on its six cases.

Not checked or weak:

- The weak points in the run record stand: the spare is 69 um from the logic it joins, and the
  no-backpressure case depends on the start's latency from the primitive port to the drain.
- As for the earlier releases: typical-only SRAM views, DRC on 90 of 450 windows, IR drop from ideal
  M9 sources, the RTL check's random-cycle compare points, and timing models compared on a sample of
  ports.
