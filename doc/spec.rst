Limmat-ROP specification
========================

Limmat-ROP is the raster and output-merge slice of the GPU. It takes
screen-space triangles for one 64x64-pixel bin at a time, rasterizes them into
2x2 quads, tests depth before shading, sends the visible quads to the shader
cluster, puts the shaded quads back into issue order, blends them into an
on-chip color buffer and writes the finished bin to the L2. The GPU carries
four slices, each owning an interleave of bins. A slice retires one quad (four
pixels) per cycle at 1.0 GHz, so four slices give the 16 Gpixel/s fill rate
that sets the clock.

The block is hardened flat on ASAP7 as one level, ``limmat_rop``, with about
50,000 placed cells and ten SRAM macros in an L-shaped outline. The walk of
4x4 tiles that emits 2x2 quads follows *GPU-Hi: GPU RTL platform
implementation and efficiency analysis* (section 3, the 4x4-pixel frag and its
quads), and the in-order drain of shaded results into the output merge follows
*GPUs: A Closer Look* (its description of the PO stage and of the post-shading
reorder buffer that keeps PO order).

What is seen at the ports and registers, including the bit-exact arithmetic,
is specified in the interface specification.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 18 24 20 38

   * - Unit
     - Module
     - Rate
     - Work
   * - Primitive input
     - ``rop_prim_in``
     - one 64-bit word per cycle
     - registers the port and splits records into triangles and bin markers
   * - Triangle setup
     - ``rop_setup``
     - one triangle per 4 cycles
     - edge functions with the top-left bias, bounding box clipped to the
       bin, depth plane rebased to the bin origin
   * - Coarse raster
     - ``rop_raster_coarse``
     - one 16x16 tile per cycle
     - walks the bounding box and rejects tiles outside an edge
   * - Fine raster
     - ``rop_raster_fine``, ``rop_pixel_eval`` x16
     - one 4x4 tile per cycle
     - tests 48 edge values and interpolates 16 depths
   * - Depth
     - ``rop_depth``, ``rop_depth_slice`` x3
     - one tile per 2 cycles
     - reads, compares, selects and writes back one depth tile
   * - Quad queue and dispatch
     - ``rop_dispatch``
     - one quad per cycle
     - splits visible tiles into quads, allocates a reorder tag, drives
       ``disp_*``
   * - Reorder buffer
     - ``rop_rob``
     - one return and one drain per cycle
     - 128 entries, written out of order, drained in issue order
   * - Blend
     - ``rop_blend``, ``rop_blend_lane`` x N
     - one quad per 4/N cycles
     - N = ``BLEND_LANES`` pixel lanes of four channels each
   * - Color buffer
     - ``rop_color``
     - one access per bank per cycle
     - four banks, shared by blend, clear and resolve
   * - Resolve
     - ``rop_resolve``
     - one 256-bit beat per cycle
     - AXI4 write master, 512 beats per bin
   * - Stall
     - ``rop_stall``
     -
     - merges the stall sources into the registered stall
   * - Registers
     - ``rop_regs``, ``rop_state_cdc``
     -
     - AHB-Lite slave on ``hclk`` and the handshake of static state into
       ``clk``

``BLEND_LANES`` is the sizing parameter in ``rop_pkg``. It is planned at 4 and
is set to 2 or 4 after the first synthesis, whichever comes nearer 50,000
placed cells. With 2 lanes a quad takes two cycles in blend.

Records and setup
~~~~~~~~~~~~~~~~~

The binning unit sends each bin as a bin-start record, the bin's triangles
and a bin-end record. A triangle record is four 64-bit words. Its six S12.4
vertex coordinates and three depth-plane values (198 bits) fill the three data
words and part of the header, which also holds the record kind and a 31-bit
primitive handle.

The depth plane is given at vertex 0 with two slopes per pixel, each signed
32-bit with 8 fraction bits, in units of half a depth code. The phrase "half a
depth code" means exactly that the 24-bit unorm depth is
``clamp(round(2 x plane))``, rounded to nearest with ties up and clamped to
0..16777215. The interface specification gives the integer form. Half-code
units reach the whole depth range, which a signed 32-bit value in units of one
code would not (it reaches only 2^23 codes).

