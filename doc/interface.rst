Limmat-ROP interface specification
==================================

``limmat_rop`` takes triangle records for one 64x64-pixel bin at a time on
``prim_*``, sends visible 2x2 quads to the shader cluster on ``disp_*``,
takes the shaded quads back on ``shd_*`` in any order, and writes each
finished bin to the L2 on ``axi_*``. Static state is written over AHB-Lite on
``ahb_*``. Every port except the AHB port is on the core clock ``clk``. The
AHB port is on the fabric clock ``hclk``, which is asynchronous to ``clk``.
The valid/ready ports transfer on a rising edge where both are high, and a
sender holds its valid and data until the transfer. A sender raises valid
without waiting for ready, and a receiver may wait for valid before it raises
ready.

Ports
-----

Budgets are the input and output delays of the functional mode, against the
port's own clock. In the shift mode every port has 40% of the 10 ns period.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget and notes
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in shift), at any frequency from
       100 MHz to 1.0 GHz in functional use
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz (100 MHz in shift), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously, bounded by a 1.0 ns
       maximum delay, held low for at least four ``hclk`` cycles while
       ``hclk`` runs, also at power-up and after scan
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous, 1.25 ns
   * - ``prim_valid``
     - in
     - 1
     - ``clk``
     - 550 ps
   * - ``prim_last``
     - in
     - 1
     - ``clk``
     - 550 ps, marks the last word of a record
   * - ``prim_data``
     - in
     - 64
     - ``clk``
     - 550 ps
   * - ``prim_ready``
     - out
     - 1
     - ``clk``
     - 550 ps
   * - ``disp_valid``
     - out
     - 1
     - ``clk``
     - 400 ps
   * - ``disp_data``
     - out
     - 64
     - ``clk``
     - 400 ps
   * - ``disp_ready``
     - in
     - 1
     - ``clk``
     - 400 ps
   * - ``shd_valid``
     - in
     - 1
     - ``clk``
     - 400 ps
   * - ``shd_data``
     - in
     - 136
     - ``clk``
     - 400 ps
   * - ``shd_ready``
     - out
     - 1
     - ``clk``
     - 400 ps, 1 whenever the core is out of reset
   * - ``axi_awvalid``
     - out
     - 1
     - ``clk``
     - 500 ps
   * - ``axi_awready``
     - in
     - 1
     - ``clk``
     - 500 ps
   * - ``axi_awaddr``
     - out
     - 32
     - ``clk``
     - 500 ps
   * - ``axi_awlen``
     - out
     - 8
     - ``clk``
     - 500 ps, always 127
   * - ``axi_wvalid``
     - out
     - 1
     - ``clk``
     - 500 ps
   * - ``axi_wready``
     - in
     - 1
     - ``clk``
     - 500 ps
   * - ``axi_wdata``
     - out
     - 256
     - ``clk``
     - 500 ps
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - 500 ps
   * - ``axi_bvalid``
     - in
     - 1
     - ``clk``
     - 500 ps
   * - ``axi_bready``
     - out
     - 1
     - ``clk``
     - 500 ps, 1 from the ``clk`` edge after the core reset ends
   * - ``axi_bresp``
     - in
     - 2
     - ``clk``
     - 500 ps
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 1.25 ns
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - 1.25 ns
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 1.25 ns
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1.25 ns
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 1.25 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 1.25 ns
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 1.25 ns
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1.25 ns, always 1 (zero wait states), also in reset
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1.25 ns, always 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 1.25 ns
   * - ``scan_en``
     - in
     - 1
     -
     - 40% of the period, test enable of every clock gate, held at 1 in shift
   * - ``scan_in``
     - in
     - 16
     -
     - 40% of the period, chain inputs, bit 15 on ``hclk``
   * - ``scan_out``
     - out
     - 16
     -
     - 40% of the period, chain outputs, bit 15 on ``hclk``

The scan chains are stitched in layout. In the RTL ``scan_in`` is unconnected
and ``scan_out`` is tied to 0. Release 1.2 changes no port. Its macros are
clocked only in the cycles that access them, which no port can see, and its
chains are stitched after the clock tree with forty spare scan flops left off
them, so the chain lengths differ from release 1.1's (integration notes). The AXI burst size (32 bytes) and burst type
(INCR) are fixed and are not ports.

Bins, tiles and quads
---------------------

