Protocol models
===============

The dispatch, return and drain protocol of the reorder buffer and the stall
pipeline in front of it are model-checked in Murphi with Rumur. The two models
are in ``model/``, with a third for the state crossing between ``hclk`` and
``clk``. ``make model`` generates each verifier, compiles it and runs
it, and fails unless every design configuration ends without error and every
mutant ends with its own error. It runs outside CI and takes under two minutes
with four threads. Generated C, binaries and logs go to
``build/model/``.

Both models keep ghost sequence numbers. Each quad or bin marker takes the next
number when it enters the model, and every number drops by one when the drain
retires an entry, so the head entry must hold 0 and the numbers stay bounded.
The shader cluster returns the number it received as the quad's color. Order,
loss and duplication are all checked through these numbers.

Message model
-------------

``rop_messages.m`` holds the reorder buffer (state, marker, metadata, color and
a sent flag per entry, ``head``, ``tail`` and the occupancy ``count``), the
``disp_*`` port register and the shader cluster, which holds at most one quad
per tag and returns them in any order. Its rules fire in any interleaving:

- a quad pop allocates tag ``tail`` and loads the port register,
- a marker pop allocates an entry that is returned at once and never sent,
- the port handshake hands the quad to the shader cluster,
- a return writes the color at its tag and marks the entry returned,
- a stray return from a faulty shader cluster names a tag that is not
  outstanding and is dropped and counted (the counter saturates),
- the drain retires the head entry once it is returned.

A return for a tag that is not outstanding is an error in the rule of the
correct shader cluster. The model checks that a tag is owned by one quad at a
time (an allocation never meets a live entry, a tag is never in the shader
cluster twice, a quad is sent once), that each color ends in its own entry,
that the drain follows issue order, and that the drain can always retire again
(a liveness property, so neither a deadlock nor a livelock passes). Cover
properties show that the buffer fills, that returns overtake the head, that
the tags wrap and that the stray counter saturates.

Stall pipeline model
--------------------

``rop_stall.m`` is a cycle model. One rule firing is one clock cycle, and it
computes the next value of every register from the current values and the
inputs of that cycle. The inputs are ``disp_ready``, at most one shader return,
the drain side (waits, takes the head, or waits with ``color_conflict``) and
the raster's next item (nothing, a bin marker, or a tile with 0 to
``TILE_QUADS`` visible quads). ``disp_ready`` is free in the default runs.
With ``READY_WAITS_VALID`` set it can be high only in a cycle that starts
with a quad in the port register, as from a shader cluster that raises
``disp_ready`` only once it sees ``disp_valid``. The registers are:

.. list-table::
   :header-rows: 1

   * - Register
     - Model
   * - ``stall_q``
     - ``(disp_valid & !disp_ready) | rob_almost_full | color_conflict``, 1 in
       reset
   * - ``fill_q``
     - queue level register at or above the high-water mark
   * - depth read stage
     - read issued on the last edge, written on the next edge
   * - depth pass-mask register
     - pushed into the queue on the next edge, tiles with mask 0 dropped
   * - quad queue
     - tiles and markers, a tile leaves after its last visible quad
   * - ``disp_*`` port register
     - loads only on a quad pop, valid clears on a handshake
   * - reorder buffer
     - as in the message model, with ``count`` and ``rob_almost_full``
   * - shader cluster
     - one quad per tag, returns from the cycle after the handshake

A depth read is issued when ``stall_q`` and ``fill_q`` are low and no read was
issued on the last edge. A pop needs ``!stall_q && (!disp_valid || disp_ready)``
and a non-empty queue, for quads and markers alike. The model checks that no
quad is lost, duplicated or reordered, that each color ends in its own entry,
that a tag is sent once per allocation, that every depth read is written on
the next edge and never shares an edge with a new read, that neither the queue
nor the reorder buffer overflows, that no pop and no read issue happens on the
second edge after a cycle in which a quad was held at the port
(``disp_valid`` high, ``disp_ready`` low), and that the drain can always
retire again. The last check is made with both ``disp_ready`` environments,
because a narrower environment can lose a path back to the drain. Cover
properties show that the reorder buffer and the queue both fill completely,
so neither threshold is set early.

