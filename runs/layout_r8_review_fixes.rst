Layout run r8: the second review's fix
======================================

This run rebuilds the layout after the RTL changes that followed the second review of the plan
(``runs/rtl_freeze.rst``): dispatch backpressure is now a quad held at the port, and the raster's
step functions are shared through ``rop_pkg``. The outline, the floorplan and the flow settings are
those of run r7.

``make signoff SIGNOFF_ARGS=--record`` on the sources of commit 55e99a3 built the design from
synthesis to the GDS in about 5 minutes, ran the full sign-off in 51 minutes and then the project's
own checks on the same layout::

    SIGNOFF PASS limmat_rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.035424 hold_slack_ns=0.00905 port_skew_ns=0.0192 clock_skew_ns=0.0290
             cell_area_um2=8260.5 power_mw=73.682 fill_efficiency_pct=96.1
    6 passed, 0 failed   (scan-shift, check-final-floorplan, check-clocks, final-cells,
                          xcheck-final, and the sign-off run itself)

The bench, gate-level and mutant checks ran all eleven runs, ``ready_after_valid`` and
``bin_order`` among them. The figures went to ``runs/signoff.csv``, and ``runs/layout_r8.png`` is
this run's GDS, with M3 to M7 shown by the layout picture script of the time.

Not checked or weak:

- The DRC deck ran on 100 of the die's 496 windows of 10 um, as sign-off samples them, and 62,137
  markers lie in 14 rules that stock blocks break too.
- The SRAM views are typical only, so the slack of every path through a macro is an estimate.
- IR drop was taken with ideal supplies over the M9 pin shapes, not at bump positions.
- Hold has 9 ps of margin at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - Setup WNS, SS (ps)
     - +39.0
     - +35.4
   * - Hold WNS, FF (ps)
     - +9.0
     - +9.1
   * - Clock skew, port skew (ps)
     - 37.4, 26.2
     - 29.0, 19.2
   * - Clock latency, SS (ps)
     - 267
     - 275
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Registers, placed cells
     - 10,968, 54,093
     - 10,968, 54,357
   * - Cell area (um2), utilization (%)
     - 8,255, 40.7
     - 8,260, 40.7
   * - Power (mW), IR drop (%)
     - 73.7, 2.36
     - 73.7, 2.36
   * - Starting utilization at the floorplan (%)
     - 48.4
     - 48.4
   * - Failed checks
     - 0
     - 0
