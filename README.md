# Limmat-ROP

Limmat-ROP is the raster and output-merge slice of a phone GPU. It takes screen-space triangles for
one 64x64-pixel bin at a time, rasterizes them into 2x2 quads, tests depth before shading, sends the
visible quads to the shader cluster, puts the shaded quads back into issue order, blends them into an
on-chip color buffer and writes each finished bin to the L2 over AXI4. One slice retires one quad per
cycle at 1.0 GHz. The block is hardened flat on ASAP7, with 50,638 placed cells and ten SRAM macros
in an L-shaped outline of 297.0 x 148.5 um whose northeast 148.5 x 74.25 um is left for the texture
unit.

![Layout of limmat_rop release 1.3, run r12: macros, cells by unit, pins by interface, the one used spare gate and the five cells it joins ringed](runs/layout_r12.png)

Release 1.3 is the current release. It fixes a fault of the color clear that releases 1.0, 1.1 and 1.2
carry: a bin start with `clear` that reaches the color unit's drain while resolve of the bin before
waits at beat 511 (with `axi_wready` held low once the L2 has taken 507 of its beats), or in the cycle
that resolve reads beat 511 (without backpressure), sets the clear sweep's end from a nine-bit sum
that wraps to 0. No sweep runs, and the new bin keeps the previous bin's colors wherever it draws
nothing, in every word but the last. The fix keeps the carry (`eco2/rtl.patch`). It is made as a
metal-only change on release 1.2's routed layout with one of its spare cells, an `AO22x1`, and six
nets routed again, with no cell added, removed, moved or resized and the clock trees and scan chains
as they were (layout run r12, `runs/layout_r12_eco2.rst`). A top that keeps release 1.0, 1.1 or 1.2
avoids the fault by sending a bin start with `clear` only after the L2 port has taken the last W beat
of the bin before (the integration notes, Release 1.3).

One `make release ECO2_SIGNOFF_ARGS=--record` from a clean checkout of commit 200b921 (tag v1.3) rebuilt all four
levels and ended in SIGNOFF PASS on each (release 1.0 with 29 checks passed and r9's figures, release
1.1 with 31 and r10's, release 1.2 with 31 and r11's, release 1.3 with 30, its frozen table against
r11, its zero cell changes and its planted fault among them), with the project's own checks passing on
every layout; the release bars on release 1.3's layout (31 passed, record 20 of 20), its views' check
and the comparison of its timing models with release 1.2's passed too, in 187 minutes
(`runs/release_1_3.rst`). Release 1.3 measured 62.25 mW, 7,954.8 um2 of cells, setup +39.4 ps at SS
and hold +12.9 ps at FF, release 1.2's figures within a picosecond. Nothing is pending in
`signoff/pending`.

Release 1.2 (layout run r11, commit 522c1b1, tag v1.2, `runs/release_1_2.rst`) is a new layout of
release 1.1's design that takes back power and cell area: every SRAM clock pin is driven through a
clock gate that opens only in the cycles that access the macro (`lp/rtl.patch`), the scan chains are
stitched after the clock tree so that chain neighbours share a clock leaf, hold is repaired with the
kit's hold cells, and the layout carries 520 spare cells for metal-only fixes. It signed off as the
level `limmat_rop_lp` at 62.25 mW and 7,954.8 um2 of cells, against 73.73 mW and 8,284.4 um2 in release
1.1. Release 1.3 keeps its limits and goals unchanged.

The power splits into 12.14 mW of standard cells, 25.51 mW that the macros' views give at their gated
activity (36.55 mW in release 1.1), and the specification's 24.60 mW for the ten macros, which
sign-off adds (3.0 mW for each 256x128 macro and 1.2 mW for each register file).
Release 1.3 reads 62.249 mW against release 1.2's 62.248.

Releases 1.2, 1.1 (layout run r10, commit a40841c, tag v1.1, `runs/release_1_1.rst`) and 1.0 (layout
run r9, commit 42b768a, tag v1.0, `runs/release_1_0.rst`) stay buildable: their RTL, testbench,
patches and layout stage scripts are unchanged, `make` rebuilds their databases, and `make signoff`
signs them off again beside release 1.3, with their recorded figures. Release 1.1 is release 1.0's
layout with the state crossing fixed as a functional ECO, so that `clk` may run anywhere from 100 MHz
to 1.0 GHz against `hclk` (`runs/layout_r10_eco1.rst`).