Setup has four cycles per triangle, so its multipliers are shared over those
cycles and pipelined. It rebases the edge functions and the depth plane to the
centre of the bin's pixel (0,0). The rebased depth needs products of 48 bits
and more (the exact value needs 56 bits signed). No path is timed over more
than one cycle.

Setup also keeps the bin's coordinates. When a bin-start record passes setup,
setup loads the front copy of the static state from the pending copy and
pushes the back copy into a 4-entry FIFO inside ``rop_setup``. Setup holds the
bin start while that FIFO is full. Both copies of one bin therefore come from
the same pending set.

Raster and depth
~~~~~~~~~~~~~~~~

The coarse raster walks 16x16 tiles row-major within the bounding box and
rejects a tile when one edge is negative at every pixel centre in it. The fine
raster walks the 4x4 tiles of an accepted tile row-major. Its sixteen pixel
evaluators take the same broadcast coefficients in the same cycle, evaluate
the three edge functions exactly in integer arithmetic at the pixel centres,
and interpolate the sixteen depths. A 4x4 tile with no covered pixel is not
emitted.

The depth unit reads a tile on one edge, and on the next edge it writes the
selected depths and registers the 16-bit pass mask. The SRAM read data, the
compare and the select share that one cycle, which cannot be retimed. Each of
the three depth macros holds one byte of every pixel of the tile (16 x 8 = 128
bits). Each ``rop_depth_slice`` compares its own byte, and only a less and an
equal bit per pixel travel between the slices. A tile with an empty pass mask
is not pushed on.

Dispatch sends one quad per cycle. A full tile gives four quads every two
cycles, so the depth unit runs ahead and the quad queue (8 tiles or markers)
absorbs the difference.

Stall and fill holds
--------------------

``stall_next`` is the OR of three sources: ``disp_ready`` low, the reorder
buffer almost full, and a color-bank conflict at the drain. ``rop_stall``
registers it as ``stall_q`` in ``STALL_COPIES`` equal registers (4 in
``rop_pkg``), each loaded from the same ``stall_next`` and placed near its
loads. Synthesis keeps the copies. ``stall_q`` is 1 during the core reset.

``stall_q`` freezes every raster stage, the issue of depth reads, and the
dispatch pop and tag stage through their clock-gate enables. It does not
freeze the depth compare and write, the handshake of the ``disp_*`` port
register, the return side of the reorder buffer, the drain, blend, color and
resolve. When ``disp_ready`` falls in cycle t, ``stall_q`` is set at edge t+1
and the stages hold from edge t+2, inside the three-cycle limit.

A depth read that has been issued is always compared and written on the next
edge, so the stall never separates a read from its write. The ``disp_*`` port
register is outside the gated group. Its valid clears on a handshake and it
loads only on a pop, which needs ``!stall_q`` and (``!disp_valid`` or
``disp_ready``). A quad is therefore never sent twice or dropped, and a tag is
allocated only when its quad leaves the queue. The reorder buffer's almost-full
flag is raised early enough that no quad that can still pop before the stall
acts finds the buffer full.

The quad queue's level is not a stall source, because the stall also freezes
the queue's own pop and the level would never fall. A separate register,
``fill_q``, is set when the queue reaches its high-water mark. It holds the
raster and the issue of depth reads only, so dispatch keeps draining the
queue. The high-water mark leaves room for every tile or marker that can
still arrive after ``fill_q`` is sampled.

Reorder, blend and color
------------------------

A quad pop allocates tag ``tail``, writes the quad's coverage and tile and
quad address into the metadata macro, and loads the ``disp_*`` register. A
shaded return writes its 128 color bits at its tag into the two color macros
and sets the entry's returned and discard flags, which are flop vectors beside
the outstanding flags. A return whose tag is not outstanding is dropped and
counted in a saturating 8-bit counter that software reads in ``STATUS``. The
drain reads entry ``head`` once it has returned, in issue order.

Bin markers travel in order with the quads. Dispatch writes each bin start
and bin end into the reorder buffer as an entry that is marked returned at
allocation and never goes to the shader cluster. The drain acts on markers in
order.