Bin (bx, by), with bx and by in 0..63, covers the pixels x in 64bx..64bx+63
and y in 64by..64by+63. Pixel (px, py) has its centre at (16px+8, 16py+8) in
S12.4 units of 1/16 pixel. Within a bin, tile (tile_x, tile_y) with both in
0..15 covers the 4x4 pixels from (4 tile_x, 4 tile_y), and pixel p of a tile is
p = 4 row + col. Quad q of a tile, with (qx, qy) = (q & 1, q >> 1), covers
the tile's pixels (2qx..2qx+1, 2qy..2qy+1). Pixel i of a quad is
(i & 1, i >> 1) within the quad, and this is the bit order of every quad
coverage and the pixel order of every quad's colors.

Primitive input
---------------

A record is one or four 64-bit words, and ``prim_last`` marks its last word.
Bits [1:0] of the first word give the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
     - Words
   * - 0
     - triangle
     - 4
   * - 1
     - bin start
     - 1
   * - 2
     - bin end
     - 1
   * - 3
     - reserved, the record is dropped
     - any

A record whose length does not match its kind is dropped, with its words up
to ``prim_last``. Header bits not listed below are ignored.

.. list-table:: Bin start
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - kind = 1
   * - [7:2]
     - ``bin_x``
   * - [13:8]
     - ``bin_y``
   * - [14]
     - ``clear``, clear the depth and color buffers

A bin end carries only its kind. The binning unit sends each bin as a bin
start, the bin's triangles and a bin end. Any other order of markers is not
specified.

A triangle's geometry is the 198-bit vector
G = {dzdy, dzdx, z0, y2, x2, y1, x1, y0, x0}. The three data words hold
G[63:0], G[127:64] and G[191:128], and the header holds the rest.

.. list-table:: Triangle
   :header-rows: 1

   * - Field
     - Bits of G
     - Position
   * - kind = 0
     -
     - header [1:0]
   * - ``handle``
     -
     - header [32:2]
   * - ``x0``
     - [16:0]
     - word 1 [16:0]
   * - ``y0``
     - [33:17]
     - word 1 [33:17]
   * - ``x1``
     - [50:34]
     - word 1 [50:34]
   * - ``y1``
     - [67:51]
     - word 1 [63:51] = y1[12:0], word 2 [3:0] = y1[16:13]
   * - ``x2``
     - [84:68]
     - word 2 [20:4]
   * - ``y2``
     - [101:85]
     - word 2 [37:21]
   * - ``z0``
     - [133:102]
     - word 2 [63:38] = z0[25:0], word 3 [5:0] = z0[31:26]
   * - ``dzdx``
     - [165:134]
     - word 3 [37:6]
   * - ``dzdy``
     - [197:166]
     - word 3 [63:38] = dzdy[25:0], header [38:33] = dzdy[31:26]

Coordinates are S12.4, 17-bit two's complement in units of 1/16 pixel.
``z0``, ``dzdx`` and ``dzdy`` are signed 32-bit with 8 fraction bits: the
depth plane at vertex 0 and its slopes per pixel in x and y, in units of half a
depth code.

After a core reset ``prim_ready`` stays low until the core has received a
state set, so no bin is drawn before its state has arrived. A bin start
also waits in setup while four earlier bin starts have passed setup but not
the drain, which shows at ``prim_ready`` as ordinary backpressure.

Setup and coverage
~~~~~~~~~~~~~~~~~~

The reference model must compute exactly this, in integer arithmetic. With
vertex k = (xk, yk):

::

   area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)

A triangle with area 0 is dropped. A triangle with area < 0 has vertices 1
and 2 swapped, and nothing else changes. The edges k = 0, 1, 2 run from a to b
with (a, b) = (v0, v1), (v1, v2), (v2, v0), after the swap.

::

   E_k(X, Y) = (xb - xa) * (Y - ya) - (yb - ya) * (X - xa)
   top_left_k = (yb - ya < 0) or (yb - ya == 0 and xb - xa > 0)
   bias_k = 0 if top_left_k else 1

Pixel (px, py) is covered when it lies in the current bin and, for every k,
``E_k(16px+8, 16py+8) - bias_k >= 0``. A pixel centre on an edge shared by two
triangles is thus covered by exactly one of them.

