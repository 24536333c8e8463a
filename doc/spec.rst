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
50,000 placed cells planned and ten SRAM macros in an L-shaped outline. The
walk of 4x4 tiles that emits 2x2 quads follows *GPU-Hi: GPU RTL platform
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
     - takes the port into a two-entry FIFO and splits records into
       triangles and bin markers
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

``BLEND_LANES`` in ``rop_pkg`` sizes the block and may be 2 or 4. It is set to
4, the largest allowed value. The trial synthesis with 4 lanes gave about
40,300 cells, still below the planned 50,000, so 4 is also the value that
comes nearest the plan. With 2 lanes a quad takes two cycles in blend.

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

The coarse raster holds the current triangle in its coefficient register and
walks the triangle's 16x16 tiles row-major within the bounding box. It rejects
a tile when one edge is negative at every pixel centre in it. The fine raster
keeps its own copy of the coefficients, loaded when a triangle's first
accepted tile reaches its walk stage, and the coarse raster takes the next
triangle as soon as that copy is made. The fine raster walks the 4x4 tiles of
each accepted tile row-major. The broadcast from its copy to the sixteen pixel
evaluators is one register stage. Each evaluator tests the three edge
functions exactly in integer arithmetic at its pixel centre and interpolates
its depth. A 4x4 tile with no covered pixel is not emitted.

The depth unit reads a tile on one edge, and on the next edge it writes the
selected depths and registers the 16-bit pass mask, which enters the quad
queue on the edge after. An item therefore reaches the queue two edges after
its issue. The SRAM read data, the compare and the select share one cycle,
which cannot be retimed. Each of the three depth macros holds one byte of
every pixel of the tile (16 x 8 = 128 bits). Each ``rop_depth_slice`` compares
its own byte, and only a less and an equal bit per pixel travel between the
slices. A tile with an empty pass mask is not pushed on. A read waits for the
write of the item before it, so two tiles of one address are tested in order.

A bin start with its clear flag is pushed on two edges after its issue like
any other item, and the depth unit then writes the bin's clear depth into all
256 words of the three depth banks in 256 cycles. Tiles of the new bin are
issued only after the clear. The color clear at the drain can thus start
while the depth clear is still running.

Dispatch sends one quad per cycle, and a full tile brings four quads every two
cycles, so depth runs ahead until ``fill_q`` holds it. The quad queue has 16
entries, each a visible tile or a marker, so that dispatch keeps sending
through a run of hidden tiles, which depth tests at one every two cycles
without pushing anything.

Stall and fill holds
--------------------

``stall_next`` is the OR of three sources: dispatch backpressure, the reorder
buffer almost full, and a color-bank conflict at the drain. Dispatch
backpressure is a quad held at the port, ``disp_valid`` high with
``disp_ready`` low. ``rop_stall``
registers it as ``stall_q`` in ``STALL_COPIES`` equal registers (4 in
``rop_pkg``), each loaded from the same ``stall_next`` and placed near its
loads (setup and the coarse raster, the fine raster, depth, dispatch).
Synthesis keeps the copies. ``stall_q`` is 1 during the core reset.

``stall_q`` freezes setup's output, every raster stage, the issue of depth
reads, and the dispatch pop and tag stage through their clock-gate enables.
It does not freeze the depth compare and write, the handshake of the
``disp_*`` port register, the return side of the reorder buffer, the drain,
blend, color and resolve. When ``disp_ready`` falls in cycle t with a quad at
the port, ``stall_q`` is set at edge t+1 and the stages hold from edge t+2,
inside the three-cycle limit.

``disp_ready`` low with the port register empty is no stall source. The
shader cluster may raise ``disp_ready`` only once it sees ``disp_valid``, as a
valid/ready receiver may. Had the stall followed ``disp_ready`` alone, it
would have frozen everything that leads to the port, and ``disp_valid``
would never have risen. The stages therefore run until a quad reaches the
port, and the freeze counts from the first cycle in which that quad is
refused.

A depth read that has been issued is always compared and written on the next
edge, so the stall never separates a read from its write. The ``disp_*`` port
register is outside the gated group. Its valid clears on a handshake and it
loads only on a pop, which needs ``!stall_q`` and (``!disp_valid`` or
``disp_ready``). A quad is therefore never sent twice or dropped, and a tag is
allocated only when its quad leaves the queue.

The quad queue's level is not a stall source, because the stall also freezes
the queue's own pop and the level would never fall. A separate register,
``fill_q``, is set when the queue's level reaches its high-water mark. It
holds setup's output, the raster and the issue of depth reads only, so
dispatch keeps draining the queue.

Thresholds
~~~~~~~~~~

Both thresholds leave room for every item that can still arrive after the
flag is sampled. The general rules come from the protocol models.

The pop depends on ``disp_ready``, which arrives late, so the reorder buffer
registers each allocation before it reaches the occupancy ``count``.
``rob_almost_full`` compares ``count`` and goes straight into ``stall_next``.
A pop in cycle c thus reaches ``count`` at edge c+2, and the pops of cycles
c+1 and c+2 can still allocate before ``stall_q`` reflects it. The mark is
N - 1 - k for N entries and k register stages between the pop and
``stall_q`` besides the stall register. With k = 1 for the allocation
register, ``rob_almost_full`` is ``count >= 126`` for the 128 entries.

``fill_q`` compares the level register, so it follows the level one edge
late. Depth issues at most one item every second edge, and each item reaches
the queue two edges after its issue, a clearing bin start included. When a
push brings the level to the mark, one more issue fits before ``fill_q``
holds the next, so the mark is the queue size less one. ``fill_q`` is set at
``level >= 15`` for the 16 entries.

Reorder, blend and color
------------------------

A quad pop takes tag ``tail`` and loads the ``disp_*`` register. The
allocation is registered, and on the next edge the quad's coverage and tile
and quad address are written into the metadata macro and its flags are set.
A shaded return is registered at the port. In the following cycle, if its tag
is outstanding, its 128 color bits are written at its tag into the two color
macros and the entry's returned and discard flags are set. These flags are
flop vectors beside the outstanding flags. A return whose tag is not
outstanding is dropped and counted in a saturating 8-bit counter that
software reads in ``STATUS``. The drain reads entry ``head`` once it has
returned, in issue order.

Bin markers travel in order with the quads. Dispatch writes each bin start
and bin end into the reorder buffer as an entry that is marked returned at
allocation and never goes to the shader cluster. The drain acts on markers in
order.