The color buffer is banked by quad position within the 4x4 tile, and each
bank word is one quad of four RGBA8 pixels. Blend reads the destination quad,
blends the covered pixels and writes the result back into the same bank. The
read-to-write latency is odd (3 cycles), so a stream of full tiles, which
visits banks 0, 1, 2, 3 in turn, never meets its own write-back. A bank busy
with a write-back, or the same bank and address still in the blend pipeline,
is a color-bank conflict. The drain then waits and raises ``color_conflict``
toward the stall. A quad with its discard flag set writes nothing.

Depth is written before shading. A shader that can discard must therefore run
with depth writes off, and the reference model does the same.

When the drain reaches a bin start, it pops that bin's back copy from setup's
FIFO. When it reaches a bin end, it waits for the blend pipeline to empty and
starts resolve with the back copy's base. Resolve reads banks 0 and 1 and
banks 2 and 3 on alternate cycles and writes the bin as 16 KB of 256-bit
beats, four bursts of 128 beats, in 512 cycles while ``axi_wready`` stays
high.

The clear of the color buffer is merged with resolve. When the drain reaches
the next bin start with its clear flag while resolve is running, each word
that resolve reads after that point is cleared in the idle bank pair one cycle
later, and the words read before it are cleared after resolve ends. A clear
with no resolve running writes all four banks in 256 cycles. The drain of bin
n+1 passes its bin start only when resolve of bin n has read its last word and
the clear is done, with or without a clear flag. While resolve holds the color
banks, the drain waits without raising the stall, so the reorder buffer keeps
filling until it is almost full.

The depth clear writes the clear depth into all 256 words of the three depth
banks in 256 cycles. It starts after the last depth write of the previous bin
and ends before the bin-start marker is pushed on.

Expected rate
~~~~~~~~~~~~~

A bin holds 1024 quads, so a bin of depth complexity d draws 1024d quads.
With 4 lanes the blend retires one quad per cycle, and the figure the limits
hold is this in-bin rate, which must reach 90% of the lanes' peak.

Each bin end idles the blend while resolve runs (512 cycles with
``axi_wready`` high) plus the few cycles in which the blend pipeline empties.
The front end keeps working during that time until the reorder buffer and the
quad queue are full, which takes about 142 cycles. Counting those cycles as
recovered gives the estimate of

::

   sustained rate = 1024d / (1024d + 370)  quads per cycle

It holds for a bin end that finds the reorder buffer and the queue empty, for
example the first bin after an idle period. Between two bins drawn back to
back at full rate, the buffers stay full, because the front end and the blend
both run at one quad per cycle and neither can catch up. Each bin end then
costs the full resolve, and the rate is close to

::

   sustained rate = 1024d / (1024d + 512 + k)  quads per cycle

with k a few cycles of blend-pipeline drain and hand-over. The workload
reports both the in-bin rate and the whole-run rate, and the whole-run figure
is expected between these two values.

.. list-table::
   :header-rows: 1

   * - Depth complexity d
     - 1024d / (1024d + 370)
     - 1024d / (1024d + 512)
   * - 1
     - 0.73
     - 0.67
   * - 2
     - 0.85
     - 0.80
   * - 4
     - 0.92
     - 0.89
   * - 8
     - 0.96
     - 0.94

With 2 lanes the blend takes two cycles per quad, and the rate is
1024d / (2048d + 512) quads per cycle.

State copies
------------

The static state (depth compare and write enable, blend factors, clear color,
clear depth and resolve base) is written over AHB on ``hclk`` and crosses into
``clk`` as a held word with a four-phase request and acknowledge in
``rop_state_cdc``. Any register write marks the whole set dirty, and the whole
set is sent. The core keeps the pending copy and ``state_valid``. The front
copy (compare function, depth write enable, clear depth) and the back copy
(blend factors, clear color, resolve base) of a bin are both taken from the
pending copy when its bin start passes setup. The front copy travels with the
bin-start marker and is latched in ``rop_depth`` when the marker reaches it,
and the back copy waits in setup's FIFO until the drain reaches the bin's
start. A bin therefore uses one state set throughout, even while the previous
bin's quads are still in the shader cluster.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Count
     - Macro
     - Size (um)
     - Wrapper
   * - Depth buffer
     - 3
     - ``fakeram_256x128``, single port
     - 16.72 x 84.0
     - ``rop_sram_sp``
   * - Color buffer
     - 4
     - ``fakeram_256x128``, single port
     - 16.72 x 84.0
     - ``rop_sram_sp``
   * - Reorder buffer
     - 3
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     - ``rop_sram_1r1w``

