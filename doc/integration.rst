Limmat-ROP integration notes
============================

``limmat_rop`` is hardened flat as one block with an L-shaped outline. The
notch in its northeast corner is left for the shader cluster's texture unit,
and the block puts no rows, power or wires there. Quad dispatch enters on the
notch's east-facing edge, shaded returns on its north-facing edge, the
primitive input and AHB on the west edge, and the resolve channel on the
south edge. The ports, registers and pin order are specified in the interface
specification.

Resets
------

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

IR drop
-------

The limit on static IR drop is shared between the levels because their drops
add. The block takes its whole 3% per rail (21 mV at the typical 0.70 V) from
its M9 supply pins inward. The chip top must budget its own drop from its
supply to those pins on top of that.

Clocks and hand-off views
-------------------------

``clk`` runs at 1.0 GHz and ``hclk`` at 400 MHz, asynchronous to each other.
``clk`` must be faster than ``hclk``, as it is at 1.0 ns against 2.5 ns. A
fabric reset can cut a state request short, and the core must have answered
or missed that request before the fabric side raises the next one. The fabric
side waits a few ``hclk`` cycles after its reset, which covers the core's
answer only while ``clk`` is the faster clock. In the shift mode both clocks run
at 100 MHz with ``scan_en`` at 1. No port is on a divided clock. The 16 scan
chains are stitched in layout, and chain 15 is the ``hclk`` chain.

``make gds`` builds the GDS, the final DEF and the final netlist, and ``make
views`` adds the LEF abstract, the SS, TT and FF Liberty models (each written
in a session of its own, with only that corner loaded), the SPEF and the
written SDC.

Model accuracy
~~~~~~~~~~~~~~

The check times a sample of ports in OpenSTA twice at each corner: on the
netlist with its SPEF, and on a wrapper that holds the model as its only cell.
Both read the functional constraints with zero port delays on each port's own
clock and propagated clocks, first with ideal inputs and then with every input,
the clocks included, driven by the interface specification's driver. The
sample is every single-bit port and the first, middle and last bit of every
bus, 61 ports on six interfaces besides the clocks and ``rst_n``. Of these, 53
have paths. The others are ``scan_en`` and outputs that are constant. For inputs it compares the setup and hold
slack, and for outputs the slack of the late and the early clock-to-output
arc, each for a rising and a falling edge.

The models must agree with the netlist within a tolerance of 5 ps on every
compared value. A model's error comes from reading its tables between their
index points, so it stays small next to the margins that the top relies on.
5 ps is below the 8 ps hold uncertainty that the constraints keep on both
clocks, so a hold check that just passes on the model still keeps at least
3 ps of that uncertainty on the netlist. It is half a percent of the core
period, far inside the 30 ps setup uncertainty. It leaves room above the
2.1 ps measured here for the final layout, whose tree and wires differ.

.. list-table:: Largest difference, model against netlist, on the reference build (ps, positive where the model gives more slack)
   :header-rows: 1

   * - Corner
     - Values
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - SS
     - 424
     - +1.14
     - -1.38
     - -2.13
     - +1.15
   * - TT
     - 424
     - +1.08
     - -1.35
     - -2.00
     - +0.93
   * - FF
     - 424
     - +1.11
     - -1.46
     - -1.98
     - +0.97

The largest differences are on the ``hclk`` ports with driven inputs, where
the driver's slew on ``hclk`` is read between the model's index points.
