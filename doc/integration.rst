Limmat-ROP integration notes
============================

``limmat_rop`` is hardened flat as one block with an L-shaped outline. The
notch in its northeast corner is left for the shader cluster's texture unit,
and the block puts no rows, power or wires there. Quad dispatch enters on the
notch's east-facing edge, shaded returns on its north-facing edge, the
primitive input and AHB on the west edge, and the resolve channel on the
south edge. The ports, registers and pin order are specified in the interface
specification.

Placing the block
-----------------

The abstract's size is the bounding box of the L, 2a x a with its origin at
the southwest corner, and its footprint is an ``OVERLAP`` obstruction over the
L alone. The block is placed unrotated (R0). The abstract gives no symmetry,
and a rotated or mirrored block would turn the notch away from the texture
unit and put every edge's pins on the wrong side.

The kit's technology LEF has the ``OVERLAP`` layer commented out. The top must
read a run-time copy in which the layer is defined (``LAYER OVERLAP``, ``TYPE
OVERLAP``). Without it, OpenROAD drops the footprint with a warning
(``ODB-0176``), and the top is left with the bounding box alone.

The notch
~~~~~~~~~

The abstract obstructs nothing in the notch, on any layer, so the texture unit
and the top's rows, wires and grid may fill it. Two of the block's edges face
the notch and carry pins: ``disp_*`` on the east-facing edge (x = a) on M4, and
``shd_*`` on the north-facing edge (y = a/2) on M5. The texture unit must stand
back from those edges far enough that the top's wires can reach every pin
there on the pin's own layer.

Pins
~~~~

Every signal pin lies on one edge of the L, on the layer and at the pitch that
the specification gives for that edge (Floorplan, Pins), in the order of the
interface specification (Pin order), buses from bit 0 up. The west edge
carries the clocks, the resets, ``prim_*``, ``ahb_*`` and ``scan_*``, and the
south edge east of x = a carries ``axi_*``.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. They run north
and south over the L, 1.6 um wide, in pairs whose straps stand 1.6 um apart,
one pair every 21.6 um. The straps over the east half end below the notch.
The abstract obstructs every metal layer from M1 to M9 over the L and leaves
V9 and the Pad layer free, so the top's grid joins the block from above, with
V9 vias from its own straps or bumps down onto the M9 pins (in OpenROAD, a
macro grid over the instance with ``add_pdn_connect`` between Pad and M9). M9 is thin, so every
strap pair should be fed, and fed along its length rather than at one end.

IR drop
~~~~~~~

The limit on static IR drop is shared between the levels because their drops
add. The block takes its whole 3% per rail (21 mV at the typical 0.70 V) from
its M9 supply pins inward. The chip top must budget its own drop from its
supply to those pins on top of that. Layout run r9 measured 2.27% inside the
block at 73.7 mW, with an ideal supply on every M9 strap. A top that feeds
the straps at fewer points leaves the block more drop than that.

Clocks
------

``clk`` runs at 1.0 GHz and ``hclk`` at 400 MHz, asynchronous to each other.
From release 1.1 on, ``clk`` may run at any frequency from 100 MHz to 1.0 GHz
against ``hclk`` at 400 MHz, faster or slower, and may change frequency while
the block runs (a DVFS step), provided each change keeps clean edges. The
state crossing does not depend on the ratio of the two clocks, and only the
time a register set takes to cross grows as ``clk`` slows (at most 12 ``clk``
cycles plus 8 ``hclk`` cycles, 140 ns at 100 MHz). The block is timed at
1.0 GHz, so a slower ``clk`` only adds margin. Release 1.0 required ``clk`` to be
faster than ``hclk``, because a fabric reset could cut a state request short.
In the shift mode both clocks run at 100 MHz with ``scan_en`` at 1. No port is
on a divided clock.

Each clock enters on its own pin and drives its own tree inside the block.
The top delivers ``clk`` and ``hclk`` to those pins and balances its own tree
against the block's insertion delay, which the timing models give (see below).

Resets
------

