RTL freeze and the final outline
================================

The RTL is frozen at commit 7038572 (the blend write-back buffer), with the sign-off configuration
and the layout flow of commit 115eb16. After the freeze an RTL change needs a reason from a report,
a review or a failing test.

What the reports asked for before the freeze
--------------------------------------------

- The workload's in-bin rate was 882 quads per 1000 cycles against the 900 that the limits require.
  A per-cycle count of the bins found the losses (clear not merged with resolve, raster bubbles
  between triangles, an empty quad queue behind depth, bank conflicts at the blend write-back), and
  commits 8789afc and 7038572 removed them. The rate is now 961 on the default seed and 948 to 974
  over ten seeds.
- The first full sign-off (layout run r2) failed structure on constant outputs and an unread input.
  These are true of the design (every burst is 128 beats at a 4 KB boundary, the register slave
  never waits or errs, only ``htrans[1]`` decides a transfer), so they are listed with their reasons
  in the sign-off configuration. No RTL change was needed.
- Five mutants survived the first mutation run. Each got a better test (commit f8edc0d); one of them,
  a guard for a reorder entry of a kind that the primitive input never passes, can't be reached from
  the ports and is left as a known survivor if it is drawn again.

Final outline
-------------

The outline is 2a x a with the northeast a x a/2 removed. Synthesis of the frozen RTL gives 40,392
cells (6,359 um2 of standard cells) and 10,674 um2 of macros. At 52% utilization over the L this
asks for

.. math::

   a = \sqrt{(6359 + 10674) / (0.52 \times 1.5)} = 147.8\ \mu m

but the row of seven 256x128 macros with its pin channels and the core margin needs 153.58 um, so
the macro row sets the side. Rounded up to the 0.54 um step,

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Side a
     - 153.90 um
   * - Die
     - 307.80 x 153.90 um, notch 153.90 x 76.95 um
   * - Area of the L
     - 35,527.8 um2
   * - Starting utilization
     - 47.9% (target 52%)

With the register-keep policy that synthesis took on later (run r7), the floorplan of the same
outline reads 48.4% (6,521 um2 of standard cells, which at 52% would ask for a side of 148.5 um).

The starting utilization misses its target by 3.6 to 4.1 points. The design came in at about 40,000 cells
against the plan's 50,000, with ``BLEND_LANES`` at 4, the largest value the plan allows, and the
outline can't shrink below the macro row. Adding cells to reach 52% is not allowed, so the miss is
listed as open. ``flow/settings.tcl`` now fixes ``outline_side`` at 153.90 um, the value the flow
computed for the final run.

Changes after the freeze
------------------------

Two commits change the RTL after the freeze. The outline and the flow settings stay as they are.

- d119b92 makes dispatch backpressure a quad held at the port (``disp_valid`` high with
  ``disp_ready`` low) in place of ``disp_ready`` low alone. A shader cluster that raises
  ``disp_ready`` only once it sees ``disp_valid`` hung the block, as the ``ready_after_valid`` run
  showed. ``rop_stall`` gains one input and one gate.
- 55e99a3 moves the four copies of the raster's step-multiple functions into ``rop_pkg``. The
  logic is the same, and the runs give the same cycle counts.

Layout run r8 rebuilds the layout from these sources with the frozen outline.