The color buffer is banked by quad position within the 4x4 tile, and each
bank word is one quad of four RGBA8 pixels. Blend reads the destination quad,
blends the covered pixels and writes the result back into the same bank three
cycles after the read (five with 2 lanes). The latency is odd, so a stream of
full tiles, which visits banks 0, 1, 2, 3 in turn, never meets its own
write-back. A write-back that meets the next quad's read of the same bank
waits in a one-entry buffer and is written on the next cycle that bank is
free. The drain waits and raises ``color_conflict`` toward the stall when the
head quad's bank and address are still in the blend pipeline or in that
buffer, or when the buffer and a retiring write-back both need its bank. A
quad with its discard flag set writes nothing.

Depth is written before shading. A shader that can discard must therefore run
with depth writes off, and the reference model does the same.

When the drain reaches a bin start, it pops that bin's back copy from setup's
FIFO. When it reaches a bin end, it waits for the blend pipeline to empty and
starts resolve with the back copy's base. Resolve reads banks 0 and 1 and
banks 2 and 3 on alternate cycles and writes the bin as 16 KB of 256-bit
beats, four bursts of 128 beats, in 512 cycles while ``axi_wready`` stays
high. The beat stream runs on credits. ``rop_resolve`` holds four (its W
output register and a three-entry FIFO), and the color unit issues a bank
read only while it holds one, so every beat in flight when ``axi_wready``
falls has a slot. Within a bin, each burst address goes out on AW in the
cycle after the one before it is accepted. ``rop_resolve`` registers its
ready for the next bin's start from the last address handshake, so AW is idle
for at least one cycle between bins. Addresses go out independently of the
beats, so W beats may lead their address.

The clear of the color buffer is merged with resolve. When the drain reaches
the next bin start with its clear flag while resolve is running, it pops that
bin's back copy, and each word that resolve reads after that point is cleared
with that copy's clear color in the idle bank pair one cycle later. The words
read before it are swept with the same color after resolve ends. The sweep
runs from word 0 up to the word of the last beat read, (beat + 1) / 2 words
for a clear that arrives at beat ``resolve_beat``, and the sum is taken in ten
bits, so that a clear at beat 511 sweeps all 256 words. Releases 1.0 to 1.2
took it in nine bits, where beat 511 wraps the end to word 0 and nothing is
swept (Release 1.3 change). The depth
clear takes its value from the bin-start marker itself, so both clears use
the new bin's values whichever beat resolve has reached. A clear
with no resolve running writes all four banks in 256 cycles. The drain of bin
n+1 passes its bin start only when resolve of bin n has read its last word and
the clear is done, with or without a clear flag. While resolve holds the color
banks, the drain waits without raising the stall, so the reorder buffer keeps
filling until it is almost full.

Expected rate
~~~~~~~~~~~~~

A bin holds 1024 quads, so a bin of depth complexity d draws 1024d quads.
With 4 lanes the blend retires one quad per cycle. The limits hold the in-bin
rate, which must reach 90% of the lanes' peak.

Blend is idle while resolve holds the color banks (512 cycles per bin with
``axi_wready`` high), and the front end cannot make up that time, because it
and the blend both run at one quad per cycle. Between bins drawn back to back
the sustained rate is therefore about the in-bin rate times

::

   1024d / (1024d + 512)

and a whole run loses a few hundred cycles more before its first quad is
blended.

.. list-table::
   :header-rows: 1

   * - Depth complexity d
     - 1024d / (1024d + 512)
   * - 1
     - 0.67
   * - 2
     - 0.80
   * - 4
     - 0.89
   * - 8
     - 0.94

With 2 lanes the blend takes two cycles per quad, and the rate is
1024d / (2048d + 512) quads per cycle.

State copies
------------

The static state (depth compare and write enable, blend factors, clear color,
clear depth and resolve base) is written over AHB on ``hclk`` and crosses into
``clk`` as a held word with a four-phase request and acknowledge in
``rop_state_cdc``. A write to any of the five state registers marks the whole
set dirty, and the whole set is sent. The core keeps the pending copy and
``state_valid``. The front copy (compare function, depth write enable, clear
depth) and the back copy (blend factors, clear color, resolve base) of a bin
are both taken from the pending copy when its bin start passes setup. The
front copy travels with the bin-start marker and is latched in ``rop_depth``
when the marker reaches it, and the back copy waits in setup's FIFO until the
drain reaches the bin's start. A bin therefore uses one state set throughout,
even while the previous bin's quads are still in the shader cluster.

The crossing
~~~~~~~~~~~~

The fabric side loads the held word and raises the request in the same
``hclk`` cycle, and only while the request is low and the synchronized
acknowledge is low. The core side loads the pending copy when the
synchronized request is high and its acknowledge is still low, and raises the
acknowledge in that cycle. The fabric side drops the request when it sees the
acknowledge, and the core drops the acknowledge when it sees the request low.
The held word is therefore unchanged from the cycle in which the request rises
until the fabric side has seen the acknowledge of that request, and the core
samples it only inside that window, at any ratio of the two clocks.

A reset on one side must not cut the handshake short while the other side is
still in it. The request, the held word and the acknowledge synchronizer on
``hclk`` are therefore not touched by the fabric reset. They are reset by the
core reset instead, which reaches ``hclk`` through a two-flop synchronizer of
``rst_n`` of its own. Both halves of the handshake thus start again together
after a core reset, and a fabric reset leaves the handshake running.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Fabric side (``hclk``)
     - Core side (``clk``)
   * - Fabric (``ahb_hresetn``)
     - The registers return to their defaults and the dirty flag clears. No
       new request is raised during the reset. A request in progress stays
       up until its acknowledge is seen, and the held word keeps the set that
       was being sent.
     - Nothing. A request in progress is taken and acknowledged as usual.
   * - Core (``rst_n``)
     - Three or four ``hclk`` edges after ``rst_n`` falls, the request drops
       and the acknowledge synchronizer is set, so the first request after
       the reset waits until the acknowledge has been seen low. No request is
       raised while this reset lasts.
     - The request synchronizer, the acknowledge and ``state_valid`` clear,
       and the pending copy returns to the defaults. The fabric side then
       sees "core has state" at 0 and sends its whole set again.

``rst_n`` must be held low for at least four ``hclk`` cycles while ``hclk``
runs, at power-up and after scan too, so that the fabric side has dropped the
request before the core side is released. A
shorter pulse can leave a request that rose during the core reset up until
after the core has been released, and then cut it short. The fabric reset
has no such limit. The state crossing model (Verification) checks the
handshake with both resets at any interleaving of the two clocks. With the
first flop of the synchronizer allowed to resolve late, it finds a held word
loaded while the core samples it when ``rst_n`` covers only three ``hclk``
edges, and none at four.

