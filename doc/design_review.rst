Limmat-ROP design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it (normal traffic, limits, errors and mode changes, area and pin
counts, timing and power budgets) and reported only faults they could show,
each with its failing case. The plan was then fixed, and the specification
contains every fix below.

A finding is marked covered when the test or run that covers it exists and
passes on the current design. All eleven testbench runs pass, and the protocol
models pass with every mutant caught. Layout results come from the layout
runs, whose records also keep what failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A bin-covering triangle fills the quad queue. With the queue level in
       the stall, the stall freezes the queue's own pop and the block hangs.
     - serious
     - The stall has only its three sources. A separate ``fill_q`` holds the
       raster and depth read issue only.
     - Murphi stall model (liveness), full-tile layers in the ``workload``
       run, long ``disp_ready`` holds in the ``protocol`` run
     - covered
   * - R2
     - ``disp_ready`` low for one cycle. The tag stage advances into a port
       register that is not accepting, and a quad is lost with its tag
       allocated, or one quad is sent twice under one tag.
     - serious
     - The port register is outside the gated group and loads only on a pop
       (``!stall_q`` and ``!disp_valid`` or ``disp_ready``). The almost-full
       margin counts every quad that can still pop.
     - Murphi stall and message models, one-cycle dips in the
       ``backpressure`` and ``protocol`` runs, the ``protocol`` run filling
       the reorder buffer to 128 entries, the tag checks and the port freeze
       check in every run
     - covered
   * - R3
     - One state copy serves two bins, so a bin's last quads blend with the
       next bin's factors, or resolve uses the next bin's base.
     - serious
     - Both copies are taken from the pending copy as the bin start passes
       setup. The front copy travels with the bin-start marker to depth, and
       the back copy waits in a 4-entry FIFO until the drain reaches the
       bin. Markers travel in order.
     - ``state_change`` run, each set written while the previous bin's quads
       are at the shader, and the ``bin_order`` run (S1 to S3)
     - covered
   * - R4
     - Resolve and then a clear after every bin, with the front end frozen,
       give 0.57 quad per cycle at depth complexity one, and an in-bin figure
       never shows it.
     - serious
     - Clear merged into resolve. The drain waits without the stall. The
       workload reports the in-bin and whole-run rates, and the
       specification states the expected rate.
     - ``workload`` run figures and its check of 512 beats in 512 cycles
       with ``axi_wready`` high
     - covered
   * - R5
     - The discard bit was stored nowhere, so a discarded quad was blended.
     - serious
     - Discard flags beside the returned flags. Discard suppresses the color
       write only, and a shader that can discard runs with depth writes off.
     - ``blend`` run with discarding shaders and depth writes off
     - covered
   * - R6
     - A plane in units of one depth code reaches only 2^23 codes, so depths
       0.9 and 1.0 cannot be sent, and a plane referred to the screen origin
       overflows.
     - serious
     - Plane at vertex 0 in half-code units (code = clamp(round(2 x plane))),
       rebased to the bin with products of 48 bits or more.
     - ``depth`` run with flat planes at 1.0 and 0.9, clamping ramps and
       vertex 0 far from the bin
     - covered
   * - R7
     - A bin start just after a core reset is drawn with default state, and a
       fabric reset in mid-bin sends defaults into the core.
     - serious
     - Resend only after a core reset, bin start held until the set has
       arrived, nothing sent after a fabric reset alone, first request only
       once the acknowledge is low.
     - ``core_reset`` and ``fabric_reset`` runs with a bin start or an AHB
       write in the first cycle after the reset
     - covered
   * - R8
     - A core reset in mid-burst or mid-record leaves the L2 or the input
       parser out of step, and a later bin end overwrites another bin.
     - serious
     - L2 port and binning unit reset with the core. The input drops to the
       next record end and then to the next bin start. Resolve only for a bin
       started since the reset.
     - ``core_reset`` run in mid-record, in mid-burst and in a resolve with a
       merged clear
     - covered
   * - R9
     - ``ahb_hreadyout`` low in reset breaks AHB-Lite, and a synchronized
       fabric reset loses the first write after it.
     - serious
     - ``ahb_hreadyout`` high in reset. Fabric flops reset synchronously from
       ``ahb_hresetn`` directly.
     - ``fabric_reset`` run with a write and a read in the first cycle after
       the reset, and the testbench's check of ``ahb_hreadyout`` in reset
     - covered
   * - R10
     - With the color row flush south, C3 blocks the border of the west half,
       and all back-end traffic crosses it on M6.
     - serious
     - One row of all seven 256x128 macros along the north edge, channels
       opening south onto one logic band, C3's channel ending at the dispatch
       pins.
     - First placement and global route (layout runs r1 to r5, no
       overflow), the floorplan check in CI
       (``scripts/check_floorplan.tcl``)
     - covered
   * - R11
     - A bin start without a clear lets the next bin blend into a word that
       resolve has not read yet.
     - minor
     - The next bin's drain waits until resolve has read its last word, with
       or without a clear.
     - ``state_change`` run with bins without a clear, one of them right
       behind the resolve of the bin before
     - covered
   * - R12
     - A blend latency that is a multiple of 4 meets its own write-back on a
       full-tile stream.
     - minor
     - Odd read-to-write latency (3).
     - read-to-write latency of 3 in ``rop_blend``, ``workload`` run figure
     - covered
   * - R13
     - Synthesis merges the equal ``stall_q`` copies into one.
     - minor
     - Keep the copies in synthesis.
     - netlist report of the synthesized netlist
       (``scripts/netlist_report.py``), which finds the four copies
       ``u_stall.g_copy[0..3].copy_q``
     - covered
   * - R14
     - Rows under 14 um in the pin channels get no taps, and every cell there
       fails the tap rule.
     - minor
     - Taps in every channel row by the tap script.
     - floorplan check of a tap in every row, sign-off placement check
       (passed in layout run r2)
     - covered
   * - R15
     - M6 and M8 both run horizontally, so the M8/M9 mesh meets the M5/M6
       grid only where straps happen to overlap.
     - minor
     - M7 straps tie M6 to M8.
     - sign-off grid and IR checks (passed in layout run r2, IR drop 2.4%)
     - covered
   * - R16
     - S12.4 was undefined, and 17-bit coordinates do not fit three data
       words.
     - minor
     - S12.4 is 17-bit two's complement, and the 198 bits of geometry use the
       three data words and part of the header.
     - ``fill_rule`` run with coordinates at +-4096 pixels
     - covered

