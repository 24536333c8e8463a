Release 1.0
===========

Release 1.0 of ``limmat_rop`` is the layout of run r9, built again and judged from a clean checkout
of commit 42b768a with an empty build folder by ``make release``, in 126 minutes on 4 cores:

1. ``make signoff``: synthesis to GDS, the full sign-off and the project's own checks.
2. ``signoff run --release`` on the same layout, with the release bars.
3. ``make views``: the hand-off views, read back by their check.
4. ``make test-check-views``: the check on five broken views, each of which it must fail.

::

    == release signoff pass in 4013 s
       SIGNOFF PASS limmat_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       6 passed, 0 failed
    == release signoff-release pass in 3324 s
       SIGNOFF PASS limmat_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == release views pass in 130 s
       checked build/limmat_rop/views: pass (0 failed)
    == release test-check-views pass in 90 s
    release: 4 passed, 0 failed

Both sign-off runs gave exactly the figures of run r9, and their record check found all 20 of
``runs/signoff.csv`` within its 2%::

    figures: die_area_um2=44104 cell_area_um2=8283.5 wire_length_um=4.1293e+05 power_mw=73.726
             setup_slack_ns=0.055137 hold_slack_ns=0.011414 fill_efficiency_pct=96.1

The layout is the same as r9's, so r9's record (``runs/layout_r9_outline.rst``) holds its worst paths,
its timing risks and its picture. Nothing is listed in ``signoff/pending``.

Views
-----

``build/limmat_rop/views/`` holds ``limmat_rop.gds``, ``.lef``, ``.def``, ``.v`` and ``.spef``, the
timing models ``limmat_rop_slow.lib``, ``_typical.lib`` and ``_fast.lib`` and the constraints
``limmat_rop_func.sdc`` and ``limmat_rop_shift.sdc``. Their check passed:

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
       difference 2.20 ps (SS, late clock-to-output of ``ahb_hrdata[31]``)

Each broken view failed for its own reason: an M3 obstruction in the notch, ``hclk`` on M5, an
``axi_*`` pin on the west edge, a rectangular footprint, and a model whose ``disp_ready`` setup arc is
40 ps off.

Not checked or weak:

- The SRAM views are typical only, so every path through a macro is an estimate, in the block and in
  its timing models.
- The DRC deck ran on 90 of the die's 450 windows, and 57,868 markers lie in 14 rules that stock
  blocks break too.
- The RTL check rests 526 of 35,267 compare points (the register files' read and write enables) on
  20,000 random cycles rather than a proof.
- IR drop was taken with ideal supplies over the M9 pins, not at bump positions.
- The timing models were compared on 61 sampled ports, with ``rst_n`` left out, and in the functional
  mode only. Routing from a real top to the abstract's pins has not been tried.
- No ``[[fault]]`` is listed, so the release's faults check had nothing to plant.
