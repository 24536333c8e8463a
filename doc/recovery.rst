Release 1.2 plan: power and area recovery
=========================================

Release 1.2 is a new layout of release 1.1's design at the same outline, pins
and pin order, signed off as its own level ``limmat_rop_lp``. It keeps the
function of 1.1 and the same work in the same cycles, and takes back power and
cell area that a production block would not spend. Releases 1.0 and 1.1 keep
their scripts, inputs, databases and figures.

Where the power and area go in 1.1
----------------------------------

The census below was taken from layout run r10's final netlist and its
sign-off power report (typical corner, the workload run).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
   * - Flops
     - 10,968
     - 3,999
     - 4.55
   * - Logic, clock gates included
     - 31,688
     - 3,265
     - 3.64
   * - Hold buffers
     - 6,716
     - 532
     - 0.55
   * - Other repair and port buffers
     - 4,112
     - 306
     - 0.99
   * - Clock tree
     - 1,074
     - 182
     - 2.85
   * - Macros, by their views
     - 10
     - 10,674
     - 36.55
   * - Macros, the specification's figures that sign-off adds
     -
     -
     - 24.60
   * - Total
     - 54,568
     - 8,284 of cells
     - 73.73

Two classes stand out. The macros' views charge their clock pins in every
cycle (2.7 mW for each 256x128 macro, 5.4 mW for each 128x64 register file,
which has a read and a write clock), while the workload accesses the color
banks in 50% of its cycles, the depth banks in 57% and the reorder buffer's
read and write ports in 89% and 85%. Of the 6,716 hold buffers, 4,393 feed scan
inputs alone and 245 feed scan and functional pins. The chains are stitched by
location before the clock tree exists, so neighbours in a chain often hang on
different leaves, and hold is repaired at a flat 15 ps margin with plain
buffers because the kit's hold cells are on the don't-use list.

The RTL change
--------------

Each macro clock pin gets a clock gate of the project's own kind
(``rop_clock_gate``, an ICG cell with its test enable on ``scan_en``) inside the
macro's wrapper, so ten macros get thirteen gates: one for each 256x128 macro
and one for each of a register file's read and write clocks. The gate is
enabled in exactly the cycles that access its macro or port.

.. list-table::
   :header-rows: 1

   * - Macros
     - Gate enable
     - Made from
   * - Depth banks (3)
     - ``read_issue``, ``write_tile`` or ``clear_q``
     - The depth unit's item registers and its read issue, the same terms that
       drive the banks' ``ce``
   * - Color banks (4)
     - Blend read or write, flush write, resolve read, follow write, sweep
     - The color unit's issue, write-back, resolve and clear registers, the
       same terms that drive each bank's ``ce``
   * - Reorder buffer, read clocks (3)
     - ``read_enable``
     - The head and next entries' returned flags and the drain handshake
   * - Reorder buffer, write clocks (3)
     - ``alloc_valid_q`` for the metadata, the return hit for the colors
     - Registers

The enable is computed in the unit beside the macro's own enable from the
same terms and passed to the wrapper as a separate input, so that a gate
enable that lost a term is a fault that the testbench sees. No enable reads
the depth compare or the macros' read data, so the depth loop (read on one
edge, compared and written back on the next) is untouched: its launch and
capture are both at the same gated macro clock pin. The enables end at the
gates in place of the macro pins, and no multicycle or false path is added.

Every enable starts at registers (only the depth enable reads a stall copy).
On r10's layout at SS, the enables into the macros have 130 ps (the metadata
read enable, from ``drain_valid``) to 690 ps of slack, and the color banks'
140 to 185 ps. A gate costs these paths about 100 ps: its clock arrives
earlier than the macro pin by the gate's delay (about 31 ps) and its buffer's
(36 to 48 ps), and the ICG's enable setup is about 80 ps against the macro's
50 ps. With the macro pin kept at 1.1's arrival, the metadata read gate would
keep about 26 ps, under the setup goal of 30 ps, while the paths launched by
the macros (the tightest is a depth read into ``vis_valid`` at 104 ps) have
room. The tree script therefore places each gate's branch by timing, not by
arrival alone (The layout plan).