Second review
-------------

A second reading of the plan against the requirements gave six more cases,
found on paper. Each held for the plan as written. A directed run was added
for each and run on the design, and a scratch copy of the RTL with the plan's
behaviour put back was run against it, to see that the run fails there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A sparse bin waits in the reorder buffer behind a resolve while the
       next bin's set arrives and its start passes setup. A back copy loaded
       when the drain reaches the sparse bin takes the next bin's blend mode
       and base, and the sparse bin's own address is never written.
     - serious
     - Already in the design: the back copy is taken at setup with the front
       copy and waits in setup's FIFO (R3).
     - ``bin_order`` run, sparse bin behind a resolve held at beat 100. A copy
       that loads the factors from the pending copy as the drain passes the
       bin start fails it.
     - covered
   * - S2
     - A clear merged into the previous bin's resolve uses the back copy that
       resolve still holds, so the new bin gets the previous clear color, and
       the depth clear a stale value. The plan did not say how words read
       before the new start arrived are cleared.
     - serious
     - Already in the design: the drain pops the new bin's back copy as it
       reaches the start, the depth clear value rides on the marker, and the
       words read before are swept after resolve ends.
     - ``bin_order`` run, a white bin reaching the drain at beat 200 of a
       black bin's resolve, with depth clears of all ones and zero. A copy
       that loads the clear color only as the start passes the drain fails
       it.
     - covered
   * - S3
     - A bin start passes setup while the raster still walks the previous
       bin's covering triangle. A front copy loaded at setup and read by
       depth tests the rest of that triangle with the next bin's compare.
     - serious
     - Already in the design: depth latches the compare and write enable
       from the bin-start marker when the marker reaches it.
     - ``bin_order`` run, a covering triangle hidden under less-than
       followed by a greater-than bin. A copy whose depth reads setup's front
       copy fails it.
     - covered
   * - S4
     - A shader cluster that raises ``disp_ready`` only once it sees
       ``disp_valid``. With ``disp_ready`` low the stall freezes the pop and
       everything before it, ``disp_valid`` never rises and the block hangs.
     - serious
     - Fixed. Dispatch backpressure is a quad held at the port, so
       ``disp_ready`` low with the port empty no longer stalls. With a quad
       held, the stages still hold from the second edge. The freeze is thus
       counted from a refused quad rather than from ``disp_ready`` falling
       alone.
     - ``ready_after_valid`` run, which hung before the fix, and the Murphi
       stall model with a receiver that waits for valid
     - covered
   * - S5
     - After a core reset the first word, a bin start, is dropped as the end
       of a cut record, and the whole first bin with it.
     - serious
     - Already in the design: the first word after the reset is taken as a
       header, and a bin start there is drawn.
     - ``core_reset`` run, a bin start first after each reset. A copy that
       drops words up to the first record end hangs in it.
     - covered
   * - S6
     - A fabric reset in the ``hclk`` cycle after a state request rose
       returns the held word to its defaults while the core samples it.
     - serious
     - Already in the design: the held word has no reset and changes only
       while neither the request nor the synchronized acknowledge is high.
     - ``fabric_reset`` run, resets one cycle after the request on both edge
       parities. A copy that resets the held word fails it.
     - covered

Floorplan at the 148.50 um side
-------------------------------