## Targets and results

Release 1.3's figures come from layout run r12, signed off in the release run from a clean checkout
of commit 200b921 and recorded in `runs/signoff.csv` as `limmat_rop_eco2` (`runs/release_1_3.rst`).
Release 1.2's come from layout run r11 (commit 522c1b1), release 1.1's from layout run r10 (commit
a40841c) and release 1.0's from layout run r9 (commit 21123fd), all recorded in `runs/signoff.csv`;
the same release run signed each off again within 2% of its record. Slack, power and IR drop rest on
the SRAMs' typical-only views, so paths through a macro are estimates.

| Target | Specification or goal | Release 1.3 (r12) | Release 1.2 (r11) | Release 1.1 (r10) |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS (0.63 V, 100 C), 5% OCV | setup +39.4 ps at SS (goal 30 ps), TNS 0, both modes; the changed endpoint +129.0 ps | +39.2 ps | +55.1 ps |
| Hold | met at FF | +12.9 ps at FF (goal 8 ps); the changed endpoint +49.1 ps | +12.2 ps | +11.0 ps |
| Power | at most 65.0 mW from release 1.2 | 62.25 mW | 62.25 mW | 73.73 mW |
| Cell area | at most 8,050 um2 from release 1.2 | 7,954.8 um2 | 7,954.8 um2 | 8,284.4 um2 |
| Metal-only change | no cell added, removed, moved or resized; base layers, clock trees, ports, pins, pin order and outline of r11 | 0, 0, 0, 0; frozen 6 of 6 against r11; one spare used, 6 nets rerouted | | |
| Same work | four blend lanes, workload in at most 26,670 cycles | 4 lanes, 26,670 cycles | the same | the same |
| Fabric clock | 400 MHz, asynchronous | timed with the crossings bounded at 1.0 ns; crossings check passes | the same | the same |
| Uncertainty | 30 ps setup, 8 ps hold | as specified; sdc check passes | the same | the same |
| Port budgets | prim 550 ps, disp and shd 400 ps, axi 500 ps, AHB 1.25 ns | as specified, from the mean clock arrival; port skew 16.2 ps of the 30 ps allowed | 16.3 ps | 6.3 ps |
| Clock insertion for the top | within 10 ps of release 1.1's at the port registers | `clk` +8.3 ps at SS, +5.3 ps at FF; `hclk` +2.0 and +6.5 ps | `clk` +7.8, +5.1 ps | reference |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT and FF (42 of 42 slack items) | the same | the same |
| Full scan and clock gating | throughout | 16 chains, every flop but the reset synchronizer's and the 40 spare flops; 124 clock gates, 13 of them on the macros | the same | 111 clock gates |
| Size | about 50,000 placed cells, ten macros | 50,638 placed cells, 520 of them spares, one in use (43,306 after release 1.2's synthesis) | 50,638 | 54,562 |
| Outline | 52% starting utilization, die at most 44,105 um2 | 1.0's outline, 44,104.5 um2, pins and pin order unchanged | the same | the same |
| SLVT share | at most 28% of cells | 4.8% | 4.8% | 7.0% |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; grid to M9 | the same | the same |
| Static IR drop | at most 3% per rail | 2.02% at 62.25 mW | 2.02% | 2.27% |
| Stall and broadcast | closed with no multicycle or false path | no exception on either; the 8 exceptions are the clock crossings, `rst_n` and the `scan_en` case analysis | the same | the same |
| In-bin fill rate | at least 90% of the lanes' peak | 96.1% (961 quads per 1000 cycles; 874 over the whole run) | the same | the same |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock set, LVS clean, 0 router violations | the same | the same |

Where release 1.2's power and area went against release 1.1, from the final netlists and sign-off's
power tables (`make census`); release 1.3 adds 0.001 mW and no area:

| Class | r10 cells | r10 um2 | r10 mW | r11 cells | r11 um2 | r11 mW |
|---|---|---|---|---|---|---|
| Flops | 10,970 | 4,000 | 4.55 | 10,970 | 4,000 | 4.54 |
| Logic, clock gates included | 31,667 | 3,262 | 3.63 | 32,275 | 3,327 | 3.64 |
| Spare cells | 0 | 0 | 0 | 520 | 57 | 0.04 |
| Hold buffers | 6,716 | 532 | 0.55 | 2,327 | 145 | 0.20 |
| Other repair and port buffers | 4,135 | 309 | 0.99 | 3,501 | 253 | 0.88 |
| Clock tree | 1,074 | 182 | 2.85 | 1,045 | 173 | 2.84 |
| Macros, by their views | 10 | 10,674 | 36.55 | 10 | 10,674 | 25.51 |
| Macros, the specification's figures | | | 24.60 | | | 24.60 |
| Total | 54,572 | 8,284 of cells | 73.73 | 50,648 | 7,955 of cells | 62.25 |

Hold buffers on scan links alone fell from 4,393 to 452. The macros are clocked in 50% (color banks),
57% (depth banks), 89% (reorder reads) and 85% (reorder writes) of the workload's cycles.

The specification's four timing risks, worst setup path at SS, timed on each run's sign-off parasitics
in a session of our own (`make timing-excerpt`; see the specification's timing section for what closes
each):

| Risk | r12 | r11 | r10 |
|---|---|---|---|
| Stall fan-out to every load; to the clock-gate enables | +229.5, +301.1 ps | +229.5, +301.1 ps | +303.7, +379.7 ps |
| Depth loop, SRAM to compare to select | +82.1 ps | +82.1 ps | +83.6 ps |
| Toward the notch and the resolve edge (resolve to `axi_*`, dispatch to `disp_*`, color banks to the beat register) | +142.2, +209.6, +470.7 ps | +142.5, +209.9, +470.5 ps | +159.0, +188.7, +407.6 ps |
| Coefficient broadcast (setup to raster, fine copy to the pixel evaluators) | +62.3, +52.0 ps | +62.3, +52.0 ps | +70.0, +86.8 ps |

The macros' clock gate enables, timed the same way on r11, have +76.1 ps or more.

## Closed and open

Closed: the specification and review tables (with the six cases of the second review, the ten
findings on the floorplan at 148.50 um, the six on the 1.1 crossing, and the six plus nine on the
release 1.2 plan), the Murphi models of the reorder protocol, the stall pipeline and the state
crossing, the RTL, the reference model and the testbench (twelve runs, 99.9% line and 99.1% branch
coverage, every drawn mutant caught), the RTL's assertions in every run, the constraints of both
modes, the flow from synthesis to GDS at the outline of 52%, the full sign-off of all four levels
with nothing pending, and the hand-off views with their check. For release 1.2: the gated macro
clocks with their assertions and planted fault (`lp/`), the new level's flow with spare cells,
leaf-ordered chains, hold cells and flavour swaps (`flow/lp/`), its own checks (macro clock pins
through their gates, port-register insertion against release 1.1, spare flops named off the chains),
and the comparison of its timing models with release 1.1's. For release 1.3: the fault's two failing
cases in `bin_order`, failing on the RTL of releases 1.0, 1.1 and 1.2 and passing with the carry, its
planted fault, the search of every counter, pointer and bound for the same kind of fault
(`doc/carry_search.rst`, no other found), the findings on the plan (Q1 to Q5) and on the testbench
(T1 to T4) in `doc/design_review.rst`, the change found by proof and made with one spare and six
rerouted nets (`flow/eco2/`), the spare check, and the comparison of its timing models with release
1.2's.

Nothing is pending in `signoff/pending`.

Weak points, written down so that they are not mistaken for closed:

- Releases 1.0, 1.1 and 1.2 lose a bin's color clear when its start reaches the drain at resolve beat
  511 (above). They stay as released, and the integration notes give a top that keeps one of them a
  way round it, at a cost of roughly 300 cycles for each cleared bin.
- Release 1.3's spare gate stands 69 um from the logic it joins, because release 1.2 placed no spare
  group in the upper arm of the L, beside the color unit's registers. Its nets hang about 80 um of
  wire on the beat counter's carry and bit 8, whose own paths keep their slack
  (`runs/layout_r12_eco2.rst`).
- The no-backpressure case of the fault hits beat 511 only while a bin start takes 28 read beats from
  the primitive port to the drain. A change of that latency moves the hit to a neighbouring offset,
  and a larger one past the three offsets, and the case would then pass without testing the beat.
- The testbench gaps found by release 1.3's review stay open for a later release: the scoreboard
  checks no tag in bins that accept several register sets and none for the first quad after a core
  reset (T2), no run reaches the depth clamp in setup (T3), and the bench counts the beats that the L2
  took, four behind the beats that resolve read (T4) (`doc/design_review.rst`).
- Release 1.3's route holds every other net as special wiring while the changed nets are routed, a
  method of our own. Sign-off's routing and DRC checks judge its result.
- Power recovery after routing gave almost nothing: sizing down at global route found no path above
  its 45 ps floor, and the flavour swaps change only leakage, which is small at the typical corner
  where power is counted (`runs/layout_r11_lp.rst`).
- The macro gates are hung by 1.0's arrival tuning at the macro pin, not by the slack of their
  enables, which the plan's review asked for; the enables kept +76.1 ps or more.
- A clock gate left open is seen only by the wrapper assertions, not by the bench's scoreboard, and
  none of the sign-off's drawn mutants fell in the new enables. The sign-off's bench evaluates the
  assertions (its fault run failed on `a_clock_on_access`), and so do the assertion runs
  (`make lp-asserts`).
- `clk`'s port registers are clocked 8.3 ps later than in release 1.1 at SS in release 1.3 (7.8 ps in
  release 1.2; the 0.5 ps are taken to be the new wires' coupling to clock wires), within the 10 ps
  that the top's balanced tree allows but close to it, and port skew rose from 6.3 ps in release 1.1
  to 16.2 ps of the 30 ps allowed.
- The timing models moved with release 1.2's placement: the ports still meet the interface budgets,
  but the arcs differ from release 1.1's by up to 262 ps on `ahb_*` (clock to output of `ahb_hrdata`
  at SS, from where the placer put the register block and from the flavour swaps) and up to 80 ps on
  the other interfaces, and the models' clock insertion by up to 21 ps. A top that used 1.1's arcs
  with less margin than the budgets must time again (`doc/integration.rst`). Release 1.3 keeps
  release 1.2's arcs within 0.7 ps.