The reorder buffer holds the metadata in one macro and the colors of pixels
0 and 1 and of pixels 2 and 3 in the other two. The returned, discard and
outstanding flags are flop vectors. The macro pins are on the west edge on M4,
and the macros block M1 to M4. Their timing views are typical only, so sign-off
derates them by 10%, and read data arrives about 220 ps after the clock before
derating. Figures that rest on these views are estimates. The model shipped
with ``fakeregfile_128x64`` has the wrong ports, so the testbench uses
behavioural models of both macros. Clock gates (``rop_clock_gate``, ICG cells
with the test enable on ``scan_en``), synchronizers (``rop_sync2``) and the
reset synchronizer (``rop_reset_sync``) are wrappers too.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - fabric
     - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Behaviour
   * - ``rst_n``
     - ``clk``
     - active low, asserted asynchronously, released through the two flops of
       ``rop_reset_sync``, whose output is the synchronous reset of every
       ``clk`` flop
   * - ``ahb_hresetn``
     - ``hclk``
     - active low, released on an ``hclk`` edge as AHB-Lite requires, used
       directly as the synchronous reset of every ``hclk`` flop

Apart from the two flops of the reset synchronizer, every flop resets
synchronously, because ASAP7 has no scan flop with an asynchronous reset. Datapath registers have no reset, and every valid, control
and state flop has one. The fabric flops take ``ahb_hresetn`` directly rather
than through a synchronizer, so the first address phase after the reset is
sampled by logic that is already out of reset.

A reset of ``clk`` alone abandons the bin in flight, empties the reorder
buffer and returns the core's state copies to their defaults. After it,
``rop_prim_in`` takes the first word as a header, because the binning unit is
reset with the core and restarts at a record boundary, and drops whole records
up to the next bin start, which it takes. Resolve thus runs only
for a bin whose start was seen since the reset. The fabric side sees the synchronized "core has state" bit at 0 and sends its
whole register set again, and ``prim_ready`` stays low on a bin-start header
until that set has arrived. The synchronizer of that bit resets to 1, so a
reset of ``hclk`` alone sends nothing. It returns the registers to their
defaults and leaves the core running on its copies. After a fabric reset the
fabric side waits for the acknowledge to fall before its first request. The
interface specification gives the outcome of each reset at the ports.

Modes are ``func`` and ``shift``. ``shift`` runs both clocks at 100 MHz with
``scan_en`` held at 1. The design is full scan with clock gating throughout,
and the test enable of every clock gate is ``scan_en``. There are 16 scan
chains, stitched in layout, and no chain mixes clocks (``scan_in[15]`` and
``scan_out[15]`` form the ``hclk`` chain).

Floorplan
---------

The outline is an L, a 2a x a rectangle without its northeast quarter. The
notch (a x a/2) is kept for the shader cluster's texture unit and has no rows,
no power and no wires of ours.

::

          x=0                         x=a                          x=2a
    y=a   +----------------------------+
          | D0 D1 D2 C0 C1 C2 C3 |chan |<- disp_* on x = a
          |  (macro row, 84 um)  |     |     notch (texture unit)
   y=a-84 +---channels open south------+ y = a/2 -------------------+
          |  setup     raster     depth    dispatch   ROB  <- shd_* on y = a/2
          |                       blend            resolve          |
    y=0   +---------------------------------------------------------+
            prim_*, ahb_* on x = 0           axi_* on y = 0, x = a..2a

Size
~~~~

