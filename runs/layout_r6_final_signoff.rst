Layout run r6: make signoff with the fixes of r3 and r4
=======================================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the design from synthesis (10,825 registers) and ran
the full sign-off in 68 minutes. The flow from synthesis to the GDS took 4 minutes. Every layout
check passed::

    PASS  placement    4 of 4      PASS  routing      6 of 6
    PASS  lvs          7 of 7      PASS  drc          3 of 3
    PASS  electrical  13 of 13     PASS  slack       42 of 42
    PASS  clocks      16 of 16     PASS  grid         7 of 7
    PASS  power        4 of 4      PASS  ir           2 of 2
    figures: setup_slack_ns=0.034291 hold_slack_ns=0.009445 port_skew_ns=0.0278 clock_skew_ns=0.0396

Two checks failed. ``structure`` named the 12 constant ``axi_awaddr`` outputs, which the
configuration lists since then. ``rtl`` failed with 10,358 of 11,041 next states unmatched::

    note: 370 registers of the RTL have no partner: u_color.blend.age_valid[1], ...
    note: 18 registers of the final netlist have no partner: u_color.blend.age_valid[0], ...

The RTL had changed again after this synthesis, but a scratch copy built from unchanged RTL failed
the same way (10,426 of 11,185), so the cause is in synthesis: under its default register policy it
joins equal registers, drops unread and constant ones, and keeps a few bits under other names, and
the check cannot pair the logic behind them. With ``set_register_policy keep`` the same check passed
on the scratch copy::

    PASS  rtl          7 of 7 items passed, 902 s
    note: not a full proof: 515 of 35267 compare points rest on 20000 random cycles

That policy went into the synthesis script for the next run, with the hold margin raised from 10
to 15 ps, since hold read about 5 ps worse after routing than at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r6
   * - Setup WNS, SS (ps)
     - +34.9
     - +34.3
   * - Hold WNS, FF (ps)
     - +9.3
     - +9.4
   * - Port skew (ps)
     - 20.5
     - 27.8
   * - Router violations
     - 791
     - 0
   * - DRC markers outside the stock set
     - 6
     - 0
   * - Placed cells
     - 45,853
     - 49,041
   * - Cell area (um2)
     - 7,313
     - 7,886
   * - Power (mW), IR drop (%)
     - 72.4, 2.36
     - 72.8, 2.36
