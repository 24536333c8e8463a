Release 1.1
===========

Release 1.1 of ``limmat_rop`` is layout run r10, the state crossing ECO on release 1.0's layout
(``runs/layout_r10_eco1.rst``). It was built and judged from a clean checkout of commit a40841c with an
empty build folder by ``make release ECO_SIGNOFF_ARGS=--record``, in 138 minutes on 8 cores:

1. ``make signoff``: release 1.0's flow from synthesis to GDS, the ECO on that layout, then both
   levels' full sign-off and the project's own checks side by side, four threads each.
2. ``signoff run --release`` on the ECO's layout, with the release bars, beside
3. ``make views`` and ``make test-check-views`` on the ECO's layout.

The ECO's level recorded its figures into ``runs/signoff.csv`` in step 1 (``--record``), and the
release bars in step 2 compared the same layout against them.

::

    == level build/limmat_rop
    SIGNOFF PASS limmat_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    6 passed, 0 failed
    == level build/limmat_rop_eco1
    SIGNOFF PASS limmat_rop_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    6 passed, 0 failed
    signoff: 0 of 2 levels failed
    == release signoff pass in 4637 s
    == release signoff-release and views of limmat_rop_eco1, side by side
    SIGNOFF PASS limmat_rop_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    check model_slow pass: 424 values on 6 interfaces within 5 ps; ... clock-to-output late -2.18 ps
    == release signoff-release and views in 3635 s
    release: 3 passed, 0 failed

The release bars passed every check that applies, the ECO's frozen table, goals and planted fault
among them, and the record check passed 20 of 20 items against the figures that step 1 wrote::

    figures: die_area_um2=44104 cell_area_um2=8284.4 wire_length_um=4.1307e+05 power_mw=73.728
             setup_slack_ns=0.055137 hold_slack_ns=0.010994 fill_efficiency_pct=96.1

Release 1.0's level found all 20 figures of ``runs/signoff.csv`` within 2% (record 20 of 20), so
release 1.0 is unchanged by the ECO's sources. Its own checks passed on its layout as before.

Views
-----

``build/limmat_rop_eco1/views/`` holds the same files as release 1.0's, made from the ECO's layout.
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
       difference 2.18 ps (SS, late clock-to-output of ``ahb_hrdata[31]``)

Each of the five broken views failed for its own reason, as for release 1.0.

Not checked or weak:

- The weak points of the ECO in its run record, and of release 1.0 in ``runs/release_1_0.rst``,
  stand: typical-only SRAM views, DRC on 90 of 450 windows, IR drop from ideal M9 sources, the RTL
  check's 526 random-cycle compare points, and timing models compared on 61 sampled ports.
- The top must hold ``rst_n`` low for at least four ``hclk`` cycles while ``hclk`` runs.
