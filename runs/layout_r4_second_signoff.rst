Layout run r4: sign-off on the newer RTL, with the fixes of r3
==============================================================

Run E took the flow of r3 (pin keep-out, port buffers, SRAM clock taps by timing) through
``make signoff`` on the RTL of that hour (10,198 flops). The flow ran from synthesis to the GDS in
4 minutes, and sign-off in about 60.

The layout checks that failed in r2 now pass::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed

One electrical failure was left::

    fail slew/func/SS: 8 pins over; worst rebuffer213/A 0.3265 ns (at most 0.32)

The net is again an INVx1 driving seven INVx4, made by setup repair after ``repair_design`` had run,
so the slew margin never saw it. The fix runs ``repair_design`` once more between setup and hold
repair, in both repair stages. On a scratch copy of the flow, ``signoff run --only electrical``
then passed 13 of 13.

The DRC deck found ``M5.S.1`` again at two of the three ``shd_*`` pins of r2. The pin script placed the M5 pins
clear of straps that it reckoned from the die's edge, while the grid draws them from the core's
edge and by their middle, 0.78 to 1.09 um into each 5.4 um step. With the straps reckoned as the
grid draws them, no M5 pin lies within 0.1 um of a strap (25 did before).

The other failures were outside the layout: 12 constant ``axi_awaddr`` outputs not listed in the
configuration, the ``rtl`` check against RTL that changed after this synthesis, and the workload's
own rate check on the netlists (897 quads per 1000 cycles against 900), which stops gatesim,
power and ir.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r4
   * - Setup WNS, sign-off, SS (ps)
     - +34.9
     - +42.7
   * - Hold WNS, sign-off, FF (ps)
     - +9.3
     - +1.4
   * - DRC markers outside the stock set
     - 6
     - 4 (the same M5.S.1 pins)
   * - Routing check
     - 791 markers, 82 shorts
     - pass
   * - LVS
     - 1 short
     - pass
   * - Slew over the limit
     - 10 pins, 0.335 ns
     - 8 pins, 0.3265 ns
   * - Ports without a buffer
     - 48
     - 0