Assertions in each wrapper tie the gate's enable to its macro's access in
both directions, outside scan shift: an access never meets a closed gate, and
an open gate always carries an access. The testbench cannot see a gate that
is left open, since the macro then does nothing, and these assertions do.
Each assertion is seen to fail once on a copy with a broken enable. A fault
case drops the write cycles from a depth bank's gate enable, and the
testbench must fail on it, since the bank then misses its writes.

The layout plan
---------------

The new level keeps 1.0's floorplan, macro placement, power grid, pin
placement, constraints and clock tree settings, and changes the following.
Each lever carries its expected saving, set before the first run.

.. list-table::
   :header-rows: 1
   :widths: 34 46 10 10

   * - Lever
     - How
     - Power (mW)
     - Area (um2)
   * - Macro clock gates
     - Thirteen gates, each clocked from the register tree near where 1.0
       hangs its macro and driving the macro pin through a buffer of its own
       next to the macro. Each gate tries the nets of its branch and keeps
       the one on which the worst setup slack at SS of the paths into its
       enable, into its macro and out of its macro is largest, with hold at
       FF kept
     - -11.0 at the macros, +0.4 for gates and buffers
     - +4
   * - Chains ordered by clock leaf
     - The chains are stitched after the tree, leaf by leaf and by location
       within a leaf, so that most neighbours share a leaf
     - -0.3
     - -300
   * - The kit's hold cells
     - The four HB delay cells are freed for hold repair only
     - -0.05
     - -60
   * - Hold margin from the measured gap
     - 13 ps, from the gap between the flow's repair-time estimate and
       sign-off's hold in r9 (below)
     - small
     - -10
   * - Power recovery after routing
     - Sizing down on paths with setup slack at global route, and swaps to a
       slower flavour on paths with slack after detailed routing, keeping
       SLVT under its limit and at least 45 ps of setup in the flow
     - -0.5
     - -40
   * - Spare cells
     - About 400 gates and 40 scan flops (below)
     - +0.05
     - +57

Sign-off annotates every pin of the final netlist with its activity in a
gate-level run of the workload, gated clocks included (in r10, the color
unit's beat gate output toggles 3.0e5 times a second against 2.0e9 at its
input), so the macro clock pins are charged at their gates' duty.

From 73.7 mW and 8,284 um2 this gives about 62.5 mW and 7,935 um2 against the
goals of 65.0 mW and 8,050 um2. The tree's clustering, buffer sizes and wire
layers are left as in 1.0. The top has balanced its clock to 1.1's insertion
delay at the port registers, which must stay within 10 ps of 1.1's at SS and
at FF, and the clock tree's own 2.85 mW leaves little to take without moving
it.

The hold margin follows the gap measured on r9. Its hold repair aimed at
15 ps on estimated wires, its final stage read 11.7 ps on extracted wires and
sign-off read 11.4 ps, so the repair estimate is 3.6 ps optimistic against
sign-off. With the goal of 8 ps, 13 ps leaves 1.4 ps for the spread of a new
layout. Hold is repaired again after the sizing at global route, since a
smaller load can speed up a driver on a hold path, and the run record gives
the gap of the new layout.

Sizing down at global route stops at 45 ps of setup in the flow. In r9 the
global route stage read 38.9 ps where sign-off read 55.1 ps, so the floor
stands about 60 ps at sign-off, against the goal of 30 ps.