Thresholds
----------

The reorder buffer's ``rob_almost_full`` compares the occupancy register and
goes straight into ``stall_next``. In the model ``count`` takes in a pop on
the pop's own edge. When ``count`` reaches the threshold in cycle c,
``stall_q`` is set at edge c+1, so one more pop (in cycle c) can still
allocate, and the threshold is N - 1 for N entries. Each register stage
between the pop and ``count``, or between ``count`` and ``stall_q``, lowers it
by one, so with k such stages the threshold is N - 1 - k. The design
registers its allocation before ``count`` (k = 1), which gives 126 for the
128-entry buffer. ``count`` rises on every quad and marker pop and falls on
the drain handshake, and an allocation is checked against ``count`` before
that cycle's drain, so the entry being drained is never allocated in the same
cycle.

``fill_q`` compares the queue level register at the edge, so it follows the
level one cycle late. Depth issues at most one item every second edge and the
item reaches the queue two edges after its issue. When a push brings the level
to the mark, at most one more item can still be pushed before ``fill_q`` holds
the issue, so the mark is the queue size less one, 15 for the design's
16-entry queue. A push is checked against the level before that cycle's pop.
The margin holds only while bin markers keep the same cadence and latency
through depth as tiles. In the design a clearing bin start is pushed two
edges after its issue like a tile, and its clear only delays the next issue.
With a latency of L edges from issue to push and at most one issue every P
edges, the margin is the number of issues that fit in the L + 1 edges after
the issue whose push reached the mark, which is 1 for L = 2 and P = 2.

.. list-table::
   :header-rows: 1

   * - Threshold
     - Model (N = 4, queue 3)
     - One step later
     - Design (N = 128, queue 16)
   * - ``rob_almost_full``
     - ``count >= 3`` passes, buffer full reached
     - ``count >= 4``: allocation into a full buffer
     - ``count >= 126``, one lower for the allocation register
   * - ``fill_q``
     - ``level >= 2`` passes, queue full reached
     - ``level >= 3``: queue overflow
     - ``level >= 15``

Decided rules
-------------

The models fixed these rules for the RTL:

- ``stall_q`` has exactly the three sources and one register stage. The queue
  level is not a source (design review finding R1), because a stall freezes the
  queue's own pop and the model then never retires again.
- Dispatch backpressure is a quad held at the port, so ``disp_ready`` low is a
  stall source only while ``disp_valid`` is high. A shader cluster that raises
  ``disp_ready`` only after it sees ``disp_valid`` hung the block when
  ``!disp_ready`` alone set the stall. With the port register empty the stall
  held setup, raster, depth read issue and the pop, so ``disp_valid`` never
  rose. The model finds this hang out of reset, and with ``stall_q`` reset to
  0 a cycle without a raster item is enough. Filling an empty port register
  under a separate allocation hold (``stall_q`` without its ``disp_ready``
  source) is not enough, because with the queue empty nothing reaches the
  port while depth read issue stays frozen. With the new source an empty port
  register sees ``stall_q`` equal to that hold anyway, so the pop condition is
  unchanged.
- ``disp_ready`` low with the port register empty freezes nothing. The freeze
  follows two edges after a quad is held at the port, so setup, raster and
  depth can run on until the first quad reaches the port register.
- The port register loads only on a quad pop, and its valid stays set until the
  handshake. With a pop that needs only ``!stall_q`` (design review finding R2)
  the register is overwritten one cycle into a ``disp_ready`` dip, and the lost
  quad's tag is already allocated.
- A marker pop follows the same pop condition as a quad pop, allocates an entry
  marked returned and leaves the port register alone.
- A return is accepted only when the tag is outstanding, and that condition
  gates the color write and the discard flag as well as the returned flag. A
  return for a returned entry that waits for the drain would otherwise replace
  its color.