- Hold has 12.9 ps of margin at FF (12.2 ps in release 1.2), on input port paths into `u_prim_in` whose port buffer drives
  about 100 um of wire; the flow's own extraction read those 2 to 3 ps lower than sign-off.
- Release 1.1 asks the top to hold `rst_n` low for at least four `hclk` cycles while `hclk` runs, at
  power-up and after scan too (`doc/integration.rst`).
- Release 1.1's ECO chose what to copy by comparing the two synthesized netlists in 2,048 random
  patterns; the final netlist was then proved by the sign-off's equiv check. Registers whose reset
  the ECO changed keep their release names, type suffix included, in every later release.
- A mix of two register sets can't appear in zero-delay simulation, so the bench sees release 1.0's
  crossing fault as a lost or stale set; an RTL assertion checks the crossing model's invariant.
  `state_crossing` accepts any whole register state written during a burst for a bin drawn at once,
  and has no fabric reset that starts after a core reset while the resend is in flight.
- The ECO flow of release 1.1 can't add a clock gate or remove an endpoint that is not a register.
- Dispatch backpressure is a quad held at the port. With the port register empty, `disp_ready` low
  stalls nothing, so that `disp_valid` never waits for `disp_ready`; the freeze within three cycles
  counts from a refused quad, not from `disp_ready` falling alone (`doc/spec.rst`, stall).