The raster walks a bounding box from ``floor(min(x)/16)`` to
``floor(max(x)/16)`` in x, and the same in y, clipped to the bin. The box never
excludes a covered pixel, so it affects no result. A triangle whose clipped box
is empty is dropped.

For example, the triangle (0,0), (128,0), (0,128) in bin (0,0), 8 pixels on
each leg, covers the 28 pixels with px + py <= 6. The centres with
px + py = 7 lie on its long edge, which is not top-left, so they are left to
the neighbouring triangle.

Depth
~~~~~

The depth of a pixel is interpolated from the original vertex 0 and
clamped:

::

   zfix = 16 * z0 + dzdx * (16px + 8 - x0) + dzdy * (16py + 8 - y0)
   code = clamp((zfix + 1024) >>> 11, 0, 16777215)

``zfix`` is exact and needs 56 bits signed, and ``>>>`` is an arithmetic shift
(floor). The code is therefore the 24-bit unorm depth ``clamp(round(2 x
plane))``, rounded to nearest with ties up, where plane is the plane's value
at the pixel centre. For example, ``z0 = 0x7FFFFF80`` with zero slopes gives
code 16777215 (depth 1.0), and ``z0 = 0x73333300`` gives 15099494 (depth
0.9).

A pixel passes when it is covered and its code compares true against the
stored code under the bin's compare function, with the new code on the left
(LESS passes when new < stored). Codes are unsigned.

.. list-table::
   :header-rows: 1

   * - ``func``
     - Compare
   * - 0
     - NEVER
   * - 1
     - LESS
   * - 2
     - EQUAL
   * - 3
     - LEQUAL
   * - 4
     - GREATER
   * - 5
     - NOTEQUAL
   * - 6
     - GEQUAL
   * - 7
     - ALWAYS

With depth writes on, a passing pixel stores its new code and every other
pixel keeps the stored code. With depth writes off the depth buffer does not
change. Depth is written before shading, so a quad that the shader later
discards has already written its depth. A bin start with ``clear`` sets every
depth of the bin to the bin's clear depth before its first triangle is tested.
A bin start without ``clear`` leaves the depth buffer as it is.

Quad dispatch
-------------

Each tile's passing pixels are sent as quads, in quad order 0..3 and skipping
quads with no passing pixel. Triangles are sent in record order. Within a
triangle the order follows the raster walk (16x16 tiles row-major within the
bounding box, 4x4 tiles row-major inside each), but since a triangle covers a
pixel at most once, that order affects no image.

.. list-table:: ``disp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - ``tag``
   * - [17:7]
     - ``quad_x`` = 32 bin_x + 2 tile_x + qx, in screen quad units
   * - [28:18]
     - ``quad_y`` = 32 bin_y + 2 tile_y + qy
   * - [32:29]
     - coverage, the quad's passing pixels, bit i for pixel i
   * - [63:33]
     - ``handle`` of the triangle

Pixel i of a quad is the screen pixel (2 quad_x + (i & 1), 2 quad_y + (i >> 1)).
The tag is the reorder-buffer entry. Bin markers also take an entry, so the
tags of consecutive quads are not always consecutive. Entries are taken in
order, modulo 128, from tag 0 after a core reset. At most 128 entries,
quads and markers together, are in use at once. ``disp_valid`` falls after a
transfer unless the next quad is loaded in the same cycle.

``disp_valid`` does not wait for ``disp_ready``. While the port register is
empty, ``disp_ready`` low holds nothing, and the next visible quad is loaded
as soon as it reaches the port. Once a quad is held (``disp_valid`` high and
``disp_ready`` low), no further quad is loaded and the raster, depth and
dispatch stages hold from the second edge after that cycle.

Shaded return
-------------

.. list-table:: ``shd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - ``tag``
   * - [7]
     - ``discard``, the quad writes nothing
   * - [39:8]
     - pixel 0
   * - [71:40]
     - pixel 1
   * - [103:72]
     - pixel 2
   * - [135:104]
     - pixel 3