- The drain acts on the registered returned flag, so the color of an entry is
  read no earlier than the cycle after its return was written.
- The depth write enable is the read issued on the last edge, gated by neither
  ``stall_q`` nor ``fill_q``.

A duplicate return that arrives after its tag has been drained and allocated
again cannot be told from the new quad's return. The stray counter catches only
returns for tags that are not outstanding when they arrive, and the shader
cluster must not return a tag twice.

Mutants
-------

Each mutant below breaks one rule, and ``make model`` runs it every time and
requires the named error. The checks for a tag held twice in the shader
cluster and for a quad sent twice have not been seen to fail on their own,
because the mutants that reach them are caught first by the allocation and
port checks. The queue level mutant is run with Rumur's deadlock detection
off, so that the liveness property itself must catch it. Both mutants of the
``disp_ready`` source pass with a free ``disp_ready`` and are run with
``READY_WAITS_VALID`` set.

.. list-table::
   :header-rows: 1

   * - Model
     - Broken rule
     - Error reported
   * - Message
     - allocation while the buffer is full
     - allocation into a live entry
   * - Message
     - marker allocated as outstanding
     - deadlock
   * - Message
     - drain of an entry that has not returned
     - drained a quad before its return
   * - Message
     - stray return accepted for a returned entry
     - color written into another entry
   * - Stall
     - ``rob_almost_full`` at ``count >= N``
     - allocation into a full reorder buffer
   * - Stall
     - high-water mark at the queue size
     - quad queue overflow
   * - Stall
     - queue level in ``stall_next``
     - liveness violated
   * - Stall
     - pop ignores the port register
     - port register loaded before its handshake
   * - Stall
     - the held-quad source registered once more before ``stall_next``
     - stage advanced two edges after a quad was held
   * - Stall
     - depth write held by ``stall_q``
     - depth read not written on the next edge
   * - Stall
     - ``!disp_ready`` a stall source with the port register empty, shader
       cluster waiting for ``disp_valid``
     - deadlock
   * - Stall
     - as above, with an empty port register filled under an allocation hold
     - deadlock

State crossing model
--------------------

``rop_state_cdc.m`` holds the state handshake of ``rop_state_cdc`` and its
resets for release 1.1, and release 1.0's with ``CORE_RESET_IN_FABRIC`` false.
Each rule is one clock edge of one side, so the two clocks interleave freely
and every ratio and every change of ratio is covered. The fabric side has the
register set, the dirty flag, the request, the held word, the acknowledge
synchronizer, the "core has state" synchronizer and the two-flop synchronizer
of ``rst_n``. The core side has the request synchronizer, the acknowledge,
``state_valid`` and the pending copy. A register set is a number: 0 for the
defaults, one number for each set written, and one for a held word that was
never loaded.

The environment writes up to three sets, asserts the fabric reset up to twice
and the core reset up to twice, in any order and at any edge. The fabric reset
and the core side of the core reset act at the next edge of their clock. The
fabric side samples ``rst_n`` on ``hclk``, and ``rst_n`` stays low across at
least ``CORE_RESET_HCLK_EDGES`` of its edges (four). On the first ``hclk``
edge after ``rst_n`` changes, the synchronizer's first flop may keep its old
value, as a metastable flop that resolves late would. At power-up both resets
are asserted.

The model checks:

- the invariant "held word loaded while the core may sample it": no state has
  the fabric side about to load the held word while the core side is about to
  load the pending copy from it. Two such edges can fall arbitrarily close, so
  the core can take a mix of two sets;
- that the core never loads a held word that was never loaded;
- the liveness properties "the last set written reaches the core" and "the
  fabric's set reaches the core after a core reset": once the environment is
  quiet, every state can still reach one in which the core holds that set and
  the handshake is idle.