``rst_n`` is the core reset. It is asserted asynchronously, and the block
releases it on ``clk`` through its own two-flop synchronizer, so the top needs
no synchronizer of its own. From release 1.1 on it also resets the fabric side
of the state handshake through a second synchronizer on ``hclk``, so the top
must hold ``rst_n`` low for at least four ``hclk`` cycles while ``hclk`` runs,
at power-up and after scan too. A shorter pulse, or one while ``hclk`` is
stopped, can let the core take a state set that was cut short, or at power-up
an undefined one. Its wire is bounded by a maximum delay of one core
period and has no hold check. ``ahb_hresetn`` is the fabric reset. It is
synchronous to ``hclk``, so the top releases it on an ``hclk`` edge, as AHB-Lite
requires, and it has the 1.25 ns budget of the other AHB inputs. The two
resets are independent and may come alone, together, or be released in either
order. The interface specification gives the outcome of each at the ports.

The shader cluster, the L2 port and the binning unit's output are reset with
the core domain (``rst_n``), and integration must keep it so. A core reset
frees every reorder tag and cuts a resolve burst short. A shader cluster that
kept running could later return a quad under a tag that has been sent again,
and an L2 port that kept running would wait for the rest of the burst.

After a core reset the block takes no word until its register set has
arrived. It then takes the first word as a header and drops whole records up
to the next bin start, which it draws. A binning unit that stayed out of
reset could be cut in mid-record, and its remaining words would then be read
as headers.

The block resends its register set to the core by itself after a core reset.
Software sees ``STATUS`` bit 0 at 0 until the set has arrived, and a bin start
waits for it. Nothing needs to be written again. A fabric reset alone returns
the registers to their reset values without touching the core, which goes on
with the last set it received. The next register write sends the whole set, so
software writes every register again after a fabric reset.

Shader cluster and L2
---------------------

The cluster may hold ``disp_ready`` low until it sees ``disp_valid``, as a
valid/ready receiver may. The block offers each visible quad without waiting
for ``disp_ready`` and holds its pipeline only while a quad waits at the port.

The shader cluster returns every quad it was sent exactly once, discarded
quads included, in any order. A quad that never returns stops the drain. The
cluster must never return a tag twice. A duplicate that arrives after the tag
has been drained and sent with a new quad cannot be told from that quad's
return, so the block could blend the wrong colors and then count the real
return as a stray. ``shd_ready`` is never low out of reset, so the cluster
needs no buffer for backpressure on returns.

The L2 port takes INCR bursts of 128 beats of 32 bytes, each 4 KB and
4 KB-aligned, four per bin. The block sends W beats as soon as it has them,
so they may come before their burst's address, as AXI4 allows, and the L2
port and any interconnect in front of it must accept that order. The block
has no read channel, does not wait for write responses, and reports an error
response only in ``STATUS`` bit 1.

State written over AHB applies from the first bin start that passes setup
after the set has crossed, which takes a few tens of nanoseconds. Software
writes a bin's state before the binning unit sends that bin's start, with the
crossing time in between. ``STATUS`` does not show the crossing's progress.

Depth plane and discard
-----------------------

The plane values in a triangle record are in units of half a depth code. The
depth code is ``clamp(round(2 x plane))``, exactly as the interface
specification gives it in integer form, so a flat triangle at unorm depth d
(0 to 1) has ``z0 = round(d x 16777215 x 128)``, and depth 1.0 is
``z0 = 0x7FFFFF80``. The slopes use the same units per pixel.

Depth is tested and written before shading. A shader that can discard must
therefore run with depth writes off (``DEPTH_CTRL`` bit 3 at 0). Otherwise a
discarded quad still hides what is drawn behind it.

Scan
----

The block is full scan, with every clock gate opened by ``scan_en``. Its 16
chains are stitched in layout, so their lengths follow the layout. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on ``clk`` and
chain 15 on ``hclk``, and no chain mixes clocks. The two flops of the reset
synchronizer are left out. In the shift mode both clocks run at 100 MHz and
``scan_en`` is held at 1. An inverting chain shifts out the complement of what
went in.

.. list-table:: Scan chains of layout runs r10 (release 1.1) and r11 (release 1.2)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverting
   * - 0 to 13
     - ``clk``
     - 718
     - no
   * - 14
     - ``clk``
     - 717
     - yes
   * - 15
     - ``hclk``
     - 199
     - yes