- The sign-off DRC deck samples 90 of the die's 450 windows.
- The sign-off's RTL check is not a full proof: the compare points at the register files' read and
  write enables rest on 20,000 random cycles.
- IR drop is taken with ideal supplies over the M9 pins, not at bump positions.
- The equivalence check that CI runs on the placed netlist uses weakened settings (`tools/README.rst`);
  the sign-off's own equivalence and RTL checks passed in full on r9, r10 and r11.
- A guard in `rop_color` for a reorder entry of a fourth kind can't be reached from the ports, so a
  mutant there would survive if it is drawn.
- The assertion runs in CI draw their own random stimulus, so they are not the same cycles as the
  sign-off bench's runs.
- The timing models are checked on a sample of 61 ports, and `rst_n` is left out of that comparison
  (`doc/integration.rst`).
- Release 1.2's stage scripts in `flow/lp/` repeat parts of release 1.0's (scan stitch, clock tree,
  fill, detailed route), because 1.0's scripts are inputs of its stages and stay byte for byte as
  released.
- A comment in `constraints/common.sdc` still says that `rst_n` reaches only the reset synchronizer;
  since release 1.1 it also feeds the `rst_n` synchronizer on `hclk`. The file is an input of every
  timed stage of releases 1.0 and 1.1, so it is left as released.

