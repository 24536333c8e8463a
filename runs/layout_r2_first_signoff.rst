Layout run r2: first GDS and full sign-off
==========================================

Run r2 is r1 with fill moved ahead of detailed routing (decaps first), the netlist and DEF written
from the final database, and the GDS streamed from that DEF with the kit's cell layouts. The SRAMs
have no layout and stay empty cells. The full sign-off then ran on it in 64 minutes, 4 cores.

Timing passed at every mode and corner on the sign-off's own extraction::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    setup_slack_ns=0.034936 hold_slack_ns=0.009313 clock_skew_ns=0.02798 port_skew_ns=0.02055 clock_slew_ps=24.5

The layout checks that failed, and their causes:

``routing`` and ``lvs``
    82 shorts and about 700 spacing markers on M4 and M5, all at the pin edges of the register file
    macros, and one short from VDD to VSS through two of those pins in the LVS trace::

        fail shorts: 82 shorts: VDD to _06395_ on M4 at 230.748 41.520 um, ...
        fail shorts: 1 shorts: VDD to VSS to _06392_ to _06395_

    The router dropped V4 vias onto the 0.024 um pins and laid the M4 patch that the via needs over
    the macro's own supply stripes, which end 0.024 um from the pins.

``electrical``
    Ten pins on one net (an INVx1 driving nine INVx4) reached 0.335 ns of slew at SS against the
    library's 0.32 ns, where the placement estimate had kept them under it. 48 inputs met logic
    directly, where setup repair had rebuilt the cone behind a port.

``drc``
    Six markers of ``M5.S.1`` at three ``shd_*`` pins on the north-facing notch edge, each 12 nm from
    the end of an M5 power strap. The pin script reckons the straps from the die's edge, while the
    grid places them from the core's edge and by their middle.

The router's own count also held about 410 markers at the notch pins, where it takes the notch
for an obstruction. Sign-off's routing check does not count those, apart from two wires near the
notch edge (``disp_data[19]`` on V3, ``disp_data[44]`` on M6).

The checks outside the layout failed on causes elsewhere: the backpressure run of the testbench
(``coordinate 65536 outside S12.4``, which also stops coverage and mutants), unlisted crossings and
constant outputs, the fill efficiency goal (83.2% against 90%) and the missing row in
``runs/signoff.csv``. The ``rtl`` check failed because the RTL had changed after this synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
   * - Setup WNS, sign-off (ps)
     - +34.9
   * - Hold WNS, sign-off, FF (ps)
     - +9.3
   * - Clock skew, clk (ps)
     - 28.0
   * - Router violations (sign-off)
     - 791
   * - DRC markers outside the stock set
     - 6
   * - Cell area (um2)
     - 7,313
   * - Power (mW)
     - 72.4
   * - IR drop (%)
     - 2.36