Release 1.0 reset the request and the acknowledge synchronizer with the fabric
reset. A fabric reset in the cycles after a request rose then dropped a
request that the core could still take, and with ``clk`` slower than ``hclk``
the core could load the held word while the fabric side loaded the next set,
or take the acknowledge of the old request for the new one and miss the new
set. Release 1.0 therefore required ``clk`` to be faster than ``hclk``.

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

From release 1.2 every macro clock pin is driven through a clock gate in its
wrapper, so a macro is clocked only in the cycles that access it. The
wrappers take the gate's enable beside the macro's own enable, and the unit
computes it from the same terms, so that a gate enable missing a term is a
fault that the testbench sees. The gates' test enable is ``scan_en``, as on
every other gate.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Gate
     - Enable
     - Workload duty
   * - Depth banks, ``clk``
     - ``u_clock_gate``
     - ``mem_clock_en``: read issue, tile write or clear
     - 57%
   * - Color banks, ``clk``
     - ``u_clock_gate``
     - ``clock_en``: blend read or write, flush, resolve read, follow write
       or sweep for that bank
     - 50%
   * - Reorder buffer, ``rclk``
     - ``u_read_gate``
     - ``read_clock_en``: the drain reads the head or the next entry
     - 89%
   * - Reorder buffer, ``wclk``
     - ``u_write_gate``
     - ``meta_write_clock_en`` (allocation) or ``color_write_clock_en``
       (a return that hits an outstanding entry)
     - 85%

Every enable starts at registers, and only the depth enable reads a copy of
the stall. No enable reads a macro's read data or the depth compare. The
macros hold their read data while they are not accessed, and no logic reads
a macro's data in a cycle that follows no read, so a stopped clock changes no
function. Assertions in each wrapper tie the gate's enable to the macro's own
enable in both directions outside scan shift (``a_clock_on_access`` and
``a_clock_only_on_access``, and their read and write forms), because the
testbench cannot see a gate that is left open: the macro then does nothing.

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
       directly as the synchronous reset of every ``hclk`` flop but the state
       handshake's request and acknowledge synchronizer, which follow
       ``rst_n``, and the ``rst_n`` synchronizer

Apart from the two flops of the reset synchronizer, every flop resets
synchronously, because ASAP7 has no scan flop with an asynchronous reset.
Datapath registers have no reset, and every valid, control and state flop has
one. The two flops of the ``rst_n`` synchronizer on ``hclk`` have none, because
they only follow ``rst_n``. The fabric flops take ``ahb_hresetn`` directly rather than through a
synchronizer, so the first address phase after the reset is sampled by logic
that is already out of reset.

A reset of ``clk`` alone abandons the bin in flight, empties the reorder
buffer and returns the core's state copies to their defaults. The fabric side
sees the synchronized "core has state" bit at 0 and sends its whole register
set again, and ``prim_ready`` stays low until that set has arrived. The
binning unit is reset with the core and restarts at a record boundary, so
``rop_prim_in`` then takes the first word as a header and drops whole records
up to the next bin start, which it takes. Resolve thus runs only for a bin
whose start was seen since the reset. A reset of ``hclk`` alone returns the
registers to their defaults and sends nothing, and the core goes on with its
copies. The synchronizer of the "core has state" bit resets to 1 with the
fabric, so a fabric reset does not trigger a send. How each reset acts on the
state handshake is given under State copies, and the interface specification
gives the outcome of each reset at the ports.

``rst_n`` also reaches ``hclk`` through a two-flop synchronizer without a reset
in ``rop_state_cdc``, whose output resets the fabric side of the state
handshake. Its flops are ordinary scan flops on the ``hclk`` chain. It is the
only use of ``rst_n`` outside ``rop_reset_sync``.

Modes are ``func`` and ``shift``. ``shift`` runs both clocks at 100 MHz with
``scan_en`` held at 1. The design is full scan with clock gating throughout,
and the test enable of every clock gate is ``scan_en``, the macros' gates of
release 1.2 included, so the macros are clocked in every shift cycle as
before and follow their enables in capture. There are 16 scan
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
cells and macros over that area. The ten macros take 10,674 um\ :sup:`2`
(9,831 for the seven 256x128 and 843 for the three 128x64).

The side is fixed at RTL freeze from the frozen netlist. Its 6,521 um\ :sup:`2`
of standard cells and the macros make 17,195 um\ :sup:`2` at the floorplan,
and 52% of the L needs a = sqrt(17,195 / (0.52 x 1.5)) = 148.47 um. On the
step of two rows (0.54 um) that gives a = 148.50 um, an outline of 297.00 x
148.50 um (44,104.5 um\ :sup:`2` of bounding box) and a starting utilization
of 51.98%. Utilization at the floorplan counts the synthesized netlist's
cells (before taps, scan, the clock tree and repair) and the macros. The
netlist as it now stands, after the second review's stall fix, has
6,507 um\ :sup:`2` of cells and starts at 51.94%. A side one step smaller
(147.96 um) would start at 52.3%, over the target. The flow settings hold the
side, and the floorplan check fails unless the starting utilization rounds to
52% and a side one step smaller would exceed it.

Macro row
~~~~~~~~~

The 256x128 macros are 84 um tall and do not fit the lower band (a/2 =
74.25 um). All seven stand in one row along the north edge of the west half,
in the order D0 D1 D2 C0 C1 C2 C3 from x = 0. They are placed MY or R0 in
pairs that face each other across pin channels (D0 and D1, D2 and C0, C1 and
C2). C3 faces east into the dispatch channel, which ends on the notch's
east-facing edge, where ``disp_*`` enters. The row's top stays under the
core's north edge on a 2.16 um grid (the step that puts both the macros' M4
pins on tracks and their edges on row boundaries), which puts its bottom at
y = 62.64 um. Every channel opens south onto one logic band, 62 um high, that
runs from the west pins to x = 2a, so no unit's traffic crosses a macro.

At a = 148.50 um the row has 148.50 - 0.54 (west core margin) - 7 x 16.72 =
30.92 um left for the three pin channels and the dispatch channel together.
At the earlier side the channels took 36.00 um (three of 8 um and one of
12 um), so 5.08 um have to go. We size each channel from what it has to
carry rather than from what it carried before.