Quiet states are normal here, so the runs leave Rumur's deadlock detection
off, and the liveness properties stand for it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Expected
   * - ``state_cdc``
     - pass, release 1.1
   * - ``state_cdc_writes4_resets3``
     - pass, with four writes and three resets of each kind
   * - ``state_cdc_release_1_0``
     - "held word loaded while the core may sample it"
   * - ``state_cdc_release_1_0_lost_set``
     - release 1.0 with the invariant off: "the last set written reaches the
       core" violated
   * - ``state_cdc_req_reset_by_fabric``
     - the request also reset by the fabric reset: the invariant fails
   * - ``state_cdc_ack_sync_reset_by_fabric``
     - the acknowledge synchronizer also reset by the fabric reset: the
       invariant fails
   * - ``state_cdc_core_reset_three_edges``
     - ``rst_n`` low across only three ``hclk`` edges: the invariant fails

Release 1.0's shortest counterexample is a fabric reset in the cycle after a
request rose, with the core's request synchronizer already holding the
request. The fabric side comes out of its reset, its acknowledge
synchronizer falls to the core's low acknowledge within two ``hclk`` edges,
and it sends the next set while the core, on a slower clock, has yet to take
the old request. Its lost-set counterexample continues the same start: the
core takes the old request and acknowledges it just after the fabric side
raised the next one, the fabric side drops the new request on the old
acknowledge, and the core never sees it. The testbench's ``state_crossing``
run has this sequence as a directed case.

With ``rst_n`` low across only three ``hclk`` edges and the first flop
resolving late, a request raised at the first edge is still up when a fast
core is released, and the fabric side drops it one edge later, which is the
1.0 fault again. Four edges are enough, and the interface asks for four
``hclk`` cycles.

Results
-------

Rumur v2025.02.02, verifiers compiled with ``cc -O2 -mcx16`` and run with four
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Rules fired
     - Time
   * - ``messages_rob8``
     - 8 entries
     - 472,145
     - 4,485,050
     - 9 s
   * - ``messages_rob4``
     - 4 entries
     - 2,841
     - 15,534
     - below 1 s
   * - ``stall_rob4_queue3_tile4``
     - 4 entries, queue 3, tiles of up to 4 quads
     - 191,705
     - 1,836,050
     - 13 s
   * - ``stall_rob4_queue3_tile2``
     - 4 entries, queue 3, tiles of up to 2 quads
     - 45,441
     - 428,082
     - 2 s
   * - ``stall_rob4_queue3_tile4_ready_waits``
     - as ``stall_rob4_queue3_tile4``, ``READY_WAITS_VALID``
     - 191,705
     - 1,361,329
     - 12 s
   * - ``stall_rob4_queue3_tile2_ready_waits``
     - as ``stall_rob4_queue3_tile2``, ``READY_WAITS_VALID``
     - 45,441
     - 301,049
     - 2 s
   * - ``state_cdc``
     - 3 writes, 2 resets of each kind
     - 84,939
     - 273,816
     - below 1 s
   * - ``state_cdc_writes4_resets3``
     - 4 writes, 3 resets of each kind
     - 296,311
     - 976,277
     - below 1 s
   * - ``stall_rob6_queue4_tile2``
     - 6 entries, queue 4, tiles of up to 2 quads
     - 1,856,497
     - 24,990,998
     - 156 s
   * - ``stall_rob6_queue4_tile2_ready_waits``
     - as ``stall_rob6_queue4_tile2``, ``READY_WAITS_VALID``
     - 1,856,497
     - 17,964,859
     - 133 s

The runs with ``READY_WAITS_VALID`` reach the same states as those with a
free ``disp_ready``, because ``disp_ready`` changes nothing while the port
register is empty. They fire fewer rules, and the liveness property is
checked again on the narrower environment. The two 6-entry runs are made only
with ``MODEL_LARGE=1``, because together they take close to five minutes. A
stall model with 5 entries, a queue of 4 and tiles of up to 4 quads reached
3,541,936 states in 288 s, too close to the limit, and was cut back to the
sizes above. Tiles of 4 quads arrive faster than
dispatch sends them, which fills the queue without any stall, and tiles of 2
quads give the longest runs of mixed markers and quads.