When the side was fixed at 148.50 um, the new floorplan and its derivation
(the specification's floorplan section) went to one more reviewer, again with
only the requirements and the plan, before the first layout run at that side.
The reviewer worked the channel widths, pin budgets and power against the
kit's LEF files by hand and ran no flow. Findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - With 6.30 um pin channels the rows between the halos are 4.14 um wide.
       At the strap offset of earlier runs (0.30 um) the D0 and D1 channel's
       rows hold only the edge of a VSS strap and no VDD strap, so their rails
       would float.
     - serious
     - The narrow-channel split moves the M5 straps to an offset of 3.78 um,
       where each channel's rows hold a pair with 0.18 um to spare. The 8 um
       channels hold a pair at any offset.
     - Derivation in the specification's floorplan section, and the power
       grid of each attempt's layout run
     - fixed
   * - F2
     - A check that wants the starting utilization to round to 52.0% leaves
       about 22 um\ :sup:`2` of play, less than the taps of the channels add.
     - moderate
     - The check counts the synthesized netlist's cells before taps and wants
       52% to the target's whole percent, with no smaller side on the step
       that would still hold the design.
     - Floorplan check and its test on a report at the earlier side
     - fixed
   * - F3
     - The kit's default macro halo is 2 um. With it a 6.30 um channel keeps
       only 2.30 um of rows.
     - remark
     - Already in the flow: taps and the macro grid take the 1.08 um halo
       from the flow settings.
     - Flow settings
     - no change
   * - F4
     - Macro origins snapped to the site grid could lose up to 0.37 um along
       the row and trip the channel-width stop.
     - remark
     - Already in the flow: macros are placed at their exact positions
       (earlier runs show origins off the site grid), and the row has 0.02 um
       spare in the first split and none in the second.
     - Macro report of each run
     - no change
   * - F5
     - The dispatch channel's budget left out the strap spacing (0.48 um, not
       0.31), C3's clock and hold buffers, and gave the wire run to dispatch
       wrongly.
     - remark
     - The derivation now counts them, and the wires alone need about
       5.3 um against the 6.92 um of the second split.
     - Specification's floorplan section
     - fixed
   * - F6
     - The west-edge budget counts four groups of pins.
     - remark
     - The pins stand in three groups with two gaps, as the derivation now
       says: 58.6 um of the 61.56 um free.
     - Pin placement stop
     - fixed
   * - F7
     - M6 straps block about 16% of M6, so some macro pins can't leave on M6
       at their own height, and whether nets already left over the macros at
       8 um is not shown.
     - risk
     - Judged at global route for each attempt.
     - Layout run records
     - open until the runs
   * - F8
     - The register files' pins are denser (210 at 0.144 um) and their
       channel is not derived.
     - remark
     - The reorder macros stand as in every earlier run, where their pin edge
       was the tightest area of global route without overflow.
     - Layout run r5
     - no change
   * - F9
     - The depth loop's wire budget should count the hold buffers on the
       depth macros' write data.
     - remark
     - The loop is timed at SS in every run, hold buffers included.
     - Sign-off timing
     - no change
   * - F10
     - The south and north-facing notch edges lose 5.4 um each. The south edge
       keeps about 6 um spare.
     - remark
     - The pin placement stops with an error when an edge runs out.
     - Pin placement stop
     - no change

Release 1.1 state crossing
--------------------------

Before the crossing patch was written, the changed State copies and reset
sections of the specification, the interface specification's reset outcomes
and the ECO plan went to a reviewer who had only those documents and the
requirements. The reviewer worked resets at every phase of a request, both
resets overlapping, power-up, scan and clock steps at ratios from 100 MHz to
1.0 GHz against 400 MHz, and found no case of wrong data or a hang when the
rules are kept. Findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - "A set takes a few tens of nanoseconds to cross" is false at 100 MHz.
       A set written while another is crossing waits for that handshake to
       end and can take about 140 ns.
     - moderate
     - The interface specification gives the bound, 12 ``clk`` cycles plus 8
       ``hclk`` cycles after the write's data phase.
     - ``state_crossing`` run, whose bins after the bound must use the last
       set written
     - fixed
   * - E2
     - A mix of two sets can't appear in zero-delay simulation, a lost set
       looks like one still crossing, no run applies a reset of exactly four
       ``hclk`` cycles, and a model without metastability can't show why four
       and not three. With a first flop that resolves late, a three-edge
       ``rst_n`` pulse lets a request raised at the first edge outlive the
       core's release and be cut short.
     - moderate
     - Two assertions in ``rop_state_cdc`` (the held word never loads while
       the core may take it; the core takes it only while the request is
       up). The bench checks each set against the crossing bound. Core
       resets of exactly four ``hclk`` cycles at 100 MHz and 1.0 GHz. The
       model's ``rst_n`` synchronizer may resolve late on the first edge:
       three edges fail, four pass.
     - ``state_crossing`` run, the assertion runs, ``make model``
       (``state_cdc``, ``state_cdc_core_reset_three_edges``)
     - fixed
   * - E3
     - At power-up, and after scan, the request and the held word are
       cleared only by ``rst_n``. If ``rst_n`` is released before ``hclk`` has
       run four edges, the core can take a random word and draw a bin with
       it.
     - moderate
     - The interface asks for ``rst_n`` low for four ``hclk`` cycles while
       ``hclk`` runs, at power-up and after scan, and the integration notes
       list it. The four-state check runs on the ECO's netlist.
     - Four-state check on the ECO's final netlist
     - fixed
   * - E4
     - The ECO plan's ``[frozen]`` exceptions miss the copied cone gates,
       repair buffers, resized cells and the two new ``hclk`` sinks. Locking
       every start cell contradicts resizing them. A register-by-register
       comparison misses the held word's clock gate enable, which gains the
       core reset term. The plan does not say that the final netlist is
       proved, nor where the new path's constraint lives, nor how the cell
       limit is derived.
     - moderate
     - Cells that the ECO adds carry its own prefix and are excepted by it.
       Repair resizes only those. The comparison takes clock gate enables and
       outputs as endpoints too. Sign-off's equiv and rtl checks prove the
       final netlist. The existing bound on every path from ``rst_n`` covers
       the new one. The goals are derived from the synthesized cone before the
       first run.
     - ECO plan, the ECO's sign-off configuration and its frozen check
     - fixed
   * - E5
     - The plan says the dirty flag and the held word are unchanged, but
       their clear and load conditions follow the request's rise, which now
       excludes the synchronized core reset.
     - remark
     - The plan says so.
     - ECO plan
     - fixed
   * - E6
     - Text: ``ahb_hresetn`` no longer resets every ``hclk`` flop, the new
       synchronizer flops have no reset, the Verification section lacked the
       model and the twelfth run, the two outcome tables disagreed on when a
       set written after a fabric reset goes, "from 100 MHz up" had no upper
       end, and "Both" is false when ``ahb_hresetn`` comes after ``rst_n`` has
       risen and the fabric side has already resent its old set.
     - remark
     - Each sentence is corrected, and the interface specification gives the
       outcome of a fabric reset that comes after ``rst_n`` has risen.
     - Specification and interface specification
     - fixed