The L has an area of 2a x a - a x a/2 = 1.5 a\ :sup:`2`. Utilization counts
cells and macros over that area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - 50,000 cells at about 0.15 um\ :sup:`2`
     - 7,500
   * - 7 x ``fakeram_256x128`` at 16.72 x 84.0
     - 9,831
   * - 3 x ``fakeregfile_128x64`` at 8.36 x 33.6
     - 843
   * - Total
     - 18,174
   * - At 52% utilization
     - 34,950

This gives a\ :sup:`2` = 34,950 / 1.5 = 23,300 um\ :sup:`2` and
a = 152.6 um, about 153 um. At a = 153 um the L's area is 35,114 um\ :sup:`2`
and the utilization 51.8%, and the cells alone fill 31% of the area left
beside the macros. The macro row below needs slightly more, so the floorplan
takes the larger of the two sides and rounds it up to a step of two rows
(0.54 um). With the estimated area that gives a = 153.36 um, an outline of
306.72 x 153.36 um and 51.5% utilization. The outline is set again from
measured area at RTL freeze.

Macro row
~~~~~~~~~

The 256x128 macros are 84 um tall and do not fit the lower band (a/2 =
76.5 um). All seven stand in one row along the north edge of the west half,
in the order D0 D1 D2 C0 C1 C2 C3 from x = 0. They are placed R0 or MY in
pairs that face each other across 8 um pin channels (D0 and D1, D2 and C0, C1
and C2). C3 faces east into a 12 um channel that ends on the notch's
east-facing edge, where ``disp_*`` enters. Every channel opens south onto one
logic band (y below a - 84 = 69 um) that runs from the west pins to x = 2a, so
no unit's traffic crosses a macro. Rows in the pin channels are under 14 um
wide, so they get taps by script, or are blocked with their logic placed at the
channel mouths.

The row is the floorplan's binding constraint.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
   * - 7 macros at 16.72 um
     - 117.04
   * - 3 shared pin channels at 8 um
     - 24.00
   * - C3's channel toward ``disp_*`` at 12 um
     - 12.00
   * - Row
     - 153.04

The row is 0.04 um wider than the 153 um that utilization alone would give,
so the row sets a. The floorplan stops with an error when C3's channel comes
out under 12 um.

The three reorder macros stand in the lower band under the notch's
north-facing edge, next to the shaded-return pins. Setup sits near the
primitive pins, the raster under the depth macros, dispatch at the inner
corner, blend under the color macros, and resolve along the south edge east of
x = a.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Length at a = 153 um
     - Interfaces
     - Pins
   * - west, x = 0
     - 153
     - clocks and resets, ``prim_*``, ``ahb_*``, ``scan_*``
     - 190
   * - notch, east-facing, x = a
     - 76.5
     - ``disp_*``
     - 66
   * - notch, north-facing, y = a/2
     - 153
     - ``shd_*``
     - 138
   * - south, y = 0, x = a..2a
     - 153
     - ``axi_*``
     - 305

D0 stands against the west edge from y = 69 um up, so the west pins share the
69 um below it. That is 0.36 um per pin, about seven tracks of a horizontal
pin layer (M4 pitch 48 nm), and the densest edge. The south edge has 0.50 um
per pin. The pin order on each edge is set by the pin placement script and
listed in the interface specification.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. Power uses M1 and M2 rails, M5 and M6 straps (M5
over the macros reaches their M4 pins), an M8 and M9 mesh, and M7 straps or
stacked vias that tie M6 to M8, because M6 and M8 both run horizontally and
would otherwise meet only where straps happen to overlap. The supply pins are
on M9.

Timing budgets
--------------

At SS (0.63 V, 100 C) a register path in the core has 1000 ps less 30 ps of
setup uncertainty, and 5% OCV takes about 46 ps more, so about 920 ps are left
for logic and wire. Hold is closed at FF (0.77 V, 0 C) with 8 ps uncertainty.

Depth loop
~~~~~~~~~~

The loop runs from the depth macros' clock through the read, the byte
compare, the merge of the three slices and the select, back into the macros'
write data and address.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - Clock period
     - 1000
   * - Setup uncertainty
     - -30
   * - 5% OCV on the data path (970 / 1.05)
     - -46
   * - Available
     - 924
   * - SRAM read, 220 ps derated by 10%
     - 242
   * - SRAM setup
     - 55
   * - Byte compare and merge across the slices
     - 150
   * - Select
     - 40
   * - Left for wire and clock skew
     - 437

