Layout run r7: sign-off passes
==============================

Run r6 left two failures. Before this run, two more were found and fixed on the way:

- ``rtl``: the synthesis script sets ``set_register_policy keep``, so every register keeps its RTL
  name and no equal or unread register is joined away (r6).
- ``electrical``: a trial run with that policy failed the slew limit on 11 pins, up to 0.369 ns
  against 0.32 at SS, all in the tree of ``scan_en``. The constraints hold ``scan_en`` by case
  analysis in both modes, so the timer leaves that tree out and ``repair_design`` never looks at it,
  while sign-off holds every pin to the Liberty limit. ``repair_electrical`` now lifts the case
  analysis on the ports listed in ``case_ports`` for each ``repair_design`` and sets it again after.

The hold margin of the repairs went from 10 to 15 ps.

``make signoff SIGNOFF_ARGS=--record`` built the design from synthesis to the GDS in 5 minutes and
then ran the full sign-off in 68 minutes, followed by the project's own checks on the same layout::

    SIGNOFF PASS limmat_rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.038971 hold_slack_ns=0.008965 port_skew_ns=0.0262 clock_skew_ns=0.0374
             cell_area_um2=8254.6 power_mw=73.707 fill_efficiency_pct=96.1

The figures went to ``runs/signoff.csv``. The picture of this run's GDS, drawn with M3 to M7
shown by the layout picture script of the time, was later replaced by that of run r8.

Not checked or weak:

- The DRC deck ran on 100 of the die's 496 windows of 10 um, as sign-off samples them, and 61,467
  markers lie in rules that stock blocks break too.
- The SRAM views are typical only, so the slack of every path through a macro is an estimate.
- IR drop was taken with ideal supplies over the M9 pin shapes, not at bump positions.
- Hold has 9 ps of margin at FF and port skew 26 of the 30 ps allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r6
     - r7
   * - Setup WNS, SS (ps)
     - +34.9
     - +34.3
     - +39.0
   * - Hold WNS, FF (ps)
     - +9.3
     - +9.4
     - +9.0
   * - Clock skew, port skew (ps)
     - 28.0, 20.5
     - 39.6, 27.8
     - 37.4, 26.2
   * - Clock latency, SS (ps)
     - 258
     - 258
     - 267
   * - Router violations, DRC markers
     - 791, 6
     - 0, 0
     - 0, 0
   * - Registers, placed cells
     - 9,819, 45,853
     - 10,825, 49,041
     - 10,968, 54,093
   * - Cell area (um2), utilization (%)
     - 7,313, 38.7
     - 7,886, 39.9
     - 8,255, 40.7
   * - Power (mW), IR drop (%)
     - 72.4, 2.36
     - 72.8, 2.36
     - 73.7, 2.36
   * - Failed checks
     - 13
     - 2
     - 0