Release 1.2 plan
----------------

The plan for release 1.2 (gated macro clocks, chains ordered by clock leaf,
hold cells, power recovery and spare cells, in a new layout of release 1.1)
was read once before it was handed to the team, by a reviewer with the
requirements, the plan, its limits and the project as released in 1.1. Its
findings P1 to P6 and their fixes are part of the plan:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The flow's tree script takes each macro clock pin off its net and hangs
       it on a register leaf found below that net. With a gate in front, no
       register lies below the gate, and following the clock through the gate
       puts the pin back on an ungated leaf, which only the power figure would
       show. The gate alone driving the pin breaks the 60 ps clock slew limit.
     - serious
     - The new level's own tree script hangs each gate on the register tree
       where 1.0 hangs its macro and drives the pin through the gate and a
       buffer. A check counts the macro clock pins driven through their gates.
     - ``check-macro-gates`` on the new level (13 of 13 in r11), seen to fail
       on 1.1's layout (0 of 13); sign-off clocks and power (r11)
     - covered
   * - P2
     - Both goals could be met by a slower block: two blend lanes keep the
       fill-rate goal, lengthen the workload and lower the average power, and
       sizing after routing can spend the setup margin.
     - serious
     - The limits hold four blend lanes, the workload in at most 26,670 cycles,
       setup slack of at least 30 ps and hold slack of at least 8 ps.
     - Sign-off goals of the new level
     - covered
   * - P3
     - A cell-area goal of 8,000 um2 left about 49 um2 for spares, gates,
       leftover scan hold buffers and layout spread, so it would be met only by
       a token spare set or a cut hold margin.
     - serious
     - The plan fixes the spare set by count and area (400 gates and 40 scan
       flops, 57 um2), and the goal is 8,050 um2 with a hold floor of 8 ps.
     - Sign-off goals; the run record's census
     - covered
   * - P4
     - Done criteria asked for sign-off and the release bars while allowing a
       goal on the pending list, which gives SIGNOFF OPEN and fails the bars.
     - serious
     - Both outcomes are written: a listed goal leaves 1.2 unsigned, without
       release bars, the README says so, 1.1 stays the signed-off release, and
       the new views are preliminary.
     - README and release record
     - covered
   * - P5
     - Freezing pins and outline keeps the footprint, not the timing. The top
       balances its tree to the block's insertion delay, which the plan's
       levers move.
     - serious
     - Insertion delay at the port registers within 10 ps of 1.1's at SS and
       FF, and the new timing models compared with 1.1's on the same sampled
       ports, the differences in the integration notes.
     - ``check-clocks`` on the new level (r11: +7.8, +5.1, +2.0 and +6.5 ps),
       seen to fail on a shifted clock and without its reference;
       ``compare-views`` in the release run
     - covered
   * - P6
     - Stitching the chains after the tree leaves no chains at detailed
       placement, where the floorplan check counts every scan flop on a chain,
       and spare flops off the chains fail the same count.
     - minor
     - The project's checks follow the new stage order and name the spare flops
       off the chains.
     - Floorplan check on the new level after the stitch stage
     - covered