## Views for the top

Release 1.3 keeps release 1.2's footprint, ports, pin shapes, pin order, clock trees and scan chains
(its frozen check against release 1.2's final layout), so a top built for release 1.2 takes its views
as they are. Its timing models stay within 0.7 ps of release 1.2's on
every sampled arc and within 0.5 ps on the clock insertion (`make compare-views-eco2`). Release 1.2 kept release 1.0's footprint, ports, pin shapes and pin order, its
function at the ports, and its clock insertion at the port registers within 10 ps of release 1.1's, so
a top built for release 1.1 takes its views without rebalancing its tree. Release 1.2's ports meet the
interface budgets, but its timing models' arcs moved with the new placement (up to 262 ps on `ahb_*`,
from where the placer put the register block and from the flavour swaps, as the integration notes
show), so a top that timed against 1.1's arcs rather than the budgets must time again. Release 1.1
asks the top to hold `rst_n` low for at least four `hclk` cycles while `hclk` runs, and dropped 1.0's
rule that `clk` be faster than `hclk`.

The top owner takes the views of release 1.3 from `build/limmat_rop_eco2/views/`, written by `make
release` from a clean checkout, which signs every level off first. Release 1.2's come from
`build/limmat_rop_lp/views/` and release 1.1's from `build/limmat_rop_eco1/views/` with the views
target of their level, and release 1.0's from `build/limmat_rop/views/` with `make views`:

| File | Contents |
|---|---|
| `limmat_rop.gds` | the layout, with the SRAM macros as empty cells |
| `limmat_rop.lef` | the abstract: the L as an `OVERLAP` footprint, pins on their edges, supply pins on M9, nothing in the notch |
| `limmat_rop.v`, `limmat_rop.def` | the final netlist (without taps, decaps and fill) and DEF |
| `limmat_rop.spef` | parasitics of the routed wires |
| `limmat_rop_slow.lib`, `limmat_rop_typical.lib`, `limmat_rop_fast.lib` | timing models at SS, TT and FF, one session a corner, with the clock insertion delay inside and no driver counted in |
| `limmat_rop_func.sdc`, `limmat_rop_shift.sdc` | the constraints of both modes, each one standalone file |

