Layout run r1: first pass from the clock tree to detailed routing
================================================================

The first pass took the placed design (``9_detail_place``) through the new stages: the clock trees
of ``clk`` and ``hclk``, repair behind the trees at the slow and the fast corner, global route with
repair on routed estimates, detailed route, and fill after routing.

Timing closed at every stage, and global routing left no overflow. Two things were decided here.

Fill
----

The filler stage stopped at once, finding no filler for the LVT implant. The rows hold cells of all three threshold flavours, and a gap takes fillers of its neighbours'
flavour, so the filler list names ``FILLER`` and ``FILLERxp5`` in R, L and SL. With those alone the
rows took 551,183 filler cells, since the library's largest filler is two sites wide. We moved fill
ahead of detailed routing and put the decaps first (``DECAPx10`` down to ``DECAPx1``), so that
the router sees their M1. That left 85,228 cells for the same rows.

Router markers
--------------

Detailed routing ended with 1,225 markers after five rounds. Two places held them all:

- The ``disp_*`` and ``shd_*`` pins on the two notch edges, about 410 markers. The router takes the
  notch for an obstruction, so every pin there breaks end-of-line spacing and touches it.
- The M4 pin edges of the three register file macros, about 800 markers, with shorts among them.
  This macro's pins stand 0.144 um apart and 0.024 um from the ends of its own M4 supply stripes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - Clock tree, after repair
     - +30.1
     - 0
     - +9.4
   * - Global route, after repair
     - +21.8
     - 0
     - +10.5
   * - Final, extracted
     - +26.3
     - 0
     - +5.4