A pin channel holds the pins of two macros, 267 signal pins each on M4 at a
0.288 um pitch along the facing edges. The macros obstruct only M1 to M4, so
a net does not have to run along the channel to leave. Each pin is entered on
M4 from the channel (no V4 within 0.1 um of a pin edge, see layout run r3),
goes up through V4 and V5, and can then leave on M6 over its own macro and
drop south on M5 or M7 above it. Over one macro there are 348 M5 tracks and
261 M7 tracks, less 6% and 12% for the straps, so every one of its 267 nets
can go south over the macro itself. Even the 8 um channels had only 166 M5
tracks for the 534 pins they served, so most nets already left over the
macros. The channel therefore needs room for the pin stubs and their vias
(about 0.5 um a side, inside the 1.08 um placement halo on either side), and
for a few rows of cells between the halos: the hold buffers on the macros'
inputs, the clock buffer that each macro has beside its pins, and one tap in
every row. The halos take 2.16 um, and 4.14 um of rows (about 76 sites) hold
those cells with room to spare, which makes 6.30 um.

The rows of a channel are cut off from the band's rails by the macros, so an
M5 VSS and VDD strap pair (0.312 um across) must cross every channel's rows.
At the 5.4 um strap pitch a row of 4.14 um holds a whole pair only at some
phases of the grid. For the narrow pin channels the M5 straps start 3.78 um
from the core's edge, where every channel's rows hold a pair with at least
0.18 um to spare. Rows of 5.84 um, as in the 8 um channels, hold a pair at any
phase. With its spacing a pair takes about 0.48 um of M5 tracks.

The dispatch channel holds C3's pins on its west side and carries the 66
``disp_*`` signals from the notch edge to dispatch at the inner corner. The
pins take 31.7 um of the edge from y = a/2 + 2 um up, so their nets run 14 to
46 um south to the band's top at y = 62.64 um. They enter on M4 and run south
on M5, 66 tracks or 3.17 um, next to one M5 strap pair (0.48 um with its
spacing). The rows also hold the port buffers, C3's clock buffer near its
clock pin at the top of the macro, and hold buffers on C3's inputs. With C3's
halo (1.08 um, which also holds its pin stubs) and 0.54 um of core margin at
the notch edge, the wires alone need about 5.3 um. Two splits of the 30.92 um
fit:

.. list-table::
   :header-rows: 1

   * - Item
     - Narrow pin channels (um)
     - Narrow dispatch channel (um)
   * - Core margin at the west edge
     - 0.54
     - 0.54
   * - 7 macros at 16.72 um
     - 117.04
     - 117.04
   * - 3 shared pin channels
     - 3 x 6.30 = 18.90
     - 3 x 8.00 = 24.00
   * - C3's channel toward ``disp_*``
     - 12.00
     - 6.92
   * - Row
     - 148.48
     - 148.50

Both keep the data flow of the plan. The first keeps the wide channel where
the quad traffic from the notch meets C3's pins and the dispatch logic, and
narrows the channels whose nets can leave over the macros. The second keeps
the pin channels that routed in every earlier run and gives the dispatch
channel only what its nets need. Each is judged at global route (overflow by
layer, the congestion over every channel and the band south of the row, and
placed WNS at SS), and the flow settings hold the chosen one. The floorplan
stops with an error when C3's channel comes out under the width set.

Layout run r9 took both through detailed routing. Both ended global routing
without overflow. The narrow dispatch channel had less overflow in the first
routes (4,792 tracks against 7,441), 1.1% of the die above what detailed
routing fills with ease against 2.1%, 2% less wire, and 39 ps of setup slack
at global route against 22. Its hottest spot is the dispatch channel's mouth
at the notch corner, where 4% of the channel's gcells are above 90%. The
narrow pin channels were hottest along the D0 and D1 channel and over C2 and
C3 on M6. The flow takes the narrow dispatch channel, with the M5 straps at
their earlier offset of 0.30 um.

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
     - Interfaces
     - Pins
     - Layer
     - Pitch (um)
   * - west, x = 0
     - clocks and resets, ``prim_*``, ``ahb_*``, ``scan_*``
     - 190
     - M4
     - 0.288
   * - notch, east-facing, x = a
     - ``disp_*``
     - 66
     - M4
     - 0.48
   * - notch, north-facing, y = a/2
     - ``shd_*``
     - 138
     - M5
     - 0.96
   * - south, y = 0, x = a..2a
     - ``axi_*``
     - 305
     - M5
     - 0.432

D0 stands against the west edge from y = 62.64 um up, so the west pins share
the edge below it, where 61.56 um are free below D0's halo. At six M4 tracks
per pin (the macros' own pin pitch), in three groups (the fabric with
``hclk``, scan, and the core clock and reset with ``prim_*``) with 1.44 um
between them, they take 58.6 um from y = 1 um, which makes the west edge the
densest. The pins on M5 step over the M5 power
straps. The pin placement script stops with an error when an edge runs out of
room. The pin order is listed in the interface specification.

Power grid
~~~~~~~~~~

Signals route on M2 to M7. Power uses M1 and M2 rails, M5 and M6 straps (M5
over the macros reaches their M4 pins), M7 straps, and an M8 and M9 mesh. M6
and M8 both run horizontally and would otherwise meet only where straps happen
to overlap, so the M7 straps tie them together. The supply pins are on M9.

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

The broadcast from the fine raster's coefficient copy to the sixteen pixel
evaluators is a single-cycle path within the fine raster. Stall and broadcast
close without multicycle or false-path exceptions.

Known risks at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The plan named four timing risks. Each closed without a multicycle or
false-path exception. The table gives the worst setup path of each at SS in
layout run r9, timed on the sign-off run's own parasitics in a session of our
own (``make timing-excerpt``), which reads up to about 5 ps below sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Risk
     - Worst path, start to end
     - Slack (ps)
     - What closes it
   * - Stall fan-out to the enables
     - ``u_stall.g_copy[2].copy_q`` to ``u_depth.g_slice[0].u_slice.new_q[67]``;
       to a clock-gate enable, ``g_copy[1]`` to ``u_raster_fine.u_gate_bin``
     - +303.7, +379.7
     - The stall register has four copies, one for setup and the coarse
       raster and one each for the fine raster, depth and dispatch, so no
       copy drives the whole pipeline.
   * - Depth loop, SRAM to compare to select
     - D2 ``rd_out[77]`` to D1 ``wd_in[78]``
     - +83.6
     - Each slice is placed at the channel that its macro's pins face (the
       layout picture of run r9 shows them in and below the D0 and D1
       channel and the D2 and C0 channel), which keeps the merge wires within
       the budget above.
   * - Dispatch and blend toward the notch against the color banks toward the
       south resolve edge
     - ``u_resolve.axi_wdata[225]`` to ``axi_wdata[225]``; ``u_dispatch.disp_data[30]``
       to ``disp_data[30]``; C0 ``rd_out[51]`` to ``u_color.beat_data[51]``
     - +159.0, +188.7, +407.6
     - Every port has its own register, and the color banks' read data is
       registered in ``beat_data`` before it crosses the band to resolve, so
       no path runs from a macro to an edge in one cycle.
   * - Coefficient broadcast across the rasterizer
     - ``u_setup.out_edge_rise[52]`` to ``u_raster_coarse.coef_edge_reach_q[80]``;
       ``u_raster_fine.depth_dx_q[18]`` to ``g_pixel[9].u_pixel.depth_sum_q[32]``
     - +70.0, +86.8
     - The coefficients are copied from setup to the coarse raster and again
       into the fine raster, so each copy drives only its own evaluators
       within one cycle.