Before the RTL patch was written, the team's plan (the release 1.2 plan
document) went to a fresh reviewer with only the requirements, the
specification and that plan, who worked the enables, the clock arrivals, the
chains, the margins and the arithmetic against the RTL and found nine
faults. The reviewer found the enables, the held read data, the stall and
broadcast paths, scan, and the census and spare arithmetic as the plan gives
them. Findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The plan sets no arrival for the macro pins. Hung where 1.0 hangs its
       macro, each pin arrives about 40 ps later than in 1.1, which costs hold
       at every macro input and setup on every path out of the macros. Kept at
       1.1's arrival, the gates' enables lose about 100 ps (gate, buffer and
       the ICG's 80 ps enable setup), and the metadata read enable keeps about
       26 ps.
     - serious
     - The gates hang where 1.0's arrival tuning puts the macros, measured at
       the macro pin through gate and buffer (-13.3 to +14.0 ps from the
       register mean in r11). The timing-driven choice was not written, because
       the enables kept +76.1 ps or more at SS and hold 221 ps or more at FF.
     - The tree stage's report; the run record's gate enables and risk table
       (r11)
     - covered, not as planned
   * - L2
     - The depth loop runs from one slice's macro to the others' write data, so
       with one gate per bank the launch and capture clocks no longer share
       their last stages. On-chip variation on the gate and buffer costs a few
       ps in a loop that can't be retimed.
     - serious
     - One gate per macro is kept, as the plan asks. The three depth gates have
       the same enable and the same place beside their macros, so their delays
       match, and the run record gives the loop's slack against r9's +83.6 ps.
     - The run record's risk table: depth loop +82.1 ps in r11 against +83.6 ps
       in r10
     - covered
   * - L3
     - The 10 ps bound on the port registers' insertion delay had no reference,
       no mechanism and no check, and the new placement, the gates and the
       spare flops move the tree.
     - serious
     - The clock check measures 1.1's final layout and the new one in the same
       run and fails beyond 10 ps at SS or FF. The tree's settings stay as in
       1.0.
     - ``check-clocks`` on the new level and ``test-check-clocks-reference``;
       r11a failed it on ``hclk`` (-28.9 ps at SS) and r11 passes with two root
       buffers
     - covered
   * - L4
     - With the chains stitched at stage 11, CI, which stops at placement, has
       no chains to check.
     - serious
     - The new level's chain check runs after the stitch stage, in sign-off,
       and CI takes the new level through placement with the early sign-off.
     - Floorplan check on the new level in sign-off
     - covered
   * - L5
     - The spare flops are scan flops without don't-touch, so a stitcher could
       take them into the chains.
     - minor
     - The stitcher leaves every ``spare_`` flop out, and the scan checks list
       all forty as off the chains.
     - Floorplan check and scan shift on the new level (40 spare flops off the
       chains in r11); ``test-lp-scan-shift``, ``test-lp-check-floorplan``
     - covered
   * - L6
     - The 13 ps hold margin rests on r9's paths, while the new layout changes
       hold paths four ways at once, and it saves only about 10 um2.
     - minor
     - Hold is repaired again after the sizing at global route, and the run
       record gives the gap between the flow and sign-off on the new layout.
     - Sign-off hold +12.2 ps in r11 against the goal of 8 ps; the run record's
       hold margin section (0.8 ps from repair estimate to sign-off)
     - covered
   * - L7
     - Sizing down at global route uses a setup floor whose gap to sign-off was
       not measured.
     - minor
     - In r9 the global route stage read 38.9 ps of setup where sign-off read
       55.1 ps, so the 45 ps floor stands near 60 ps at sign-off.
     - Sign-off setup +39.2 ps in r11; sizing down found nothing above its
       floor
     - covered
   * - L8
     - The saving assumes that sign-off charges each macro clock pin at its
       gate's duty, which depends on how the nets built by the tree are
       annotated.
     - minor
     - Checked on r10: sign-off annotates every pin of the final netlist from a
       gate-level run of the workload, gated clocks included.
     - The run record's power by macro: clocked duty 0.50 (color), 0.57
       (depth), 0.89 and 0.85 (reorder read and write), macros 36.55 to 25.51
       mW
     - covered
   * - L9
     - The plan's wording named a configuration file by path and gave reasons
       in terms outside the design.
     - minor
     - Reworded in design terms.
     - The plan
     - fixed

Release 1.2 RTL reading and release 1.3
---------------------------------------

After release 1.2 was signed off, its RTL with both patches was read once
against the requirements and the interface specification for functional
faults. One was found, and releases 1.0, 1.1 and 1.2 all carry it. Release 1.3
fixes it as a metal-only change on release 1.2's routed layout, with one of
its spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - A bin start with ``clear`` reaches the color drain while the previous
       bin's resolve stands at beat 511. The sweep end
       ``(resolve_beat + 9'd1) >> 1`` is taken in 9 bits and wraps to 0, so
       no clear sweep runs. Only word 255 of banks 2 and 3, written behind
       the read of beat 511, gets the new clear color, and the new bin keeps
       the previous bin's colors wherever it draws nothing. From the ports,
       bin A is drawn with a clear and ended, and ``axi_wready`` is held low
       once the L2 has taken 507 of its beats, so that the W register and
       FIFO hold beats 507 to 510 and resolve waits at beat 511. Then
       ``CLEAR_COLOR`` is written, bin B is sent with ``clear`` and a
       triangle, and ``axi_wready`` is released. Without backpressure the
       same happens when B's start reaches the drain in the cycle in which
       beat 511 is read.
     - serious
     - The sum keeps its carry, ``9'((10'(resolve_beat) + 10'd1) >> 1)``, so
       ``sweep_end[8]`` is also set at beat 511. In release 1.3's layout one
       spare ``AO22x1`` (``spare_g26_ao22_2``) forms
       ``!resolve_active | (resolve_beat == 511)`` from the beat counter's
       carry into bit 8, bit 8 itself and a copy of ``!resolve_active``, and
       drives the input of ``sweep_end[8]``'s data gate that took
       ``!resolve_active``. No cell is added, removed, moved or resized.
     - ``bin_order`` run, two new cases. Bin 28 meets a resolve held at beat
       511, and bin 30's start reaches the drain in the cycle in which beat
       511 is read, with ``axi_wready`` high. Both fail on releases 1.0, 1.1
       and 1.2 and pass on 1.3. The planted fault, which takes the carry out
       again (``tests/faults/eco2_sweep_carry.patch``), must fail the bench
       in the sign-off's faults check.
     - covered by the bench, faults check in release 1.3's sign-off (bin 28 failed in ``bin_order``,
       caught by bench:run/test=bin_order)

The first failing line of each case is the same on releases 1.0, 1.1 and 1.2.
The bench stops after ten errors, so the second case was seen on its own in a
scratch copy of the bench without the hold:

::

   BENCH FAIL cycle 19517: bin (28,8) pixel (0,0) screen (1792,512): got 3c3c3c3c expected c3a55ac3
   BENCH FAIL cycle 21349: bin (30,8) pixel (0,0) screen (1920,512): got 11111111 expected 22222222

In the held case 940 and 847 pixels differ in the first two bursts of bin 28,
and every pixel that its triangle does not cover keeps bin 27's clear color.
On release 1.3 all twelve runs pass with the assertions on.

The plan for release 1.3 (the fix as a metal-only change on release 1.2's
routed layout, signed off as ``limmat_rop_eco2``) was read once before it
was handed to the team, by a reviewer with the requirements, the plan and the
project as released in 1.2. Its findings Q1 to Q5 and their fixes are part of
the plan:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - Release 1.1's way of finding the changed logic stops on release 1.2's
       40 spare flops, which synthesis lacks. Past that, its 2,048 random
       patterns almost never see this change (about one pattern in 2^22), so
       it reports none. Its edit stage also adds and deletes cells.
     - serious
     - The changed endpoints are found by proof. The equivalence tool
       compares release 1.2's and 1.3's syntheses and must fail at the next
       state of ``sweep_end[8]`` and nowhere else. Release 1.2's layout
       netlist, spares left out, is proved equal to its synthesis. A new edit
       script rewires spares and adds no cell.
     - ``make eco2-changed-points``, one of 24,144 compare points differs
       (``u_color.sweep_end[8]$_SDFFE_PP0P_:data``).
       ``make test-eco2-changed-points``, release 1.2's synthesis against
       itself fails the check. ``make eco2-start-equiv``, release 1.2's
       layout without its 520 spares equals its synthesis. Sign-off equiv and
       rtl on the new level.
     - covered by the proofs, sign-off equiv 6 of 6, rtl 7 of 7, release 1.3's sign-off
   * - Q2
     - A design file that changes only the RTL folder keeps release 1.2's
       bench, so the sign-off never runs the new case and the planted fault
       survives.
     - serious
     - The level's design file takes the RTL, the bench and the model from
       the patched copy, with the same twelve runs.
     - The sign-off's faults check on the new level, which must see
       ``bin_order`` fail with the carry taken out. The patched bench's
       assertion runs fail ``bin_order`` on release 1.2's RTL (bin 28).
     - covered, faults 1 of 1 in release 1.3's sign-off
   * - Q3
     - Release 1.2 made every spare and tie net don't-touch, so rewiring a
       spare stops in the database, and release 1.2's spare census fails on
       a spare that is no longer don't-touch.
     - serious
     - The edit clears don't-touch on the spare it uses and on its group's
       tie net, and sets it again after. The spare check counts used spares
       (kind, place and new function) and unused ones (inputs tied,
       don't-touch) apart.
     - ``make check-spares`` on the new level in sign-off, and
       ``make test-check-spares``, which must fail on release 1.2's layout
       (no spare used where one is expected) and on the new layout with the
       used spare's don't-touch cleared.
     - covered, one used and 399 unused in release 1.3's sign-off, and its test failing on both bad inputs
   * - Q4
     - The fallback, a new layout when the spares do not serve, cannot pass a
       frozen table of ``base_layers`` and zero cell-count goals.
     - serious
     - The fallback is signed off as release 1.2's level is, with ports,
       pins, pin order and outline frozen against release 1.0, no cell-count
       goals, and the insertion and the timing models compared.
     - The fallback was not needed, since the third attempt made the change
       with a spare, and it was never built. The level itself is judged by
       the sign-off's frozen table against release 1.2's final layout (base
       layers, clock trees, ports, pins, pin order, outline) and its four
       cell-count goals at 0.
     - fallback not exercised, level frozen 6 of 6, goals 12 of 12, 6 nets rerouted
   * - Q5
     - Running the ECO in CI needs release 1.2's routed layout and a second
       synthesis, which CI did not build.
     - minor
     - CI runs the patched copy's bench with coverage and mutants, its
       assertion runs and the new case failing on release 1.2's copy. The
       ECO joins CI only if CI stays within about 45 minutes, and otherwise
       runs in ``make signoff`` alone, as the README says.
     - CI runs the patched copy's bench, coverage, mutants and assertion
       runs, and release 1.2's RTL failing ``bin_order``. With the change
       as well (release 1.2's layout to the end, the change with its
       proofs, the spare check and the tests), a CI run of commit 200b921
       beside the release run passed its 40 steps in 48 minutes, 8 of
       them for the change, so the change runs in ``make signoff`` alone,
       and the README says so.
     - fixed

Carry and truncation search
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault's class, a sum or shift cut to its operands' width before a compare
or a bound, was searched for in every counter, pointer and bound of release
1.2's RTL. Every file was read, and each expression found got a verdict. The
carry and truncation search document lists all 100 with their widths and the
reason for each verdict.

.. list-table::
   :header-rows: 1
   :widths: 34 11 9 12 9 12 13

   * - Files
     - Expressions
     - Fault
     - Wraps or clamps by design
     - Wrap unused
     - Bounded
     - No carry
   * - ``rop_color.sv``
     - 9
     - 1
     - 2
     - 0
     - 3
     - 3
   * - ``rop_resolve.sv``
     - 11
     - 0
     - 2
     - 0
     - 5
     - 4
   * - ``rop_rob.sv``
     - 7
     - 0
     - 3
     - 0
     - 3
     - 1
   * - ``rop_dispatch.sv``
     - 9
     - 0
     - 2
     - 0
     - 2
     - 5
   * - ``rop_depth.sv``, ``rop_depth_slice.sv``
     - 4
     - 0
     - 1
     - 0
     - 0
     - 3
   * - ``rop_prim_in.sv``
     - 3
     - 0
     - 0
     - 0
     - 2
     - 1
   * - ``rop_setup.sv``
     - 24
     - 0
     - 4
     - 0
     - 11
     - 9
   * - ``rop_pkg.sv``
     - 2
     - 0
     - 0
     - 0
     - 2
     - 0
   * - ``rop_raster_coarse.sv``
     - 9
     - 0
     - 0
     - 1
     - 7
     - 1
   * - ``rop_raster_fine.sv``, ``rop_pixel_eval.sv``
     - 12
     - 0
     - 1
     - 1
     - 9
     - 1
   * - ``rop_blend_lane.sv``, ``rop_blend.sv``
     - 5
     - 0
     - 1
     - 0
     - 2
     - 2
   * - ``rop_regs.sv``, ``rop_state_cdc.sv``
     - 5
     - 0
     - 0
     - 0
     - 1
     - 4
   * - ``limmat_rop.sv``, ``rop_stall.sv``, ``rop_clock_gate.sv``,
       ``rop_sync2.sv``, ``rop_reset_sync.sv``, ``rop_sram_sp.sv``,
       ``rop_sram_1r1w.sv``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - All 23 files
     - 100
     - 1
     - 16
     - 2
     - 47
     - 34

The one fault is M1 (``rop_color.sv`` line 348). Its nearest relative is the
depth clear count (``rop_depth.sv`` line 93), which is not reloaded when a
clear starts and relies on its wrap from 255 to return to 0. That holds
because every clear runs its 256 cycles and a core reset clears the count, so
it is no fault today, but a change that cut a clear short would misplace the
next clear.

Testbench review
~~~~~~~~~~~~~~~~

One more reviewer, with the requirements, the specification and the RTL,
looked for faults where the reading above did not go: the testbench's
stimulus, scoreboard and model, which could hide a fault by sharing it. The
reviewer ran the twelve runs with a coverage probe and two directed runs in a
scratch copy and found no further RTL fault. The model computes depth, edges
and blend in 64-bit or wider integers and shares no truncation with the RTL.
The findings are gaps in the bench. None of them is an RTL fault, so none
joins the change of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - A clearing bin start never meets a resolve past beat 204. The probe
       saw merged clears reach the drain only at resolve beats 1 (a start
       queued right behind the bin end, in every run), 84 (``depth``) and
       204 (``bin_order``), so the sweep end was checked at three values and
       never where the sum carries. This gap let M1 through.
     - serious
     - The two new ``bin_order`` cases of M1, which reach the drain at beat
       511 with ``axi_wready`` held and at the read of beat 511 without it,
       and two more starts that merge at beat 510 and arrive after resolve.
     - ``bin_order`` run (M1). A hold at every beat from 0 to 507 with the
       fix passed in the review's scratch copy, and is not in the bench.
     - fixed in release 1.3
   * - T2
     - Tags are not checked in choice bins and after a core reset. The
       scoreboard sets its last tag without a check for every quad of a
       choice bin, and skips the check while the last tag is unset after a
       core reset. The ``state_crossing`` run thus checks no tag, and the
       first quad after each reset in ``core_reset`` and ``state_crossing``
       has neither its tag nor the marker entries before it checked. An RTL
       that gave the first bin start after a reset two entries, or let tags
       skip in a choice bin, would pass.
     - minor
     - Check tags in choice bins too, and after a core reset expect tag 0,
       where the reorder buffer restarts, instead of skipping the check.
     - Read only, not simulated.
     - open, for a later release
   * - T3
     - No run reaches the depth base's clamp in setup, a plane whose rebased
       value at the bin's pixel (0,0) lies beyond +-2^43 (for example
       ``dzdx`` near 2^31 with vertex 0 across the screen).
     - minor
     - A directed bin that reaches the clamp on both sides. A clamped base
       keeps its side of the code range (carry and truncation search), so
       this is a gap in coverage and not a fault.
     - A directed bin in the review's scratch copy (bin (62, 61) under
       GEQUAL, ``x0`` = -65536, ``dzdx`` = 0x7FFFFFFF) reached the clamp once
       and matched the model. The negative side was read only.
     - open, for a later release
   * - T4
     - The bench counts the beats that the L2 accepted, and resolve reads up
       to four beats ahead on its credits. The ``bin_order`` case at "beat
       200" in the specification's verification table therefore meets
       resolve at beat 204, and a hold aimed at a read beat must come four
       accepted beats earlier.
     - minor
     - Count the beats that resolve reads, or give the offset of four with
       every case aimed at a read position. The new cases of M1 allow for it
       and hold after 507 beats.
     - Read, and seen in the probe (beat 204 for the hold at 200).
     - open, for a later release