What the models leave out
-------------------------

- The depth buffer contents and the 256-cycle depth clear. A bin marker takes
  one depth slot like a tile. In the design the clear follows the pushed
  marker and only holds back later issues.
- The allocation register of the reorder buffer, which the design's
  threshold allows for (see Thresholds).
- Blend, the color buffer and resolve. The drain's readiness and
  ``color_conflict`` are free inputs, and ``color_conflict`` is raised only
  while an entry waits at the drain.
- The discard flag, which travels with the color.
- The read latency of the reorder buffer macros at the drain. Retiring an entry
  later only lowers the occupancy later, which is safe.
- The raster stages ahead of depth. The raster is a free source behind the
  same issue gate.
- The ``stall_q`` copies (one copy is modelled) and resets after the first.
- Tags are 2 to 3 bits wide instead of 7, and the stray counter saturates at
  2 instead of 255.
- In the state crossing model: the register file, AHB timing and byte lanes
  (a write is one edge that changes the whole set), the error and stray
  count synchronizers, setup's front and back copies (a bin uses the pending
  copy, which the testbench checks), and metastability beyond the choice of
  which edge comes first.

Testbench cases
---------------

Each counterexample above is a case for the top-level testbench. The
``protocol`` run drives them at full size, and the port checks of case 5 run
in every run.

1. Buffer full. The first bin's resolve is held with ``axi_wready`` low, so
   the drain stops at the second bin's start while that bin's full tiles
   stream with ``disp_ready`` high and every quad returns within a few
   cycles. The run fails unless the buffer fills to its 128 entries, and an
   allocation into a live entry would show in the images and the tag order.
2. Queue at the mark. Full tiles with ``disp_ready`` toggling every cycle,
   then low for several cycles, then low one cycle in four. No tile is lost.
   The queue level itself is not seen by the testbench.
3. Recovery after a long stall. A bin-covering layer with ``disp_ready`` low
   for 50, 50 and 80 cycles. After each hold the waiting quad is taken and
   the next one appears on the second edge after ``disp_ready`` rose, and the
   bin completes.
4. One-cycle dip. ``disp_ready`` low for exactly one cycle with a quad in the
   port register and the queue not empty, here and in the ``backpressure``
   run. ``disp_data`` stays stable until the handshake, the next quad carries
   the next tag and no tag is sent twice.
5. Freeze timing. In every run the testbench checks at the ports that no new
   quad appears on the second edge after a cycle in which a quad was held at
   the port. The issue of depth reads is not seen at the ports and is checked
   in the stall model only.
6. Stray returns. Returns for tags never allocated, for marker entries, for
   entries waiting at the drain and for entries already returned, and, with
   the buffer full, for both markers between the two bins and for its oldest
   and newest quads. No quad is sent after them while the buffer is full.
   Each counts once, the counter saturates at 255, and the images are
   unchanged.
7. Returns in reverse order, in batches of 24 across the wrap from tag 127 to
   tag 0, with bin markers between the quads. The run fails unless a batch
   crosses the wrap and strays went to marker, waiting and returned entries.
8. Shader cluster that waits for ``disp_valid``. The ``ready_after_valid``
   run raises ``disp_ready`` only while ``disp_valid`` is high, first at
   random and then in every such cycle, from reset on. It hangs under the old
   stall source before the first quad.
9. Set lost behind a cut request (state crossing model, release 1.0). The
   ``state_crossing`` run drops ``clk`` to 100 MHz, places a ``clk`` edge
   1.25 ns into a state request, asserts the fabric reset at the next ``hclk``
   edge, and writes the resolve base in the first address phase after the
   reset. The next bin after a quiet period must use the new set. Release
   1.0's RTL fails it with "bin 3 (set lost behind a cut request, at 100
   MHz): expected set 3, seen set 2".