A pixel is RGBA8 with R in [7:0], G in [15:8], B in [23:16] and A in
[31:24]. Returns may come in any order. The shader cluster returns every
quad it was sent exactly once, discarded quads included, and must never
return a tag twice. A second return that arrives after its tag has been
drained and sent again cannot be told from the new quad's return and is
taken as that. A return whose tag is not outstanding (never allocated, already
returned, or a marker's entry) is dropped and adds one to the stray count,
which saturates at 255. A tag is outstanding from the first cycle in which
its quad shows on ``disp_*``, so a return for a quad still waiting at the
port is taken as its return, and the quad's own return then counts as a
repeated return.

Blend
~~~~~

Quads are blended in dispatch order. For each covered pixel of a quad that is
not discarded, and for each channel c of R, G, B and A with the same factors:

::

   mul(x, y) = (t + (t >> 8)) >> 8  with  t = x * y + 128
   out_c = min(255, mul(src_c, F(src_factor)) + mul(dst_c, F(dst_factor)))

``mul`` equals ``floor((x * y + 127) / 255)``, which is x * y / 255 rounded to
nearest. ``src`` is the returned pixel, ``dst`` the color buffer's pixel, and
``A_src`` the returned alpha.

.. list-table::
   :header-rows: 1

   * - Factor code
     - Name
     - F
   * - 0
     - ZERO
     - 0
   * - 1
     - ONE
     - 255
   * - 2
     - SRC_ALPHA
     - A_src
   * - 3
     - INV_SRC_ALPHA
     - 255 - A_src

Uncovered pixels keep the destination, and a discarded quad writes nothing.
A bin start with ``clear`` sets every pixel of the bin to the bin's clear
color before its first quad is blended. With the block idle, the first quad
of a bin with ``clear`` leaves on ``disp_*`` at most 300 ``clk`` cycles after
its bin start is taken, and a bin with ``clear`` and no quads sends its first
beat at most 300 ``clk`` cycles after. A bin start without ``clear`` leaves
the previous bin's image in place. Neither buffer is reset, so a bin without a
clear after a core reset or power-up starts from undefined content.

Resolve
-------

At a bin end the bin image, 16 KB, is written to

::

   bin base = RESOLVE_BASE[31:14] * 2^14 + (64 * bin_y + bin_x) * 2^14   (mod 2^32)

with the resolve base of the bin's own state set. Every bin is written as four
INCR bursts of 128 beats of 32 bytes (``axi_awlen`` = 127), at bin base +
4096k for k = 0..3 in that order, so no burst crosses a 4 KB boundary. Beat b
of the bin, 0..511, carries the bytes at offset 32b, little-endian (byte j of
the beat in ``axi_wdata[8j+7:8j]``), and ``axi_wlast`` marks beats 127, 255,
383 and 511. With ``axi_wready`` high a bin takes 512 cycles.

.. list-table:: Bin image in the L2
   :header-rows: 1

   * - Byte offset
     - Content
   * - 64a, a = 16 tile_y + tile_x
     - tile (tile_x, tile_y), 64 bytes
   * - + 16q
     - quad q of the tile
   * - + 4i
     - pixel i of the quad
   * - + 0, 1, 2, 3
     - R, G, B, A

The pixel at (x, y) within the bin is thus at
``64 (16 (y >> 2) + (x >> 2)) + 16 (2 ((y >> 1) & 1) + ((x >> 1) & 1)) + 4 (2 (y & 1) + (x & 1))``.
For example, with ``RESOLVE_BASE`` = 0x8000_0000, bin (2, 1) is written at
0x8010_8000 to 0x8010_BFFF.

Within a bin, each burst address goes out in the cycle after the one before
it is accepted, and AW is idle for at least one cycle between bins. Addresses
go out independently of the data, so W beats may come before their address,
as AXI4 allows, and the L2 port must accept them in that order. The block
does not wait for write responses (``axi_bready`` in Ports), and a response
other than OKAY sets the sticky ``axi_error`` bit. There is no read channel.

Registers
---------

The registers are an AHB-Lite slave on ``hclk`` with zero wait states and an
OKAY response to every transfer. The register is selected by
``ahb_haddr[11:2]``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 30

   * - Offset
     - Name
     - Fields
     - Reset value
   * - 0x000
     - ``DEPTH_CTRL``
     - [2:0] compare function, [3] depth write enable
     - 0x0000_0009 (LESS, writes on)
   * - 0x004
     - ``BLEND_CTRL``
     - [1:0] source factor, [5:4] destination factor
     - 0x0000_0001 (ONE, ZERO)
   * - 0x008
     - ``CLEAR_COLOR``
     - [31:0] RGBA8, R in [7:0]
     - 0x0000_0000
   * - 0x00C
     - ``CLEAR_DEPTH``
     - [23:0] depth code
     - 0x00FF_FFFF
   * - 0x010
     - ``RESOLVE_BASE``
     - [31:14] base address, [13:0] read 0
     - 0x0000_0000
   * - 0x014
     - ``STATUS``, read only
     - [0] core has state, [1] ``axi_error``, [15:8] stray count
     - 0x0000_0001, then the synchronized core values

Writes honour ``ahb_hsize`` and ``ahb_haddr[1:0]`` as byte lanes on a 32-bit
little-endian bus, and reads return the whole register. Reserved bits read 0.
Other offsets read 0, and writes to them or to ``STATUS`` are ignored. Read
data is driven in the data phase from the register, so a read in the cycle
after a write to the same register returns the new value.

``STATUS`` bits come from the core through two-flop synchronizers. A stray
return or an error response shows in every read whose data phase ends two
``clk`` cycles plus four ``hclk`` cycles or more after its transfer. Bit 0 is
1 when the core has received a state set since its last reset. ``axi_error``
and the stray count are cleared only by a core reset. The stray count crosses
as a Gray code, so a read while it counts returns either the old or the new
count. A read within one ``clk`` cycle plus three ``hclk`` cycles after
``rst_n`` falls may return any stray count.

Any write to 0x000 to 0x010 marks the register set dirty, and the whole set is
then sent to the core by a four-phase handshake of a held word. The fabric
side also sends the set when the synchronized bit 0 reads 0, which happens
after a core reset. The core keeps the last set it received as its pending
copy. A bin uses the pending copy as it was when the bin's start passed setup,
for the depth test, the blend, the clear values and the resolve base alike. A
set is in the pending copy at most 12 ``clk`` cycles plus 8 ``hclk`` cycles
after the data phase of the write, which is 140 ns with ``clk`` at 100 MHz
and 32 ns at 1.0 GHz. That bound allows for a set that was already crossing
and has to finish first. STATUS does not show the progress of a set.

Resets
------

The valid and ready outputs of every ``clk`` port are 0 from the first ``clk``
edge after ``rst_n`` falls until the core reset ends, two or three ``clk``
edges after ``rst_n`` rises, and ``axi_bready`` rises one edge after the
others. A transfer offered in the cycle in which ``rst_n`` falls may or may
not be taken. ``ahb_hreadyout`` is 1 throughout a fabric reset, and the AHB
master issues no transfer during it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - Core alone
     - The bin in flight is abandoned, a resolve burst in progress is cut
       short, and every reorder entry is freed. The core's state copies return
       to the defaults and the core has no state. ``axi_error`` and the stray
       count are cleared. The depth and color buffers keep their content.
       The fabric side resends its whole register set, and ``prim_ready``
       stays low until the set has arrived. ``prim_ready`` rises at most 12
       ``clk`` cycles plus 8 ``hclk`` cycles after ``rst_n`` rises. The
       primitive port then takes the first word as a header and drops whole
       records until a bin-start header, which is taken. A bin start of the
       wrong length is dropped and does not end the search. ``shd_ready``
       is 1 from the first cycle after the reset, and a return in that cycle
       is a stray.
   * - Fabric alone
     - The registers return to their reset values and nothing is sent, so the
       core goes on with its pending copy. The first register write after the
       reset sends the whole set, so software writes every register again
       before that set is needed. A transfer in the first address phase after
       the reset is taken. A handshake that was in progress is completed, and
       the core receives the set that was being sent. A set written after the
       reset is sent once that handshake has ended, that is once its
       acknowledge has been seen and has fallen again.
   * - Both, with either asserted while the other is low
     - As the core reset, and the core then receives the default set.
   * - ``ahb_hresetn`` asserted after ``rst_n`` has risen
     - The fabric side may already have resent its set from before the
       fabric reset. That handshake is completed, and the core receives that
       set, as with a fabric reset during a handshake.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AHB read in the cycle after a write to the same register
     - The read returns the new value.
   * - Several register writes while one set is crossing
     - The core receives the set after the last write. Sets in between may
       never reach it, and every bin uses one whole set.
   * - A register write while a bin is in flight
     - Bins whose start has passed setup keep their set to the end, including
       the resolve. The new set applies from the first bin start that passes
       setup after the set has crossed. For a bin start that passes setup
       while the set is crossing, the order is free.
   * - A return for a tag that is not outstanding
     - Dropped and counted. ``shd_ready`` stays 1.
   * - A return for the tag of a quad that still waits at the port
       (``disp_valid`` high, ``disp_ready`` low)
     - It is taken as the quad's return. The quad's own return then counts
       as a repeated return, and is dropped and counted.
   * - A repeated return after its tag has been sent again
     - It is taken as the new quad's return.
   * - Two quads of one pixel (two triangles)
     - Depth is tested in record order and colors are blended in dispatch
       order, whatever the order of their returns.
   * - A quad whose destination is still being written by the blend
     - The drain waits until the write-back is done and reads the new value.
   * - A bin start with ``clear`` reaching the drain while resolve of the
       previous bin is running, at any beat
     - Resolve writes the previous bin's image. The new bin's first blend
       sees its own clear color in every pixel, and its first depth test its
       own clear depth. Releases 1.0 to 1.2 break this at beat 511: a start
       that reaches the drain while resolve waits at beat 511, or in the
       cycle that it reads beat 511, leaves every color word but the last
       with the previous bin's colors. Release 1.3 meets it at every beat,
       and the integration notes say how a top that keeps an older release
       avoids the case.
   * - A bin start without ``clear`` after a resolve
     - The new bin's first blend waits until resolve has read its last word
       and blends onto the previous bin's image.
   * - Two tiles of one depth address in a row
     - The second tile is read after the first has been written and is tested
       against its result.
   * - A depth clear after the previous bin's last depth write
     - The clear follows that write, and the new bin's first tile reads the
       clear depth.
   * - A bin start after a core reset, before the state set has arrived
     - ``prim_ready`` is low until the set has arrived.
   * - A core reset during a state handshake
     - Both sides of the handshake restart, and the core takes the whole
       current set. It never takes a partial set.
   * - A core reset during a resolve burst
     - The burst is not completed. The L2 port is reset with the core.
   * - ``disp_ready`` low for one cycle with quads queued
     - No quad is lost or sent twice, and every tag is sent once per
       allocation.
   * - ``disp_ready`` held low until ``disp_valid`` rises
     - The next quad is offered anyway, and the block holds only while a
       quad waits at the port.
   * - A bin start that passes setup while the previous bin's last triangle
       is still rastered and tested
     - Every tile of the previous bin uses that bin's compare function and
       depth write enable. The new values apply from the new bin's first
       tile.
   * - A state set written while a bin waits in the reorder buffer behind the
       resolve of the bin before it
     - The waiting bin blends and resolves with its own set, whatever sets
       arrive before its drain.
   * - A fabric reset in the ``hclk`` cycle after a state request rose, or
       in any later cycle before the acknowledge is seen
     - The request stays up, and the core takes the whole set that was being
       sent, at any ratio of ``clk`` to ``hclk``. The held word has no reset
       and changes only while neither the request nor the synchronized
       acknowledge is high.
   * - A register write in the first address phase after such a fabric reset
     - The new set is sent after the acknowledge of the set in progress has
       been seen and has fallen again, and the core ends with the new set.
   * - ``clk`` slowed or sped up while a set is crossing (a change of the
       core's frequency)
     - The set arrives whole. The handshake does not depend on the ratio of
       the two clocks, and only the crossing time changes.
   * - Address and data of a resolve burst
     - W beats may come before their address, as AXI4 allows. Write
       responses may come at any time.

Pin order
---------

Each edge's pins are placed in this order from the point given, buses from
bit 0 up.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Pin order
   * - west, x = 0, from y = 1.0 um north
     - ``hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_hwrite``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_htrans``,
       ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``, then
       ``scan_en``, ``scan_in``, ``scan_out``, then ``clk``, ``rst_n``,
       ``prim_valid``, ``prim_last``, ``prim_ready``, ``prim_data``
   * - notch, east-facing, x = a, from y = a/2 + 2 um north
     - ``disp_valid``, ``disp_ready``, ``disp_data``
   * - notch, north-facing, y = a/2, from x = a + 2 um east
     - ``shd_valid``, ``shd_ready``, ``shd_data``
   * - south, y = 0, from x = a + 2 um east
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_awlen``,
       ``axi_wvalid``, ``axi_wready``, ``axi_wlast``, ``axi_wdata``,
       ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