The stage order changes, because the chains are stitched after the tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1 to 7
     - Floorplan, macros, taps, grid, pins, scan flops swapped in, global
       placement, with 1.0's scripts
   * - 8
     - Spare cells placed and tied
   * - 9
     - Detailed placement
   * - 10
     - Clock trees, with the macro gates on the register tree
   * - 11
     - Scan chains stitched by clock leaf and location
   * - 12
     - Setup and hold repair behind the tree
   * - 13 to 15
     - Global route with sizing down, fill, detailed route
   * - 16
     - Flavour swaps on the routed database
   * - 17
     - Final parasitics, timing and reports

The project's own checks follow this order. The floorplan check runs once the
chains are stitched and names the spare flops that stay off them, and a new
check counts the macro clock pins driven through their gates (thirteen of
thirteen), failing on 1.1's layout, which has none. The clock check measures
the mean insertion delay of the port registers on 1.1's final layout and on
the new one in the same run, and fails where they differ by more than 10 ps
at SS or at FF.

Spare cells
-----------

The new layout carries spare cells for metal-only fixes, as a production
block does: 400 gates and 40 scan flops, about 1% of the logic cells. The kit
has no two-input multiplexer, so AO22 serves with a spare inverter.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``INVx1``
     - 64
     - 2.8
   * - ``BUFx2``
     - 48
     - 3.5
   * - ``NAND2x1``
     - 64
     - 5.6
   * - ``NOR2x1``
     - 64
     - 5.6
   * - ``AOI21x1``, ``OAI21x1``
     - 40 each
     - 9.3
   * - ``AOI22x1``, ``OAI22x1``
     - 24 each
     - 7.0
   * - ``XOR2x1``
     - 16
     - 2.8
   * - ``AO22x1``
     - 16
     - 2.3
   * - ``SDFHx1``, 32 on ``clk`` and 8 on ``hclk``
     - 40
     - 14.6
   * - Tie cells, one low and one high for each group
     - 80
     - 3.5
   * - Total
     - 520
     - 57.0

They stand in 40 groups of ten gates and one flop. Thirty groups lie on a
grid over the standard-cell area, and ten more stand where late changes are
most likely: beside the state crossing and the register block, whose
handshake changed in release 1.1, the stall and dispatch, where the freeze
rule counts from a refused quad, and the color unit's reorder drain. Every gate's
inputs are tied low, the flops' data, scan input and scan enable too, and the
flops' clocks join ``clk`` or ``hclk`` before the tree, so that a flop can be
used without a new clock branch. The gates and ties are kept from repair,
fill and removal (don't-touch); the flops are left free, because a
don't-touch flop stops the tree builder. The spare flops stay off the scan
chains, and the scan checks name them.

Sign-off
--------

The level's sign-off configuration includes the specification's limits for
it and nothing else of limits. Its design file differs from 1.1's only in the
RTL's folder. It
freezes the ports, pins, pin order and outline against release 1.0's final
layout, and its fault case is the depth bank's gate enable without its write
cycles. ``make signoff`` builds and judges all three levels side by side.

Outcome
-------

Layout run r11 (``runs/layout_r11_lp.rst``) met every goal of the level at
sign-off: 62.25 mW, 7,954.8 um2 of cells, setup +39.2 ps at SS, hold +12.2 ps
at FF, four blend lanes and the workload in 26,670 cycles. Two things went
otherwise than planned.

The tree script hangs the gates as 1.0 hangs its macros, by the arrival at
the macro pin, now measured through gate and buffer, and does not choose the
branch by the slack of the enable paths. The first layout with the gates
already left the enables 76 ps or more, so the timing-driven choice was not
written.

The new placement's ``hclk`` tree reached its port registers 28.9 ps earlier
than 1.1's at SS, which the clock check caught. Two buffers between the port
and the tree's root bring it within 2.0 ps at SS and 6.5 ps at FF.

Power recovery after routing saved almost nothing. Setup at global route
stood under the 45 ps floor of sizing down, and the flavour swaps change
leakage only, which is small at the typical corner. The gates, the chain
order and the hold cells gave the saving: 11.0 mW at the macros and 387
um2 of hold buffers.