In release 1.2 the macros' clock gates touch two of the risks. The depth
enable reads a stall copy and now ends at the depth banks' gates, whose
clock arrives earlier than the macro pins by the gate and its buffer and
whose enable setup is about 80 ps against the macro's 50 ps. The depth loop
launches and captures at gated macro pins, one gate for each bank. Layout run
r11 read, against r10: stall fan-out +229.5 and +301.1 ps (+303.7, +379.7),
depth loop +82.1 ps (+83.6), notch and resolve +142.5, +209.9 and +470.5 ps,
coefficient broadcast +62.3 and +52.0 ps (+70.0, +86.8), and the gates'
enables +76.1 ps at the least. The run record gives every row.

Crossings
~~~~~~~~~

The held state word, the request and acknowledge, the status bits and
``rst_n`` into its ``hclk`` synchronizer cross between ``clk`` and ``hclk``.
Their paths are bounded by a maximum delay of one core period (1.0 ns) instead
of being timed as synchronous paths, because the clocks are asynchronous and
the two-flop synchronizers or the held word make the capture safe. Hold is not
checked across them for the same reason. The reset input ``rst_n`` is bounded
the same way.

Power and IR drop
-----------------

Static IR drop is held to 3% per rail, which is 21 mV at the typical 0.70 V,
for VDD and VSS each. The analysis uses the workload run's activity for the
cells and adds 3.0 mW for each 256x128 macro and 1.2 mW for each 128x64 macro,
which is 24.6 mW for the ten macros. The block's grid takes the whole 3%, and
the chip top budgets its own drop to the block's M9 pins.

SLVT cells are at most 28% of all cells. LVT is unrestricted.

Release 1.2 layout
------------------

Release 1.2 is a new layout of release 1.1's design, with the macros' clocks
gated (Memories), on 1.0's floorplan, macro placement, grid, pins and
constraints. It is built as its own level in ``build/limmat_rop_lp`` and
changes these parts of the implementation, each for the saving given (plan
before the first run, and layout run r11):

.. list-table::
   :header-rows: 1
   :widths: 24 44 16 16

   * - Part
     - How
     - Expected
     - r11
   * - Macro clock gates
     - Each gate stands beside its macro's pin edge and drives the pin
       through a ``BUFx12f`` of its own. Its clock pin hangs on the register
       tree where 1.0's arrival tuning puts the macro, measured at the macro
       pin through gate and buffer.
     - -11.0 mW
     - -11.0 mW
   * - Chains by clock leaf
     - The chains are stitched after the tree. Each clock's flops are taken
       leaf by leaf, the leaves in bands of 10.8 um west to east and back,
       and the flops by location within a leaf, so that most neighbours
       share a leaf. The chains keep 1.0's rules.
     - -300 um2
     - -306 um2
   * - Hold cells and margin
     - The kit's HB cells serve hold repair alone, at a margin of 13 ps set
       from r9's gap between the repair's estimate and sign-off (3.6 ps) and
       the goal of 8 ps.
     - -70 um2
     - -62 um2
   * - Power recovery
     - Sizing down at global route above 45 ps of setup, and swaps to a
       slower flavour after routing on paths with 60 ps of setup.
     - -0.5 mW
     - about 0
   * - Spare cells
     - 400 gates, 40 scan flops and 80 ties (below)
     - +57 um2
     - +57 um2

The ``hclk`` tree of the new placement reached its port registers about
29 ps earlier than 1.1's at SS, and two ``BUFx4f`` buffers between the port
and the tree's root bring it back, since the chip top has balanced its own
tree to 1.1's insertion delay. Setup is repaired with 20 ps in hand rather
than 1.0's 10 ps. The tree's clustering, buffer sizes and wire layers are
1.0's.

The stages are those of 1.0 up to global placement, then spare cells,
detailed placement, the clock trees with the macro gates, the scan stitch,
repair behind the trees, global route, fill, detailed route, flavour swaps
and the final extraction.

Spare cells
~~~~~~~~~~~

