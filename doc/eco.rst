Release 1.1 ECO plan
====================

Release 1.1 changes the state crossing of release 1.0 so that it works at any
ratio of ``clk`` to ``hclk``, and it is made as a functional ECO on the routed
database of release 1.0 (layout run r9). The frozen design's RTL, testbench
and scripts stay as they are, so ``make`` still rebuilds 1.0's database, and
the change lives in ``eco/`` as a patch that make applies to a copy.

Cause
-----

In release 1.0 the fabric reset clears the request of the state handshake and
sets its acknowledge synchronizer. A fabric reset in the cycles after a
request rose can therefore drop a request that the core has already sampled.
With ``clk`` slower than ``hclk``, the core then takes that request after the
fabric side has come out of its reset, and two things can go wrong:

* the fabric side sees its acknowledge synchronizer fall to the core's low
  acknowledge, raises the next request and loads the held word in the same
  cycles in which the core loads the pending copy from it, so the core can
  take a mix of two sets;
* the fabric side raises the next request before the acknowledge of the old
  one has reached it, takes that acknowledge for the new request and drops
  it after one or two cycles, and a slow core never sees it. The new set is
  lost, the dirty flag is already clear, and the core keeps the older set.

A core reset has a smaller form of the same fault, because it clears the
acknowledge while the fabric side may still be in the handshake. The state
crossing model (Verification, in the specification) finds both faults in the
1.0 protocol. Release 1.0 avoided them only by requiring ``clk`` to be faster
than ``hclk``.

Fix
---

The handshake is reset by the core reset on both sides, and not by the fabric
reset, as the specification's State copies section describes. In
``rop_state_cdc``:

* ``rst_n`` enters the module and is synchronized to ``hclk`` by two new flops
  without a reset (the core reset as seen by the fabric side);
* the request and the two flops of the acknowledge synchronizer are reset by
  that synchronized core reset instead of ``ahb_hresetn``;
* the fabric side raises no request while either reset is asserted, so the
  conditions that load the held word (its clock gate's enable) and clear the
  dirty flag gain the synchronized core reset too;
* the dirty flag's reset, the "core has state", error and stray count
  synchronizers and the whole core side are unchanged.
* two assertions check the model's invariant in simulation: the held word
  never loads while the core side may take it, and the core takes it only
  while the request is up.

``limmat_rop`` connects ``rst_n`` to the new port. No other module changes.
The new flops are scan flops on the ``hclk`` chain (chain 15). No clock gate
is added or removed, and the held word's clock gate keeps its test enable.

The interface gains one requirement: ``rst_n`` is held low for at least four
``hclk`` cycles while ``hclk`` runs, at power-up and after scan too. The requirement that ``clk`` be faster than ``hclk`` is gone,
and ``clk`` may run at any frequency from 100 MHz up.

Verification
------------

* The state crossing model checks the handshake with both resets, each side's
  edges interleaved freely, and is run by ``make model``. It must pass on the
  1.1 protocol, and its runs of the 1.0 protocol must fail with a held word
  loaded while the core samples it and with a set that never arrives.
* A twelfth testbench run, ``state_crossing``, runs ``clk`` slower than ``hclk``
  at a ratio that is not a whole number, steps ``clk`` in mid-run as a change
  of the core's frequency would, writes register sets before and after fabric
  resets placed at every phase of a request, and adds core resets. It checks
  that every bin is drawn with one whole set that software wrote, by the
  interface specification's rule for when a set takes effect, and that the
  core ends with the last set written. It includes the model's 1.0
  counterexample as a directed case. It must fail on the 1.0 RTL and pass on
  the 1.1 RTL and its netlists.
* The other eleven runs, coverage and mutants run on the patched RTL as for
  1.0, and the whole bench stays under 40 seconds.
* Scan shift through all sixteen chains is simulated on the ECO's final
  netlist, and so is the four-state check that no control output is unknown
  after both resets.
* Sign-off's equiv and rtl checks prove the ECO's final netlist against the
  patched RTL's synthesized netlist and against the patched RTL.
* The RTL assertions run in the simulator with the twelve runs.

The ECO
-------

``make`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy of ``rtl/`` and
``tb/`` under the ECO's build folder and synthesizes the copy with 1.0's
script and settings. The ECO stage then works on 1.0's routed database:

1. The endpoints whose logic differs, and the new ones, are found by
   comparing the two synthesized netlists endpoint by endpoint: register
   inputs, clock gate enables and outputs. Their fan-in cones are copied from
   the new netlist into the database under an instance prefix of the ECO's
   own, and the gates of the old cones that nothing else reads are removed.
2. The new cells are placed at free sites near their loads, with every cell
   of the start database locked, and the new flops are swapped to scan flops
   and stitched into the ``hclk`` chain at the nearest link.
3. Timing repair may add buffers and resize the ECO's own cells, but moves
   and resizes no start cell. The touched nets are routed incrementally.
4. Fill, the final views and the GDS are made as for 1.0.

Release 1.0 has no spare cells, so this is an all-layer ECO and not a
metal-only one.

The ECO has its own sign-off configuration, ``signoff/limmat_rop_eco1.toml``,
with the same limits and constraints as 1.0. The new path from ``rst_n`` into
its synchronizer is bounded by the constraint that already bounds every path
from ``rst_n``. The ``[frozen]`` table compares the ECO's final database with
1.0's (ports, pins, pin order, outline, placement and the clock tree). It
excepts the cells that the patch removes, named one by one, and the cells
that the ECO adds, by their prefix, each with its reason. The new flops are
the only new sinks of the ``hclk`` tree. Its own targets are derived from the
synthesized cone once the patch is synthesized, before the first ECO run, and
stand in the configuration as goals.

``make signoff`` rebuilds and signs off both levels, 1.0 and the ECO, side by
side. 1.0's figures must still match its recorded run.

Outcome
-------

Layout run r10 carried the plan out (``runs/layout_r10_eco1.rst``). The endpoint comparison found the
seven changed endpoints and the two new flops that the plan names, the ECO added 11 cells and removed
7, moved and resized none and rerouted 36 nets, and both levels ended in SIGNOFF PASS from one
``make signoff`` on a clean checkout, with the ECO's frozen check, its targets and its planted fault
passing.