`make views` reads them back and fails on a footprint that isn't the L, an obstruction in the notch,
a pin off its documented edge or layer, or a model more than 5 ps from flat timing of the netlist
and SPEF at its corner. How to place the block, feed its grid and use the models is in
[doc/integration.rst](doc/integration.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench with coverage and mutants through the sign-off command, the four-state check
after reset, the flow through placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed design and the floorplan check, then the flow on to the GDS, the eleven
testbench runs in the simulator with the RTL's assertions on, and the tests of the project's own
scripts, each on its bad input. For release 1.1 it then runs the patched copy's twelve runs with
coverage and mutants through the sign-off command, the twelve runs with the assertions on, their
test on release 1.0's crossing, and the ECO on the GDS with its endpoint check and that check's test.
For release 1.2 it runs its patched copy's twelve runs with coverage and mutants, the runs with the
assertions on and their test on the depth gate's fault, the new level's flow through placement with
the early sign-off, and the tests of the new level's checks. For release 1.3 it runs its patched
copy's twelve runs with coverage and mutants, the runs with the assertions on, and release 1.2's RTL
under the new bench, which must fail `bin_order` on bin 28. Release 1.3's change itself needs release
1.2's layout routed to the end and a second synthesis. With it, a CI run of commit 200b921 passed 40
steps in 48 minutes beside the release run, 8 of them for the change and its tests, so the change runs
in `make signoff` alone, with its proofs (`make eco2`), and the tests of its changed-point and spare
checks, which need the same layouts, run by hand (`make test-signoff-checks`). Without the change, CI passed its 35 steps from a
clean clone with an empty HOME in 40 minutes on 4 cores (commit 559e18b).

`make signoff` rebuilds all four levels from a clean checkout: release 1.0's layout to GDS, the ECO on
it (`make eco`), release 1.2's own layout (`make lp-gds`) and release 1.3's change on it (`make eco2`).
It then signs the four off side by side, three sign-off jobs each (`SIGNOFF_JOBS`), so that the four
together ask for no more threads than the machine's 15 cores (the load average stayed at about 12 to
14 in the release run, once nothing else ran beside it): the sign-off command in full with
`signoff/limmat_rop.toml`, `signoff/limmat_rop_eco1.toml`, `signoff/limmat_rop_lp.toml` and
`signoff/limmat_rop_eco2.toml`, and the project's own checks on each level's layout: scan shift through
every chain, floorplan and utilization over the L, clock skew and insertion delay (for releases 1.2
and 1.3 also against release 1.1's at the port registers), the macro clock pins through their gates
(releases 1.2 and 1.3), the spare cells used and unused (release 1.3), the cell mix with the SLVT
share, and the four-state check on the final netlist. `make signoff-lp` and `make signoff-eco2` sign
off one of the later levels alone. `make release` runs `make signoff`, then, on release 1.3's layout,
the sign-off command's release bars beside the views with their check, the check's test on broken
views, and the comparison of the timing models with release 1.2's (`make compare-views-eco2`).

`make eco2` builds release 1.3's level in `build/limmat_rop_eco2`, in about 5 minutes once release
1.2's layout stands: it applies `eco/rtl.patch`, `eco/tb.patch`, `lp/rtl.patch`, `eco2/rtl.patch` and
`eco2/tb.patch` to a copy under `build/limmat_rop_eco2/src`, synthesizes it, proves which endpoint
changed against release 1.2's synthesis (`make eco2-changed-points`) and that release 1.2's layout
netlist equals its own synthesis (`make eco2-start-equiv`), then runs the spare edit, the route of the
changed nets and the final timing in both modes from `flow/eco2/`. `make lp-gds` builds release 1.2's
level alone in `build/limmat_rop_lp`, in about 5 minutes after its synthesis (`doc/recovery.rst`, the
specification's Release 1.2 layout section). `make eco` runs release 1.1's ECO alone, in about 3
minutes (`doc/eco.rst`). `make timing-excerpt` quotes a sign-off run's worst paths and times the four
timing risks (`make eco2-timing-excerpt` adds release 1.3's changed endpoint), `make census` counts a
layout's cells, area and power by class, `make congestion-map` draws the global route's congestion,
and `make layout-picture RUN=rN` draws the layout by unit (`make eco-picture`, `make lp-picture` and
`make eco2-picture` with the later releases' changes ringed). `make model` runs the Murphi models
outside CI (package `rumur`). The build folder is best a link to a folder under /var/cache.

The design is flat, so the sign-off's flat timing across a hierarchy does not apply.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts
as signed off. The tools that run synthesis, layout, simulation and equivalence, their versions and
the steps that each runs are listed in [tools/README.rst](tools/README.rst). Verilator, OpenROAD,
KLayout and `rumur` are the open tools that the flow and the checks also use.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and bit-exact rules
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/carry_search.rst](doc/carry_search.rst): every sum and shift of the RTL judged for a lost carry
- [doc/eco.rst](doc/eco.rst): the release 1.1 ECO plan
- [doc/recovery.rst](doc/recovery.rst): the release 1.2 plan and its outcome
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [runs/runs.rst](runs/runs.rst): the layout runs, with a record of each run that decided something