The layout carries spare cells for metal-only fixes: 64 ``INVx1``, 48
``BUFx2``, 64 ``NAND2x1``, 64 ``NOR2x1``, 40 each of ``AOI21x1`` and
``OAI21x1``, 24 each of ``AOI22x1`` and ``OAI22x1``, 16 ``XOR2x1``, 16
``AO22x1`` (the kit has no two-input multiplexer, so an ``AO22`` with a
spare inverter serves) and 40 ``SDFHx1``, in 40 groups of ten gates, one
flop and a low and a high tie, 56.8 um\ :sup:`2` in all. Thirty groups lie on a
grid over the standard-cell area, at the widest pitch that leaves thirty free
points (21 um in r11), and ten more stand where late
changes are most likely: four beside the state crossing and the register
block, three beside the stall and dispatch, and three beside the color unit's
reorder drain. Every gate input is tied low, and so are the flops' data,
scan input and scan enable. The flops' clocks join ``clk`` (32 flops) or
``hclk`` (the 8 of the groups nearest the fabric's registers) before the
tree is built, so that a fix can use a flop without a new clock branch. The
gates and ties are don't-touch through repair and fill, and the flops stay
off the scan chains. Every spare is named ``spare_gNN_<kind>``.

Release 1.3 change
~~~~~~~~~~~~~~~~~~

Release 1.3 makes the sweep end's carry (Reorder, blend and color) in release
1.2's routed layout, with its spare cells and metal alone, as the level
``limmat_rop_eco2`` in ``build/limmat_rop_eco2``. A proof between release
1.2's synthesis and a synthesis of the changed RTL finds the one endpoint
that differs, the next state of ``sweep_end[8]``, out of 24,144 compare
points. Before the change, sweep_end[8] loads ``!resolve_active`` when a clear
reaches the drain. After it, the flop loads ``!resolve_active | (resolve_beat
== 511)``. One spare ``AO22x1`` (``spare_g26_ao22_2``, about 69 um south of
the color unit's registers, since no group stands in the upper arm) takes the
carry into ``resolve_beat[8]`` and ``resolve_beat[8]``, which the beat counter
already has, on one AND, and a copy of ``!resolve_active`` on both pins of the
other. That copy already runs south past the group to the resolve logic, so
the flop's own output, which drives the color banks' clock gate enables,
carries no new load. No cell is added, removed, moved or resized, and the
clock trees, scan chains, fill and ties stay as they are. Six nets are routed
again: the gate's three inputs, its output, the old input's net and the
group's tie net. Layout run r12 records the attempts and figures.

Release 1.4 speed grade
-----------------------

The GPU's faster bin runs its four slices at 1.1 GHz, 17.6 Gpixel/s. Release
1.4 is the same design (release 1.3's RTL and testbench) laid out again for a
core period of 909 ps as the level ``limmat_rop_fast``, in release 1.0's
outline with the same ports, pin shapes and pin order, so that the top's
floorplan does not change. ``hclk`` stays at 400 MHz, and scan shift stays at
100 MHz. The port budgets keep their values in ps, since the outside of each
interface keeps its delay at the faster clock, so the block's share of each
core period shrinks by the full 91 ps.

Period budget
~~~~~~~~~~~~~

A register path at SS has 909 ps less 30 ps of setup uncertainty, and 5% OCV
on the data path (879 / 1.05) takes 42 ps more, so 837 ps are left for logic
and wire. The level keeps the 30 ps of setup margin of releases 1.2 and 1.3,
because paths through the SRAMs rest on typical-only views, so a path closes
at 807 ps. The port paths have less:

.. list-table:: Port paths at 909 ps (ps)
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left in the block
     - After uncertainty and OCV
     - With the 30 ps margin
   * - ``prim_*``
     - 550
     - 359
     - 313
     - 283
   * - ``axi_*``
     - 500
     - 409
     - 361
     - 331
   * - ``disp_*``, ``shd_*``
     - 400
     - 509
     - 456
     - 426
   * - ``ahb_*`` (``hclk``, 2.5 ns)
     - 1250
     - 1250
     - 1162
     - 1132

Every port has its own register inside the block, so an input path is the
port's buffer, at most a gate or two and the register's setup. The tightest
are the ``prim_*`` inputs into the primitive word registers and ``axi_wready``
into the resolve unit's output clock gate, whose enable is checked against
the gate's own clock.

The depth loop at 909 ps:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - Clock period
     - 909
   * - Setup uncertainty
     - -30
   * - 5% OCV on the data path (879 / 1.05)
     - -42
   * - Available
     - 837
   * - SRAM read, 220 ps derated by 10%
     - 242
   * - SRAM setup
     - 55
   * - Byte compare and merge across the slices
     - 150
   * - Select
     - 40
   * - Left for wire and clock skew
     - 350

Groups at 909 ps
~~~~~~~~~~~~~~~~

Taken straight from release 1.3's layout, eight groups of paths would stand
at the following slack at 909 ps (release 1.3's sign-off slack less 91 ps),
and each needs 30 ps. The last column is release 1.4's layout (run r13e),
timed on its sign-off run's parasitics:

.. list-table:: Groups of paths, worst setup slack at SS (ps)
   :header-rows: 1
   :widths: 30 13 13 13 31

   * - Group
     - Release 1.3 at 1000 ps
     - Less 91 ps
     - Release 1.4 at 909 ps
     - What closed it
   * - Blend lanes' products
     - +39.4
     - -51.6
     - +51.8
     - synthesis and repair for 909 ps, with SLVT on 46% of the blend
       lanes' cells
   * - ``u_setup.m1_phase_q`` to ``u_setup.area_zero_q``
     - +43.3
     - -47.7
     - +56.3
     - synthesis and repair, SLVT on 12% of the setup unit's cells
   * - Fine raster copy to the pixel evaluators
     - +52.0
     - -39.0
     - +70.0
     - synthesis and repair
   * - Setup coefficients to the raster
     - +62.3
     - -28.7
     - +58.8
     - synthesis and repair
   * - Macro clock-gate enables
     - +76.1 (release 1.2)
     - -14.9
     - +63.5
     - each gate hung, within 60 ps of the register mean, on the net
       nearest the mean that leaves its enable and macros 60 ps, or else
       on the one with the most slack
   * - Depth loop
     - +82.1
     - -8.9
     - +65.4
     - the slices at their channels, as before, with SLVT on 26% of the
       depth unit's cells
   * - Resolve to the ``axi_*`` outputs
     - +142.2
     - +51.2
     - +52.5
     - nothing new
   * - Stall copies to every load
     - +229.5
     - +138.5
     - +158.6
     - nothing new

The binding paths at 909 ps are port paths instead: ``prim_valid`` into the
primitive word registers' clock gates (+45.5 ps at sign-off) and
``axi_wready`` into the resolve unit's output clock gate (+50.5 ps), whose
enables are checked against the gates' own early clock.

Synthesis is not asked to close these. At the floorplan, the synthesized
netlist and the macros must take 52% of the L (the floorplan check rounds the
starting utilization), which leaves about 6,690 um\ :sup:`2` of cells. The
level's synthesis at 909 ps gives 6,554 um\ :sup:`2` at the floorplan, 52.08%,
about the same as at 1,000 ps. The period is then recovered by repair after
placement, after the trees and after global routing, by flavour swaps on the
routed design, and by the placement of the macro clock gates.

Flavours
~~~~~~~~

Synthesis maps with every flavour and takes SLVT where a path needs it
(10.2% of its cells at 909 ps, against 8.2% at 1,000 ps). Repair sizes and
swaps flavours on the failing paths. After routing, a stage of our own takes
every cell on the worst path to each endpoint under 45 ps at SS one flavour
faster (RVT to LVT, LVT to SLVT), in rounds, and takes back any swap that
drops hold at FF under 13 ps. The target is 15 ps over the goal because
sign-off read the ``prim_*`` input paths up to 9 ps worse than the flow's
final timing. The same stage then takes cells with more than 60 ps of setup
slack one flavour slower for power. SLVT stays below 20% of the cells by the
stage's own cap, against the specification's 28%. At TT an SLVT inverter
leaks about ten times as much as an LVT one and a hundred times as much as
an RVT one (5.06 nW, 0.49 nW and 0.05 nW for ``INVx1``). The power swaps
take SLVT back only where a cell keeps more than 60 ps, so cells that
synthesis or repair made SLVT on paths that end with 45 to 60 ps keep it. Release 1.4's layout ends with 7,972 SLVT cells (15.5%, over
half of them in the blend lanes), and its leakage in the workload run is
1.37 mW of 68.76 mW.

Other corners
~~~~~~~~~~~~~

Only SS binds setup. The kit's cells are 1.37 to 1.47 times faster at TT
than at SS, so at TT every path is expected to have over 100 ps to spare, and
at FF more again (release 1.4 reads +135.4 ps at TT and +179.4 ps at FF).
Hold binds at FF, where the goal keeps 8 ps. The repairs aim hold at 13 ps
on ``clk`` and 19 ps on ``hclk``, since the fabric's input paths lost 6 ps
between global routing and sign-off in the first layout, and release 1.4
reads +12.5 ps at FF.

Verification
------------

The ordering rules of the dispatch, return and drain protocol and of the
stall pipeline were model-checked in Murphi before ``rop_rob``,
``rop_dispatch`` and ``rop_stall`` were written, as described in the protocol
models document. The state crossing model checks the handshake of
``rop_state_cdc`` with both resets at any interleaving of the two clocks, for
release 1.1 and, failing, for release 1.0. The self-checking top-level testbench compares every
resolved bin bit for bit with a SystemVerilog reference model. It checks that
every expected quad is sent once, with the triangles in record order, that
tags follow allocation order with one entry per bin marker, and that no tag
is sent again while it is outstanding. In every run it also checks at the
ports that ``disp_data`` holds while ``disp_ready`` is low and that no new
quad appears on the second edge after a cycle in which a quad was held at the
port. The testbench has twelve runs, and it holds every core reset low for
at least four ``hclk`` cycles, as the interface asks. ``rop_state_cdc`` also carries two
assertions of its own, that the held word never loads while the core side
may take it and that the core takes it only while the request is up.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and checks
   * - ``workload``
     - four bins of depth complexity about 5.5 in full-tile layers and random
       triangles, with the rate figures below and a check that every bin is
       written in 512 cycles while ``axi_wready`` is high
   * - ``backpressure``
     - random backpressure on dispatch, returns and resolve, one-cycle dips
       of ``disp_ready``, malformed records and records hidden behind them
   * - ``core_reset``
     - core reset in mid-record, in mid-burst and in a resolve with a merged
       clear, each with a bin start waiting in the first cycle after it, then
       both resets, a failed write response and stray returns up to the
       counter's saturation
   * - ``fabric_reset``
     - register defaults, byte lanes and ignored writes, fabric resets in
       mid-traffic with a read or a write in the first cycle after each, and
       fabric resets in the ``hclk`` cycle after a state request rose (on
       both edge parities) and one and two cycles later, each followed by a
       bin that must resolve to the base that was sent
   * - ``depth``
     - every compare function, writes off, flat planes at depth 0.9 and 1.0,
       clamping ramps, steep planes with vertex 0 far from the bin, and depths
       one bit away from the stored value in every byte
   * - ``blend``
     - all 16 factor pairs and alphas 0, 1, 127, 128, 254 and 255, with
       discarding shaders and depth writes off on every second pair
   * - ``fill_rule``
     - the top-left rule on shared edges and fans, degenerate, sliver and
       off-bin triangles, coordinates at +-4096 pixels, and short bins back
       to back
   * - ``state_change``
     - consecutive bins with different compare, blend, clear values and base,
       each set written while the previous bin's quads are at the shader, and
       bins without a clear
   * - ``protocol``
     - the protocol models' cases at full size, listed in the protocol models
       document
   * - ``ready_after_valid``
     - a shader cluster that raises ``disp_ready`` only while it sees
       ``disp_valid``, at random and then in every such cycle, from the first
       bin after the reset
   * - ``bin_order``
     - state changes while an earlier bin holds the pipeline: a bin start
       that passes setup while the raster walks the previous bin's covering
       triangle (less-than against greater-than), a sparse bin waiting
       behind a resolve held at beat 100 while the next bin's set arrives and
       its start passes setup, and a bin cleared to white with a depth clear
       of all ones that reaches the drain at beat 200 of the resolve of a bin
       cleared to black with a depth clear of zero. From release 1.3, a bin
       cleared to ``c3a55ac3`` whose start reaches the drain while resolve
       waits at beat 511 (``axi_wready`` held low once the L2 has taken 507
       beats), then three bins, each with its own clear color and sent when
       the L2 has taken 482, 483 and 484 beats of the bin before, so that the
       start reaches the drain at beat 510, in the cycle that beat 511 is read
       (483), and just after resolve
   * - ``state_crossing``
     - ``clk`` at 350 MHz against ``hclk`` at 400 MHz, the state crossing
       model's release 1.0 counterexample as a directed case at 100 MHz,
       fabric resets 0 to 15 ``hclk`` edges (at 350 MHz) and 0 to 30 edges (at
       120 MHz, past the acknowledge's fall) after a request rose, with no
       write, the resolve base or a whole set written after each, ``clk``
       stepped while a set crosses, core resets alone, inside and around
       fabric resets, a stretch at 1.0 GHz, and a last set at 350 MHz. A bin
       drawn at once must match one whole register state that software
       wrote, and a bin drawn after a quiet period of 40 ``hclk`` and 40 ``clk``
       cycles, beyond the crossing bound, exactly the set that the core must
       end with

``bin_quads_per_kcycle`` is the in-bin rate. It counts the quads of each bin
that are not discarded, per 1000 cycles, from the bin's first shaded return
(or the last resolve beat of the bin before, if that is later) to the bin's
first resolve beat, summed over the bins. ``run_quads_per_kcycle`` counts the
same quads over the whole run, from the first primitive word to the last
resolve beat. The ``workload`` run fails when the in-bin rate is below 90% of
the lanes' peak (225 quads per 1000 cycles per lane, 900 with 4 lanes).

The project's own scripts measure what sign-off does not: utilization over the
L, the SLVT share, scan shift through every chain, a four-state check that no
control output is unknown after reset, clock skew and insertion delay. For
release 1.2 they also count the macro clock pins driven through their own
gates and compare the port registers' insertion delay with release 1.1's, and
the scan checks name the spare flops that stay off the chains.

Release 1.2 runs the same twelve runs on its patched copy. The testbench's
scoreboard cannot see a macro clock gate that is left open, so the wrappers'
assertions (Memories) carry that, in the sign-off's bench and in the
assertion runs. Its fault case drops the write cycles from the depth banks'
gate enable: the banks then miss their writes, and the testbench fails (nine
of the twelve runs on the scoreboard alone, with assertions off, and the
first run on ``a_clock_on_access`` with them on).

Release 1.3 runs the twelve runs on its own patched copy, whose
``bin_order`` run holds the cases above. Both fail on the RTL of releases
1.0, 1.1 and 1.2 (bin 28 shows bin 27's ``3c3c3c3c`` where ``c3a55ac3`` is
expected, and bin 30 shows bin 29's color) and pass with the change. The
no-backpressure case hits beat 511 only while a bin start takes 28 read beats
from the primitive port to the drain. A change of that latency moves the hit
to a neighbouring offset or past them, and the case would then pass without
testing the beat. Its fault case takes the carry out of the sweep end again.
The project's scripts also count the spare cells, used and unused.

Release 1.4 runs the same twelve runs on its own patched copy with ``clk``
at 909 ps (sign-off passes the design file's period to the testbench, whose
1 ps precision makes it 910 ps). Its two fault cases are release 1.2's and
1.3's, made again on the level's copy, and both fail the testbench: the
depth gate's fault all twelve runs on ``a_clock_on_access``, the sweep carry
``bin_order`` at bin 28. In the workload run the block takes 26,593 cycles
(24,199.7 ns), 77 fewer than at 1.0 GHz. The fabric's side of the testbench
runs on ``hclk``, which stays at 400 MHz, so its writes fall on other core
cycles; which of them gives the 77 cycles was not traced.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 24

   * - Figure
     - Target
     - Measured
     - Source
   * - Placed cells, ``BLEND_LANES`` = 4
     - about 50,000
     - 54,558 (43,331 after synthesis)
     - layout run r9, sign-off
   * - In-bin rate (quads per 1000 cycles)
     - 900 or more
     - 961 (948 to 974 over seeds 1 to 10)
     - ``workload`` run
   * - Whole-run rate (quads per 1000 cycles)
     -
     - 874 (863 to 884 over seeds 1 to 10)
     - ``workload`` run
   * - Starting utilization
     - 52%
     - 51.94% at a side of 148.50 um (die 44,104.5 um\ :sup:`2`)
     - floorplan of run r9
   * - SLVT share
     - 28% at most
     - 7.0%
     - final netlist of run r9
   * - Setup slack at SS
     - 0 or more
     - +55.1 ps (estimate)
     - layout run r9, sign-off
   * - Hold slack at FF
     - 0 or more
     - +11.4 ps (estimate)
     - layout run r9, sign-off
   * - Static IR drop
     - 3% at most
     - 2.27%
     - layout run r9, sign-off
   * - Power
     -
     - 73.7 mW (estimate)
     - layout run r9, sign-off

The rates come from the default seed, with the range over ten seeds in
parentheses. The timing and power figures rest on the typical-only SRAM views
and are estimates. Runs r7, r8 and r9 ended in SIGNOFF PASS, r9 on the outline
of 52%. The runs before, and the causes and fixes of their failures, are
recorded with the layout runs.

Release 1.2 (layout run r11) keeps the function, rates and outline above and
was signed off at its own goals:

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 24

   * - Figure
     - Goal
     - Measured
     - Source
   * - Power
     - 65.0 mW at most
     - 62.25 mW (estimate), of which 25.51 mW in the macros' views and
       24.60 mW the specification's macro figures
     - layout run r11, sign-off
   * - Cell area
     - 8,050 um\ :sup:`2` at most
     - 7,954.8 um\ :sup:`2`
     - layout run r11, sign-off
   * - Setup slack at SS
     - 30 ps or more
     - +39.2 ps (estimate)
     - layout run r11, sign-off
   * - Hold slack at FF
     - 8 ps or more
     - +12.2 ps (estimate)
     - layout run r11, sign-off
   * - Blend lanes, workload cycles
     - 4, at most 26,670
     - 4, 26,670
     - ``workload`` run
   * - Placed cells
     -
     - 50,638, 520 of them spare cells
     - layout run r11, sign-off
   * - Static IR drop
     - 3% at most
     - 2.02%
     - layout run r11, sign-off
   * - SLVT share
     - 28% at most
     - 4.8%
     - final netlist of run r11

Release 1.3 (layout run r12) is release 1.2's layout with the sweep end's
carry, signed off at release 1.2's goals and at four goals of its own that
hold the change to metal:

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 24

   * - Figure
     - Goal
     - Measured
     - Source
   * - Power
     - 65.0 mW at most
     - 62.25 mW (estimate)
     - layout run r12, sign-off
   * - Cell area
     - 8,050 um\ :sup:`2` at most
     - 7,954.8 um\ :sup:`2`
     - layout run r12, sign-off
   * - Setup slack at SS
     - 30 ps or more
     - +39.4 ps (estimate), +129.0 ps on the changed endpoint
     - layout run r12, sign-off
   * - Hold slack at FF
     - 8 ps or more
     - +12.9 ps (estimate)
     - layout run r12, sign-off
   * - Blend lanes, workload cycles
     - 4, at most 26,670
     - 4, 26,670
     - ``workload`` run
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0, with one spare gate in use and 6 nets routed again
     - layout run r12, sign-off
   * - Static IR drop
     - 3% at most
     - 2.02%
     - layout run r12, sign-off

Release 1.4 (layout run r13) is release 1.3's design laid out again for a
core period of 909 ps, signed off at the speed grade's goals:

.. list-table::
   :header-rows: 1
   :widths: 30 18 28 24

   * - Figure
     - Goal
     - Measured
     - Source
   * - Setup slack at SS, 909 ps
     - 30 ps or more
     - +45.5 ps (estimate)
     - layout run r13, sign-off
   * - Hold slack at FF
     - 8 ps or more
     - +12.5 ps (estimate)
     - layout run r13, sign-off
   * - Power
     - 71.5 mW at most
     - 68.76 mW (estimate), of which 55.00 mW in the macros
     - layout run r13, sign-off
   * - Workload time, blend lanes
     - at most 24,300 ns, 4
     - 24,199.7 ns (26,593 cycles), 4
     - ``workload`` run
   * - Cell area
     - 8,450 um\ :sup:`2` at most
     - 8,041.9 um\ :sup:`2`
     - layout run r13, sign-off
   * - In-bin rate (quads per 1000 cycles)
     - 900 or more
     - 966
     - ``workload`` run
   * - Starting utilization
     - 52%
     - 52.08% in release 1.0's outline
     - floorplan of run r13
   * - Placed cells
     -
     - 51,319, 520 of them spare cells
     - layout run r13, sign-off
   * - Static IR drop
     - 3% at most
     - 2.24%
     - layout run r13, sign-off
   * - SLVT share
     - 28% at most
     - 15.5%
     - final netlist of run r13
