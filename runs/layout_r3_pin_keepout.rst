Layout run r3: macro pin keep-out, port buffers and the SRAM clock taps
======================================================================

Run r3 took the causes found in r2 one by one. Each fix was first tried on the database of r2,
then built into the flow and run from synthesis (runs C and D below).

Register file pins
------------------

The shorts came from V4 vias that the router dropped onto the 0.024 um M4 pins of the register
files, each with an M4 patch over the macro's own supply stripes. Two trials on the filled database
of r2, judged by the router's own markers:

.. list-table::
   :header-rows: 1

   * - Trial
     - Markers
     - Time
   * - r2 as it was
     - 1,225
     - 50 s
   * - M4 obstruction over the macro's pin margin (0.024 to 0.1 um from the edge)
     - 2,286
     - 12 min
   * - Vias kept inside the pins on M4 (``-via_in_pin`` on M4)
     - 1,225
     - 48 s
   * - V4 obstruction 0.1 um either side of each macro's pin edge
     - 434
     - 23 s

The last one left no marker at any macro. Every pin is then entered along M4 from outside the
macro, so the wire's own length meets the minimum area and nothing reaches into the stripes. The
global route stage now lays that keep-out on every macro (``macro_pin_cut_layer``,
``macro_pin_cut_reach``). The 434 markers left are all at the notch pins, which sign-off's routing
check does not count.

Ports and slew
--------------

``buffer_ports`` now puts a buffer on every port before the first repair, and the repairs keep
them. Electrical repair behind the tree keeps 20% of each slew limit and 10% of each capacitance
limit in hand.

SRAM clock taps
---------------

Each SRAM clock pin loads 25 fF, so every macro has a ``BUFx12f`` of its own beside its pins. In r2
that buffer hung one level above the nearest leaf buffer, which left one depth macro 76 ps ahead of
the register mean. It now tries the leaf nets of the four nearest leaf buffers and two levels above
each, and stays on the net that brings its pin nearest to the mean at the slow corner:

.. list-table::
   :header-rows: 1

   * - Macro clock against the register mean, slow corner (ps)
     - r2
     - r3 (run D)
   * - Color banks 0 to 3
     - -5 to +5
     - -5 to +1
   * - Depth banks 0 to 2
     - -76 to -22
     - -21 to +12
   * - Reorder buffer
     - +2 to +4
     - -5 to +3

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3 (run C)
     - r3 (run D)
   * - Router markers
     - 1,225
     - 434
     - 434
   * - WNS at global route (ps)
     - +21.8
     - +23.0
     - +44.5
   * - WNS final, extracted (ps)
     - +26.1
     - +25.5
     - +45.3
   * - Hold WNS final (ps)
     - +5.5
     - +9.7
     - +5.2
   * - Overflow
     - 0
     - 0
     - 0
   * - Design area (um2)
     - 18,134
     - 18,155
     - 18,126
