Layout run r5: soft blockages over the macro pin channels
=========================================================

Global routing of every run so far named one tightest area, at the east pin edge of the metadata
register file (220.0, 44.5 to 222.3, 46.7 um), where the 8 um channel to the next register file
opens south. Its demand was 117% of what detailed routing can fill, and 0.6% of the die lay above
100%. It never overflowed, and detailed routing left no marker there once the pin keep-out of r3 was in.
We still tried soft placement blockages over the four 8 um channels between facing macros, on the
netlist of run E, and judged the result at global route:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Without (run E)
     - With blockages (run F)
   * - Overflow of the first routes (tracks)
     - 5,217
     - 3,051
   * - Tightest area
     - 117%
     - 121%
   * - Die above 100%
     - 0.6%
     - 1.4%
   * - Wire length (um)
     - 492,073
     - 511,149
   * - WNS / hold WNS (ps)
     - +27.1 / +10.4
     - +27.3 / +10.2

The tightest area stays at the register file's pin edge, since it is the density of the macro's own
pins (210 on a 33.6 um edge), and the logic pushed out of the channels cost 4% of wire. The blockages
were not taken into the flow.