The runs are those of the top-level testbench, described in the
specification's verification section. The Murphi models and the testbench
cases taken from them are described in the protocol models document.

Release 1.4 plan
----------------

The plan for release 1.4 (release 1.3's design in a new layout at a core
period of 909 ps, the 1.1 GHz speed grade, signed off as
``limmat_rop_fast``) was read once before it was filed, against the
requirements, the plan, its limits and the project as released in 1.3. Its
findings G1 to G8 and their fixes are part of the plan. Several of them are
covered by checks on the level's routed layout, layout run r13e.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The locked fault patches edit the copies in
       ``build/limmat_rop_lp/src`` and ``build/limmat_rop_eco2/src``. Planted
       for the new level, whose bench reads its own copy, they change nothing
       that it reads, so the bench passes and the faults item fails.
     - serious
     - Two new patches with the same hunks against the level's copy in
       ``build/limmat_rop_fast/src``, named in the level's configuration:
       the depth banks' gate enable cut to the read issue
       (``tests/faults/fast_depth_write_gate.patch``) and the sweep end
       without its carry (``tests/faults/fast_sweep_carry.patch``).
     - Sign-off faults item on ``limmat_rop_fast``, where each patch must
       fail the bench. The depth gate fault fails all twelve runs on the
       depth wrappers' ``a_clock_on_access``, and the sweep fault fails
       ``bin_order`` at bin 28. Planted on this level, the released patches
       leave every run passing, and the item fails (0 of 2).
     - covered, faults 2 of 2 in a run of lock, design, bench and faults on
       the level
   * - G2
     - The L holds 33,078 um\ :sup:`2`, and the floorplan check wants the
       starting utilization to round to 52%, so cells and macros may take at
       most 17,366 um\ :sup:`2`. That leaves about 6,690 um\ :sup:`2` of
       cells beside the macros' 10,674. A synthesis timed to 909 ps that grew
       the netlist by 3% would read 52.5% and fail.
     - serious
     - Synthesis does not grow the netlist for the new period. The period is
       recovered after the floorplan by repair, SLVT swaps and placement.
       Synthesis at 909 ps gives 6,337 um\ :sup:`2` of cells by its own
       count, against 6,304 at 1,000 ps.
     - Floorplan check on the level. Its first floorplan report reads
       52.08% (6,553.8 um\ :sup:`2` of cells and 10,674 of macros in the L's
       33,078.4).
     - covered, the level's floorplan check passes on layout run r13e
       (starting 52.08%, placed 57.0% of the L)
   * - G3
     - The timing budget left out two groups that fail at 909 ps:
       ``u_setup.m1_phase_q`` to ``area_zero_q`` (+43.1 ps in r11, -47.9 ps
       at 909 ps) and the macro clock gates' enables (+76.1 ps in r11,
       -14.9 ps at 909 ps). The second comes from release 1.2's tree script,
       which hangs each gate by the macro pin's arrival. That script also
       reads its settings from its own folder, so another level can't run it
       with settings of its own.
     - serious
     - Both groups are budgeted. The level's own tree script times each macro
       gate's enable and its macros' pins on every net of its branch within
       60 ps of the register mean, and hangs the gate on the one nearest the
       mean that leaves 60 ps of setup slack, or else on the one with the
       most. The level's stage scripts read their settings from the file
       that ``LEVEL_SETTINGS`` names.
     - The group table of the level's run records, and sign-off slack on
       ``limmat_rop_fast``
     - covered in layout run r13e: ``area_zero_q`` +56.3 ps and the macro
       gates' enables +63.5 ps at SS on sign-off's parasitics, sign-off
       setup +45.5 ps
   * - G4
     - The draft limits dropped the 30 ps setup goal, while the depth loop
       through a typical-only SRAM view becomes critical at 909 ps. The kit's
       cells are 1.37 to 1.47 times slower at SS than at TT, against the 10%
       derate that the macro's view gets, so a loop closed with little slack
       has no margin left for the view.
     - serious
     - The locked limits keep setup at least 30 ps at SS, and hold at least
       8 ps at FF.
     - Sign-off goals on ``limmat_rop_fast`` (``setup_slack_ns``)
     - covered, goals 8 of 8 on layout run r13e (setup +45.5 ps, hold
       +12.5 ps)
   * - G5
     - The workload goal was a formula named ``workload_ns``, which is a
       figure that the power check measures (the workload on the final
       netlist at the signed-off period, 26,669.7 ns in release 1.3).
     - minor
     - The goal bounds the measured figure, at most 24,300 ns.
     - Sign-off goals on ``limmat_rop_fast``. The RTL bench takes 26,593
       cycles for the workload, about 24,170 ns at 909 ps.
     - covered, goals 8 of 8 on layout run r13e with ``workload_ns``
       24,199.7 ns (the bench's clock runs at 910 ps, since its time
       precision is 1 ps)
   * - G6
     - Constraints of the level that sourced the released common file would
       carry ``set_max_delay 1000`` on the crossings and ``rst_n``, over the
       909 ps bound, together with its stale ``rst_n`` reason.
     - minor
     - The level has common constraints of its own, with bounds of 909 ps and
       reasons that are true of release 1.3's design.
     - Sign-off sdc check on ``limmat_rop_fast``, in the early run on the
       level's placement and in the whole run
     - covered, sdc 23 of 23 and exceptions 3 of 3 in the early run and in
       the whole run on layout run r13e (bounds of 0.909 ns)
   * - G7
     - The level has no RTL patch, so nothing would make CI run its
       configuration, and the locked include, the design file and the bench
       at 909 ps would go unchecked until ``make signoff``.
     - minor
     - CI always runs lock, design and bench on the level's configuration
       (``make fast-bench``, with coverage and mutants).
     - CI's ``fast-bench`` step
     - covered, CI from a clean checkout of fcf59f7 passed ``fast-bench``
       (lock 3 of 3, design 14 of 14, bench 16 of 16, coverage 3 of 3,
       mutants 2 of 2, at 909 ps) with its other 37 steps
   * - G8
     - The fallback, a missed goal left on the pending list, contradicts the
       release run, since the release bars need nothing open.
     - minor
     - In the fallback the release run makes and checks the views without the
       release bars, and the release record says so.
     - Release record
     - not needed: nothing is pending, and the release run from a clean
       checkout of fcf59f7 ran the release bars, which passed
       (``runs/release_1_4.rst``)