The lengths and polarity come from the scan shift check on the final netlist
of layout run r10, the ECO of release 1.1, which put the two flops of the
``rst_n`` synchronizer into chain 15 (197 flops in release 1.0's run r9), and
of layout run r11, whose chains are stitched after the clock tree and come out
the same. They change whenever the layout is built again. Release 1.2's 40
spare scan flops (``spare_gNN_flop``) are on no chain, their data, scan input
and scan enable tied low.

Spare cells
~~~~~~~~~~~

Release 1.2 carries 520 spare cells for metal-only fixes: 400 gates, 40 scan
flops (32 clocked by ``clk``, 8 by ``hclk``) and 80 ties, in 40 groups spread
over the standard-cell area, ten of them beside the state crossing and
register block, the stall and dispatch, and the reorder drain. The
specification lists them (Release 1.2 layout). They draw 0.04 mW and change
nothing at the ports.

Hand-off views
--------------

``make gds`` builds the layout, and ``make views`` writes the views into
``build/limmat_rop/views/`` and checks them. Release 1.2's views come from its
own layout: ``make release`` writes them into ``build/limmat_rop_lp/views/``
with the same names and checks them the same way, and compares its timing
models with release 1.1's (Release 1.2, below). Release 1.1's views come from
the ECO's layout, written the same way into ``build/limmat_rop_eco1/views/``. ``make check-views`` runs the
check alone, and ``make test-check-views`` shows it fail on one broken view
of each kind.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``limmat_rop.gds``
     - the layout, with the SRAM macros as empty cells
   * - ``limmat_rop.lef``
     - the abstract: footprint, pins and obstructions over the L
   * - ``limmat_rop.def``
     - the final DEF
   * - ``limmat_rop.v``
     - the netlist, without taps, decaps and fillers
   * - ``limmat_rop.spef``
     - parasitics of the routed wires, one extraction for every corner
   * - ``limmat_rop_slow.lib``, ``limmat_rop_typical.lib``, ``limmat_rop_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``limmat_rop_func.sdc``, ``limmat_rop_shift.sdc``
     - the constraints of the functional and the shift mode

Constraints
~~~~~~~~~~~

Each mode's file is the project's constraints for that mode with the shared
part inlined. It reads no other file. The port budgets count from the mean
clock arrival of the block's registers, so each file names the register clock
pin nearest that mean for each clock and sets the port delays against it
(``-reference_pin``). The files set no input driver, so the top's own drivers
apply, and they keep the 5 fF output load of the interface specification.
They serve to time the block alone on its netlist and SPEF, and to give the
top the clocks, the case analysis of ``scan_en`` and the bound on ``rst_n``.
The reference pins exist only in the netlist.

Timing models
~~~~~~~~~~~~~

Each model is one Liberty cell written from the routed netlist with its SPEF,
in a session that loads only its own corner. It holds the setup and hold
check of every input against its clock, the early and late clock-to-output
arc of every output, the insertion delay of each clock tree
(``min_clock_tree_path`` and ``max_clock_tree_path``), and the pin loads and
limits. The models were written with propagated clocks, so every arc includes
the insertion delay, and without input drivers, so that the top's drivers and
loads set the slews. They are written in the functional mode, with ``scan_en``
held at 0.

At the top, read the corner's model as a library and time the block as one
cell, with the top's own constraints. Do not apply the block's port budgets,
which the model's arcs replace. The setup and hold checks of the model carry
the block's own derates (5% on cells and wires, 10% on the SRAMs), while the
clock-to-output arcs and the clock tree paths are nominal and take the top's
derate. With a 5% derate at the top, as in the block, the model agrees with
flat timing (below). The top's clock tree builder should count the model's
insertion delay at ``clk`` and ``hclk`` as the delay of a sink. OpenROAD's
does so unless it is given ``-no_insertion_delay``.

.. list-table:: Insertion delay of the models of layout run r9, rising edge, ideal input slew (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``hclk`` earliest
     - ``hclk`` latest
   * - SS
     - 217
     - 287
     - 133
     - 146
   * - TT
     - 167
     - 211
     - 100
     - 110
   * - FF
     - 136
     - 168
     - 81
     - 89

The models take each input of a gate on its own, as the sign-off timer does.
The layout tool's default, which takes inputs that carry one signal as
switching together, made the early clock-to-output of ``ahb_hrdata`` 15.7 ps
shorter than flat timing.

Model accuracy
~~~~~~~~~~~~~~

The check times a sample of ports in OpenSTA twice at each corner: on the
netlist with its SPEF, and on a wrapper that holds the model as its only cell.
Both read the functional constraints with zero port delays on each port's own
clock and propagated clocks, first with ideal inputs and then with every input,
the clocks included, driven by the interface specification's driver. The
sample is every single-bit port and the first, middle and last bit of every
bus, 61 ports on six interfaces besides the clocks and ``rst_n``. Of these, 53
have paths. The others are ``scan_en``, ``ahb_htrans[0]``, which drives
nothing, and outputs that are constant. For inputs the check compares the
setup and hold slack, and for outputs the slack of the late and the early
clock-to-output arc, each for a rising and a falling edge.

The models must agree with the netlist within a tolerance of 5 ps on every
compared value. A model's error comes from reading its tables between their
index points, so it stays small next to the margins that the top relies on.
5 ps is below the 8 ps hold uncertainty that the constraints keep on both
clocks, so a hold check that just passes on the model still keeps at least
3 ps of that uncertainty on the netlist. It is half a percent of the core
period, far inside the 30 ps setup uncertainty. The largest difference
measured on layout run r9 is 2.2 ps.

.. list-table:: Largest difference, model against netlist, layout run r9 (ps, positive where the model gives more slack)
   :header-rows: 1

   * - Corner
     - Values
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - SS
     - 424
     - +1.23
     - -1.52
     - -2.20
     - +1.25
   * - TT
     - 424
     - +1.19
     - -1.47
     - -2.14
     - +1.22
   * - FF
     - 424
     - +1.28
     - -1.64
     - -2.08
     - +1.27

The largest differences are on the ``hclk`` ports with driven inputs, where
the driver's slew on ``hclk`` is read between the model's index points.

Limits of the views
~~~~~~~~~~~~~~~~~~~

The figures above come from the views of layout run r9 (the sources of
commit 21123fd, side 148.50 um), written and checked by ``make views`` as
these notes describe it. The views of release 1.1 (layout run r10, written
and checked by ``make release`` on commit a40841c) passed the same check with
424 values a corner within 5 ps. Their largest difference is 2.18 ps (SS, late
clock-to-output of ``ahb_hrdata[31]``), against 2.20 ps for r9. The insertion
delays in the table above are r9's; those of r10's models were not tabulated.

The SRAM macros have a typical view only, which stands in at every corner
with twice the derate of the cells, so paths through a macro are estimates at
SS and FF, in the models as in the block's own timing. The macros also have
no layout, so the GDS holds them as empty cells and the top's GDS merge must
allow that until real macros replace them.

One extraction, with the platform's single set of rules, serves every corner.

``rst_n`` carries a check against ``clk`` at the clear pins of the reset
synchronizer in the models, with the clock's insertion delay counted, while the constraints bound its wire
by a maximum delay that ignores the insertion delay. The two differ by that
delay (more than 200 ps at SS), so the check leaves ``rst_n`` out. ``scan_en`` is held
by case analysis in both modes and has no arcs in the models. In the shift
mode the top uses the functional models, whose ``scan_in`` and ``scan_out``
arcs are there beside the functional ones, which can only make shift timing
pessimistic.

The model writer leaves out path exceptions that name an end point, which
here are the clock crossings. They lie between the block's own registers, and
the compared arcs agree with flat timing, which keeps them.

The check compares the sampled bits only. The other bits of each bus are
covered by the abstract's checks but not timed against the netlist one by one.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's design, and a top built for
release 1.1 takes it without change:

- The abstract's footprint, the ports, the pin shapes and the pin order are
  release 1.0's and 1.1's (the level's frozen check against release 1.0's
  final layout), and so are the supply straps on M9.
- The ports behave as in release 1.1. The macros are clocked only in the
  cycles that access them, which no port can see. ``rst_n`` must still be
  held low for four ``hclk`` cycles.
- The port registers' clock insertion delay stays within 10 ps of release
  1.1's, so the top's tree, balanced to 1.1, needs no change (below).
- The block draws 62.25 mW in the workload run at TT, against 73.73 mW, and
  its IR drop from the M9 pins inward is 2.02%.

.. list-table:: Mean clock arrival at the port registers, layout runs r10 and r11, extracted wires (ps)
   :header-rows: 1

   * - Clock, corner
     - Release 1.1
     - Release 1.2
     - Change
   * - ``clk``, SS
     - 258.1
     - 265.9
     - +7.8
   * - ``clk``, FF
     - 156.6
     - 161.7
     - +5.1
   * - ``hclk``, SS
     - 169.6
     - 171.6
     - +2.0
   * - ``hclk``, FF
     - 96.5
     - 103.0
     - +6.5

The new placement's ``hclk`` tree came out about 29 ps shorter at SS, so two
buffers stand between the ``hclk`` port and its tree's root to keep it within
the bound. The project's clock check measures both layouts in one run and
fails beyond 10 ps.

``make release`` compares release 1.2's timing models with release 1.1's on
the views check's sample of ports (``make compare-views``), each table read
at 20 ps of input slew and 5 fF of load. Every sampled port and arc is in
both, and the largest differences by interface, new less old, are:

.. list-table:: Timing models of release 1.2 against release 1.1, largest difference (ps)
   :header-rows: 1

   * - Interface
     - Arcs
     - SS
     - TT
     - FF
   * - ``prim_*``
     - input checks; outputs
     - +66.0; +60.6
     - +36.3; +38.2
     - +25.3; +27.6
   * - ``disp_*``
     - input checks; outputs
     - +80.3; -76.4
     - +46.8; -46.3
     - +29.0; -28.5
   * - ``shd_*``
     - input checks; outputs
     - -45.7; +12.1
     - -28.2; +6.1
     - -21.8; +4.2
   * - ``axi_*``
     - input checks; outputs
     - -57.9; +60.0
     - -37.6; +38.7
     - -33.5; +26.7
   * - ``ahb_*``
     - input checks; outputs
     - +202.3; +262.2
     - +130.9; +169.7
     - +89.6; +121.9
   * - ``scan_*``
     - input checks; outputs
     - -101.7; +161.2
     - -67.3; +97.3
     - -47.0; +62.4
   * - ``rst_n``
     - setup against ``hclk`` (the synchronizer's D pin) and ``clk``
     - +201.0
     - +134.3
     - +94.1
   * - ``clk``
     - insertion, earliest and latest sink
     - +20.9
     - +13.8
     - +9.4
   * - ``hclk``
     - insertion, earliest and latest sink
     - +16.6
     - +13.6
     - +11.9

The arcs follow the new placement of the port registers' logic, since every
port is timed against its budget in the interface specification and no
tighter. The ``ahb_*`` ports moved most: their budget is half of the 2.5 ns
``hclk`` period, and the new placement put the register block's read and
write paths further from the west pins (``ahb_hrdata[31]`` has 795 ps from
clock to output at SS, against 532 ps in release 1.1). ``rst_n`` is bounded
by a maximum delay of one core period in the constraints, not by these
arcs. Each port still meets
its budget at sign-off, so a top that budgets its paths to the interface
specification needs no change. A top that used release 1.1's arcs with less
margin than its budget must time again with the new models. The models'
insertion delays, which count every sink of a tree, moved by up to 21 ps,
while the port registers' mean moved by 7.8 ps at most (above). The full
table is ``build/limmat_rop_lp/reports/compare_views.txt``.

Release 1.3
-----------

Release 1.3 fixes a fault in the color clear that releases 1.0, 1.1 and 1.2
carry (below). The fix is a metal-only change on release 1.2's routed layout,
and a top built for release 1.2 takes it without change:

- The abstract's footprint, the ports, the pin shapes and the pin order are
  release 1.2's, and so are the supply straps on M9. The level's frozen check
  keeps the base layers, the clock trees, the ports, the pins, the pin order
  and the outline of release 1.2's final layout.
- The clock trees and the scan chains are release 1.2's, so the top's tree
  needs no change. The port registers' clock arrival differs from release
  1.1's by +8.3 ps for ``clk`` and +2.0 ps for ``hclk`` at SS, and +5.3
  and +6.5 ps at FF (release 1.2: +7.8, +2.0, +5.1 and +6.5 ps). No clock
  wire or cell moved, so the 0.5 ps on ``clk`` are taken to be the new
  wires' coupling to clock wires, which was not traced net by net.
- One spare gate (``spare_g26_ao22_2``, an ``AO22x1``) now drives an input
  of the data gate of ``sweep_end[8]``, and six nets were routed again: the
  gate's three inputs, its output, the net that lost the changed input, and
  the spare group's tie net. No cell was added, removed, moved or resized.
- The ports behave as in release 1.2, except that a bin start with ``clear``
  now clears the whole bin at every beat of a running resolve. The block
  draws 62.25 mW in the workload run, as release 1.2 does, and
  its IR drop is 2.02%.

Release 1.3's release run wrote its views into
``build/limmat_rop_eco2/views/``, checked them as above, and compared its
timing models with release 1.2's on the same sampled ports
(``make compare-views-eco2``). The change touches no port's path, so every
arc should stay within the 5 ps of the views check.
In the release run every arc stayed within 0.7 ps of release 1.2's at
each corner (693 values a corner on the 56 sampled ports with arcs, the
largest +0.68 ps on the early clock-to-output of ``axi_bready`` at SS), and
the models' insertion delays within 0.5 ps. The table is
``build/limmat_rop_eco2/reports/compare_views.txt``.

The lost clear of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0, 1.1 and 1.2 a bin's color clear is lost when its bin start
with ``clear`` reaches the color unit's drain while resolve of the previous
bin stands at beat 511, that is after resolve has read beat 510 and up to the
cycle in which it reads beat 511. The end of the clear sweep is then set to
word 0 instead of word 256, so the words that resolve read before the start
arrived are never cleared. Only the last word of banks 2 and 3 (quads 2 and 3
of tile (15, 15), eight pixels) gets the new clear color. Every other pixel
keeps the previous bin's color until the new bin draws over it, and the new
bin's resolve writes those colors to the L2 wherever it draws nothing. The
depth clear is not affected.

The ports can open that window in two ways:

- With ``axi_wready`` high, it is the single cycle in which resolve reads
  beat 511.
- When the L2 port holds ``axi_wready`` low after taking 507 beats of the
  bin, resolve reads up to beat 510 on its four credits and waits at beat
  511, and the window lasts until ``axi_wready`` rises again.

The cycle in which a bin start reaches the drain cannot be seen at the
ports. The start follows the last quads of the bin before it, and it waits
until resolve has taken that bin's address, which in turn waits for the
address handshakes of the bin before. A start sent right behind the previous
bin end normally reaches the drain at beat 1, but an L2 port that holds
``axi_awready`` can delay it to any later beat.

Avoiding the lost clear
~~~~~~~~~~~~~~~~~~~~~~~

A top that keeps release 1.0, 1.1 or 1.2 avoids the fault in the binning
unit. It sends a bin start with ``clear`` only after the L2 port has taken the
last W beat of the bin before it, the beat with ``axi_wlast`` of that bin's
fourth burst. Resolve reads every beat before it offers it on W, so by that
handshake resolve has read beat 511 and ended, and the start reaches the
drain with no resolve running. Its clear then sweeps all 256 words on its
own. The wait is on a handshake rather than a number of cycles, so it holds
with ``axi_wready`` high and with ``axi_wready`` held low alike. A simple form
is a count of ``axi_wlast`` handshakes that must reach four for every bin end
sent, reset with the core like the binning unit and the L2 port. Bin starts
without ``clear`` need no wait.

The wait costs time, because the next bin's start, its depth clear and its
first quads no longer overlap the resolve of the bin before. Each cleared bin
adds roughly 300 cycles (the 256-cycle depth clear and the start's trip of a
few tens of cycles from the primitive port) plus the latency of its first
quads through the pipeline and the shader cluster. By the specification's
formula for the expected rate (Expected rate), the sustained rate between
bins falls from about 0.67 to 0.56 of the in-bin rate at depth complexity 1,
and from 0.89 to 0.83 at depth complexity 4. These are estimates, not
measured figures.

A top could also send every bin without ``clear``, which the fault never
touches, and draw the clear as the bin's first triangles, covering the bin
with the clear color from the shader and a flat plane at the clear depth. The
bin's own state applies to those triangles, though, so they replace every
pixel and depth only under compare ALWAYS with depth writes on and a blend
that passes an opaque source unchanged (ONE and ZERO, for example). That
suits only bins drawn without a depth test, and it draws 1024 more quads per
bin through the shader cluster, about 1024 cycles, which lowers the sustained
rate at depth complexity 1 to about 0.40. The wait on ``axi_wlast`` is the
safer and cheaper way, and it needs no change in how bins are drawn.

Release 1.3 needs neither.

The ``ahb_hrdata`` arcs of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's timing models give ``ahb_hrdata[31]`` a late clock-to-output
of 794.6 ps at SS against 532.4 ps in release 1.1's (20 ps of input slew and
5 fF of load), +262.2 ps. Flat timing of both layouts agrees with the models
within 0.3 ps, so the change lies in the layouts. Every bit of the bus moved
by +155 to +280 ps, and the worst ``ahb_hrdata`` path keeps 523 ps of slack
under the functional constraints, so every port still meets its budget.

Most of it comes from placement. Release 1.1 kept release 1.0's placement,
with the register block ``u_regs`` at the AHB pins. Release 1.2's placer put
the whole fabric side, ``u_regs`` and the state crossing with 293 flops, in
one cluster 100 to 145 um east of the pins, next to setup and dispatch. The
read mux of bit 31 stands 132 um from its pin instead of 14.5 um and drives
that wire through a repair buffer. The flavour swaps after routing then moved
the path's select decode and mux from SLVT and LVT to RVT, because the path
had over 500 ps of setup slack. The select decode that release 1.2's own
synthesis and repair produced is slower as well. The clock adds almost
nothing. The two root buffers on ``hclk`` add 40.3 ps, the tree below them
is 27.2 ps shorter, and the launching flop's clock-to-Q is 11.8 ps shorter,
about +1 ps in all.

.. list-table:: Shares of the +262.2 ps on ``ahb_hrdata[31]``, layout runs r10 and r11, SS (ps)
   :header-rows: 1

   * - Cause
     - Change
   * - Placement, read mux 132 um from its pin (repair buffer, mux load,
       wires, output buffer slew)
     - +135.6
   * - Flavour swaps after routing on the path's cells
     - +91.0
   * - Select decode of release 1.2's netlist, at its flavours before the
       swaps
     - +34.4
   * - Clock insertion at the launching flop (root buffers +40.3, tree -27.2)
     - +13.1
   * - Clock-to-Q of the launching flop
     - -11.8
   * - Total, rounded
     - +262.3

Why the placer settled the fabric side in the east is inferred from the
locations and the connectivity, since placement was not run again to test
it. The early arcs and the AHB input checks (+202.3 ps on
``ahb_hwdata[31]``) were not broken down, though the same placement puts
those registers far from their pins too. Release 1.3 keeps release 1.2's
placement and cells on these paths.

Release 1.4
-----------

Release 1.4 is release 1.3's design laid out again for the faster bin, with
``clk`` at 909 ps (1.1 GHz) and ``hclk`` at 400 MHz as before. A top for the
faster bin takes it in the same place as releases 1.0 to 1.3:

- The abstract's footprint, the ports, the pin shapes and the pin order are
  release 1.3's (the level's frozen check against release 1.3's final
  layout). The supply straps on M9 come from the same power-grid stage as
  release 1.3's, which the frozen check does not cover.
- The ports behave as in release 1.3, one cycle of ``clk`` now being 909 ps.
  The port budgets keep their values in ps (``prim_*`` 550, ``disp_*`` and
  ``shd_*`` 400, ``axi_*`` 500, ``ahb_*`` 1250), so the top's side of each
  interface keeps its delay. ``rst_n`` must still be held low for four
  ``hclk`` cycles, and its wire and the crossings are bounded by one core
  period, 909 ps.
- Everything inside the outline is new: placement, clock trees, scan chains
  (16, of 718 or 717 flops on ``clk`` and 199 on ``hclk``) and spare cells.
  The faster bin's top is timed again with release 1.4's views, so the port
  registers' clock is not held to release 1.3's. It moved by the amounts
  below.

.. list-table:: Mean clock arrival at the port registers, layout runs r12 and r13, extracted wires (ps)
   :header-rows: 1

   * - Clock, corner
     - Release 1.3
     - Release 1.4
     - Change
   * - ``clk``, SS
     - 266.4
     - 268.1
     - +1.7
   * - ``clk``, FF
     - 162.0
     - 162.6
     - +0.7
   * - ``hclk``, SS
     - 171.6
     - 163.0
     - -8.6
   * - ``hclk``, FF
     - 103.0
     - 92.5
     - -10.5

``make fast-port-clocks`` measures both layouts in one run (679 of the
level's ``clk`` port registers against 685 of release 1.3's, 115 ``hclk``
ones against 116).

``make release`` compares release 1.4's timing models with release 1.3's on
the views check's sample of ports (``make compare-views-fast``), each table
read at 20 ps of input slew and 5 fF of load, as for release 1.2. Every
sampled port and arc is in both (693 values a corner on the 56 ports that
have arcs), and the largest differences by interface, new less old, are:

.. list-table:: Timing models of release 1.4 against release 1.3, largest difference (ps), release run from a clean checkout of fcf59f7
   :header-rows: 1

   * - Interface
     - Arcs
     - SS
     - TT
     - FF
   * - ``prim_*``
     - input checks; outputs
     - -65.7; -86.2
     - -48.2; -67.6
     - -34.1; -55.6
   * - ``disp_*``
     - input checks; outputs
     - -109.1; -71.2
     - -64.8; -50.3
     - -41.0; -38.5
   * - ``shd_*``
     - input checks; outputs
     - +55.4; +34.9
     - +36.1; +23.6
     - +26.0; +21.5
   * - ``axi_*``
     - input checks; outputs
     - +95.2; -28.6
     - +63.8; -18.3
     - +48.3; -13.6
   * - ``ahb_*``
     - input checks; outputs
     - -185.1; -262.8
     - -119.6; -179.7
     - -80.4; -134.8
   * - ``scan_*``
     - input checks; outputs
     - -32.6; -47.6
     - -17.9; -25.6
     - -15.9; -15.8
   * - ``rst_n``
     - setup against ``hclk`` (the synchronizer's D pin) and ``clk``
     - -200.9
     - -130.0
     - -91.8
   * - ``clk``
     - insertion, earliest and latest sink
     - +33.8
     - +21.8
     - +14.4
   * - ``hclk``
     - insertion, earliest and latest sink
     - -18.0
     - -15.5
     - -15.1

The layout is new, so every arc moved. A negative input check or output
asks less of the top (less setup or hold, an earlier output), a positive one
more. The ``ahb_*`` paths moved most, the other way from release 1.2's
change: the register block now sits nearer the west pins, so
``ahb_hrdata[31]`` has 532 ps from clock to output at SS (795 ps in release
1.3), and the AHB inputs need up to 185 ps less setup but more hold:
``ahb_hwdata[31]`` needs 62.5 ps of hold at SS and 44.9 ps at FF (release
1.3: -97.6 and -22.8 ps), and ``ahb_haddr[0]`` 52.6 ps at FF (10.8 ps). The
``axi_*`` and ``shd_*`` inputs need up to 95 ps more setup (``axi_bresp[0]``
40.5 ps at SS, against -54.8 ps). Each port meets its budget in the interface
specification at sign-off, hold at FF included, so a top that drives and
budgets its paths to that specification needs no change; a top that gives
the AHB inputs less hold than the specification's minimum input delay, or
that used release 1.3's arcs with less margin than the budgets, must time
again with the new models. The models' ``clk`` period arc is 863 ps at SS
(967 ps in release 1.3), under the 909 ps period. The insertion delays count
every sink of a tree; the port registers' mean moved by 10.5 ps at most
(above). The full table is ``build/limmat_rop_fast/reports/compare_views.txt``.