The slices sit at the depth macros (D0 and D1 share a channel, D2 shares the
next), so the merge wires are a few tens of microns if the slices are placed
at the mouths of those two channels. The loop cannot be retimed.

Stall from ``disp_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - Clock period
     - 1000
   * - Input delay of ``disp_ready``
     - -400
   * - Setup uncertainty
     - -30
   * - Left before OCV
     - 570
   * - 5% OCV (570 / 1.05)
     - -27
   * - Left for the input buffer, the OR and the wire to the farthest copy
     - 543

``disp_ready`` enters at the notch's east-facing edge beside C3's channel. The
farthest ``stall_q`` copy serves setup and the coarse raster near the west
pins, about 200 um away, so the path is mainly buffered wire. On the other
side, ``stall_q`` drives clock-gate enables. A gate's enable is checked against
the gate's own clock, which arrives earlier than the gated flops' clock by the
branch's insertion delay, so these paths lose that difference from the 920 ps.

The coefficient broadcast from the setup registers to the sixteen pixel
evaluators is a single-cycle path across the rasterizer. Stall and broadcast
close without multicycle or false-path exceptions.

Crossings
~~~~~~~~~

The held state word, the request and acknowledge, and the status bits cross
between ``clk`` and ``hclk``. Their paths are bounded by a maximum delay of
one core period (1.0 ns) instead of being timed as synchronous paths, because
the clocks are asynchronous and the two-flop synchronizers or the held word
make the capture safe. Hold is not checked across them for the same reason.
The reset input ``rst_n`` is bounded the same way.

Power and IR drop
-----------------

Static IR drop is held to 3% per rail, which is 21 mV at the typical 0.70 V,
for VDD and VSS each. The analysis uses the workload run's activity for the
cells and adds 3.0 mW for each 256x128 macro and 1.2 mW for each 128x64 macro,
which is 24.6 mW for the ten macros. The block's grid takes the whole 3%, and
the chip top budgets its own drop to the block's M9 pins.

SLVT cells are at most 28% of all cells. LVT is unrestricted.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
The ordering rules of the dispatch, return and drain protocol and of the
stall pipeline are model-checked in Murphi before ``rop_rob``,
``rop_dispatch`` and ``rop_stall`` are written, as described in the protocol
models document. The self-checking top-level testbench compares every resolved
bin bit for bit with the model and checks that every allocated tag is sent
exactly once.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``workload``
     - several consecutive bins of depth complexity four or more, printing
       ``FIGURE bin_quads_per_kcycle``, ``FIGURE run_quads_per_kcycle`` and
       ``FIGURE blend_lanes``
   * - ``backpressure``
     - random backpressure on dispatch and resolve, with one-cycle dips of
       ``disp_ready``
   * - ``core_reset``
     - core reset in mid-record and in mid-burst, and a bin start in the first
       cycle after the reset
   * - ``fabric_reset``
     - fabric reset in mid-bin, and an AHB write and read in the first cycle
       after the reset
   * - ``depth``
     - flat planes at depth 0.9 and 1.0, and steep slopes far from the origin
   * - ``blend``
     - the four blend factors, with discarded quads
   * - ``fill_rule``
     - the top-left rule on shared edges, and coordinates near the screen
       limits
   * - ``state_change``
     - consecutive bins with different compare, blend and base, and a bin
       without a clear

``bin_quads_per_kcycle`` counts the quads blended per 1000 cycles while a bin
is drawn, from each bin's first blended quad to its last, summed over the
bins. ``run_quads_per_kcycle`` counts the same over the whole run, from the
first primitive word to the last resolve beat. The limits hold the in-bin rate
to 90% of the lanes' peak (250 quads per 1000 cycles per lane).

The project's own scripts measure what sign-off does not: utilization over the
L, the SLVT share, scan shift through every chain, a four-state check that no
control output is unknown after reset, clock skew and insertion delay.

Open points
-----------

The following points are not settled yet.

* The expected whole-run rate lies between the two formulas above. The
  workload run decides it.
