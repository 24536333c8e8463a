# Limmat-ROP

Limmat-ROP is the raster and output-merge slice of a phone GPU. It takes screen-space triangles for
one 64x64-pixel bin at a time, rasterizes them into 2x2 quads, tests depth before shading, sends the
visible quads to the shader cluster, puts the shaded quads back into issue order, blends them into
an on-chip color buffer and writes each finished bin to the L2 over AXI4. One slice retires one quad
per cycle at 1.0 GHz. The block is hardened flat on ASAP7, with 50,638 placed cells and ten SRAM
macros in an L-shaped outline of 297.0 x 148.5 um whose northeast 148.5 x 74.25 um is left for the
texture unit.

![Layout of limmat_rop release 1.3, run r12: macros, cells by unit, pins by interface, the one used spare gate and the five cells it joins ringed](runs/layout_r12.png)

Release 1.3 (layout run r12, commit 200b921, tag v1.3) is the current release. It fixes a lost color
clear that releases 1.0, 1.1 and 1.2 carry, where a bin start with `clear` reaches the color unit's
drain at resolve beat 511 and the clear sweep's end wraps to 0. The fix keeps the carry
(`eco2/rtl.patch`) and is made as a metal-only change on release 1.2's routed layout, with one spare
`AO22x1` and six nets routed again, and no cell added, removed, moved or resized. One
`make release ECO2_SIGNOFF_ARGS=--record` from a clean checkout of that commit signed off all four
levels and passed the release bars on release 1.3's layout (`runs/release_1_3.rst`). Every release,
its sign-off and its weak points are described in [doc/releases.rst](doc/releases.rst).

Release 1.4, the 1.1 GHz speed grade (level `limmat_rop_fast`, a new layout at a core period of 909
ps with the same outline, pins and function), is being built and is not yet signed off, so release
1.3 stays the signed-off release.

## Targets and results

Release 1.3's figures come from layout run r12, signed off in the release run from a clean checkout
of commit 200b921 and recorded in `runs/signoff.csv` as `limmat_rop_eco2`. Slack, power and IR drop
rest on the SRAMs' typical-only views, so paths through a macro are estimates. The earlier releases'
figures are in [doc/releases.rst](doc/releases.rst).

| Target | Specification or goal | Release 1.3 (r12) |
|---|---|---|
| Core clock | 1.0 GHz at SS (0.63 V, 100 C), 5% OCV | setup +39.4 ps at SS (goal 30 ps), TNS 0, both modes; the changed endpoint +129.0 ps |
| Hold | met at FF | +12.9 ps at FF (goal 8 ps); the changed endpoint +49.1 ps |
| Power | at most 65.0 mW from release 1.2 | 62.25 mW |
| Cell area | at most 8,050 um2 from release 1.2 | 7,954.8 um2 |
| Metal-only change | no cell added, removed, moved or resized; base layers, clock trees, ports, pins, pin order and outline of r11 | 0, 0, 0, 0; frozen 6 of 6 against r11; one spare used, 6 nets rerouted |
| Same work | four blend lanes, workload in at most 26,670 cycles | 4 lanes, 26,670 cycles |
| Fabric clock | 400 MHz, asynchronous | timed with the crossings bounded at 1.0 ns; crossings check passes |
| Uncertainty | 30 ps setup, 8 ps hold | as specified; sdc check passes |
| Port budgets | prim 550 ps, disp and shd 400 ps, axi 500 ps, AHB 1.25 ns | as specified, from the mean clock arrival; port skew 16.2 ps of the 30 ps allowed |
| Clock insertion for the top | within 10 ps of release 1.1's at the port registers | `clk` +8.3 ps at SS, +5.3 ps at FF; `hclk` +2.0 and +6.5 ps |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT and FF (42 of 42 slack items) |
| Full scan and clock gating | throughout | 16 chains, every flop but the reset synchronizer's and the 40 spare flops; 124 clock gates, 13 of them on the macros |
| Size | about 50,000 placed cells, ten macros | 50,638 placed cells, 520 of them spares, one in use (43,306 after release 1.2's synthesis) |
| Outline | 52% starting utilization, die at most 44,105 um2 | 1.0's outline, 44,104.5 um2, pins and pin order unchanged |
| SLVT share | at most 28% of cells | 4.8% |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; grid to M9 |
| Static IR drop | at most 3% per rail | 2.02% at 62.25 mW |
| Stall and broadcast | closed with no multicycle or false path | no exception on either; the 8 exceptions are the clock crossings, `rst_n` and the `scan_en` case analysis |
| In-bin fill rate | at least 90% of the lanes' peak | 96.1% (961 quads per 1000 cycles; 874 over the whole run) |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock set, LVS clean, 0 router violations |

A top takes release 1.3's views from `build/limmat_rop_eco2/views/`, which `make release` writes.
Release 1.3 keeps release 1.2's footprint, pins and clock trees, so a top built for release 1.2
takes them as they are. The files are listed in [doc/releases.rst](doc/releases.rst), and how to
place the block, feed its grid and use the models is in [doc/integration.rst](doc/integration.rst).

## Closed and open

Closed:

- The specification and the review tables, with the six cases of the second review, the ten findings
  on the floorplan at 148.50 um, the six on the 1.1 crossing, the six plus nine on the release 1.2
  plan, and release 1.3's findings on the plan (Q1 to Q5) and on the testbench (T1 to T4)
  ([doc/design_review.rst](doc/design_review.rst)).
- The Murphi models of the reorder protocol, the stall pipeline and the state crossing.
- The RTL, the reference model and the testbench (twelve runs, 99.9% line and 99.1% branch coverage,
  every drawn mutant caught), with the RTL's assertions on in every run.
- The constraints of both modes, and the flow from synthesis to GDS at the outline of 52%.
- The full sign-off of all four levels, and the hand-off views with their check.
- Each later release's change with its planted fault, its own checks and the comparison of its
  timing models with the release before, and release 1.3's search of every counter, pointer and
  bound for a lost carry, which found no other ([doc/carry_search.rst](doc/carry_search.rst)).

Nothing is pending in `signoff/pending`.

Weak points, written down so that they are not mistaken for closed. The release each one came with
gives its detail in [doc/releases.rst](doc/releases.rst).

- Releases 1.0, 1.1 and 1.2 lose a bin's color clear when its start reaches the drain at resolve
  beat 511. They stay as released, and the integration notes give a top that keeps one of them a way
  round it, at roughly 300 cycles for each cleared bin.
- Release 1.3's spare gate stands 69 um from the logic it joins, and its nets hang about 80 um of
  wire on the beat counter's carry and bit 8.
- The no-backpressure case of the fault tests beat 511 only while a bin start takes 28 read beats
  from the primitive port to the drain.
- The testbench gaps T2, T3 and T4 found by release 1.3's review stay open for a later release.
- Release 1.3's route holds every other net as special wiring, a method of our own, whose result
  sign-off's routing and DRC checks judge.
- Power recovery after routing gave almost nothing in release 1.2.
- The macro gates are hung by release 1.0's arrival tuning at the macro pin, not by the slack of
  their enables, which kept +76.1 ps or more.
- A macro clock gate left open is seen only by the wrapper assertions, not by the bench's
  scoreboard, and none of the sign-off's drawn mutants fell in the new enables.
- `clk`'s port registers are clocked 8.3 ps later than in release 1.1 at SS, close to the 10 ps that
  the top's balanced tree allows, and port skew rose from 6.3 ps in release 1.1 to 16.2 ps of the 30
  ps allowed.
- Release 1.2's timing model arcs differ from release 1.1's by up to 262 ps on `ahb_*`, so a top
  that used 1.1's arcs with less margin than the budgets must time again. Release 1.3 keeps release
  1.2's arcs within 0.7 ps.
- Hold has 12.9 ps of margin at FF, on input port paths into `u_prim_in` that the flow's own
  extraction reads 2 to 3 ps lower than sign-off.
- Release 1.1 asks the top to hold `rst_n` low for at least four `hclk` cycles while `hclk` runs, at
  power-up and after scan too.
- Release 1.1's ECO chose what to copy from 2,048 random patterns (the final netlist was then proved
  by the sign-off's equiv check), and the registers whose reset it changed keep their release names
  in every later release.
- The bench sees release 1.0's crossing fault only as a lost or stale set, and `state_crossing`
  accepts any whole register state written during a burst and has no fabric reset that starts while
  a resend is in flight.
- The ECO flow of release 1.1 can't add a clock gate or remove an endpoint that is not a register.
- With the dispatch port register empty, `disp_ready` low stalls nothing, and the freeze within
  three cycles counts from a refused quad ([doc/spec.rst](doc/spec.rst), stall).
- The sign-off DRC deck samples 90 of the die's 450 windows.
- The sign-off's RTL check is not a full proof: the compare points at the register files' read and
  write enables rest on 20,000 random cycles.
- IR drop is taken with ideal supplies over the M9 pins, not at bump positions.
- The equivalence check that CI runs on the placed netlist uses weakened settings
  ([tools/README.rst](tools/README.rst)), while the sign-off's own equivalence and RTL checks passed
  in full.
- A guard in `rop_color` for a reorder entry of a fourth kind can't be reached from the ports, so a
  mutant there would survive if it is drawn.
- The assertion runs in CI draw their own random stimulus, so they are not the same cycles as the
  sign-off bench's runs.
- The timing models are checked on a sample of 61 ports, and `rst_n` is left out of that comparison.
- Release 1.2's stage scripts in `flow/lp/` repeat parts of release 1.0's, which stay byte for byte
  as released.
- A comment in `constraints/common.sdc` still says that `rst_n` reaches only the reset synchronizer.
  The file is left as released because it is an input of every timed stage of releases 1.0 and 1.1.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench with coverage and mutants through the sign-off command, the four-state check
after reset, the flow through placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed design and the floorplan check, then the flow on to the GDS, the eleven
testbench runs in the simulator with the RTL's assertions on, and the tests of the project's own
scripts, each on its bad input. For each later release it runs the patched copy's twelve runs with
coverage and mutants and again with the assertions on, with a test that a known fault fails them
(release 1.0's crossing for release 1.1, the depth gate's fault for release 1.2, and for release 1.3
release 1.2's RTL, which must fail `bin_order` on bin 28). It also runs release 1.1's ECO on the GDS
with its endpoint check and that check's test, and release 1.2's flow through placement with the
early sign-off and the tests of its checks.

Release 1.3's change needs release 1.2's layout routed to the end and a second synthesis. With it, a
CI run of commit 200b921 passed 40 steps in 48 minutes beside the release run, 8 of them for the
change and its tests, so the change runs in `make signoff` alone, with its proofs (`make eco2`). The
tests of its changed-point and spare checks need the same layouts and run by hand
(`make test-signoff-checks`). Without the change, CI passed its 35 steps from a clean clone with an
empty HOME in 40 minutes on 4 cores (commit 559e18b).

`make signoff` rebuilds all four levels from a clean checkout: release 1.0's layout to GDS, the ECO
on it (`make eco`), release 1.2's own layout (`make lp-gds`) and release 1.3's change on it
(`make eco2`). It then signs the four off side by side, three sign-off jobs each (`SIGNOFF_JOBS`),
so that the four together ask for no more threads than the machine's 15 cores (the load average
stayed at about 12 to 14 in the release run, once nothing else ran beside it). Each level gets the
sign-off command in full with its configuration in `signoff/`, and the project's own checks on its
layout: scan shift through every chain, floorplan and utilization over the L, clock skew and
insertion delay (for releases 1.2 and 1.3 also against release 1.1's at the port registers), the
macro clock pins through their gates (releases 1.2 and 1.3), the spare cells used and unused
(release 1.3), the cell mix with the SLVT share, and the four-state check on the final netlist.
`make signoff-lp` and `make signoff-eco2` sign off one of the later levels alone.

`make release` runs `make signoff`, then, on release 1.3's layout, the sign-off command's release
bars beside the views with their check, the check's test on broken views, and the comparison of the
timing models with release 1.2's (`make compare-views-eco2`).

`make timing-excerpt` quotes a sign-off run's worst paths and times the four timing risks
(`make eco2-timing-excerpt` adds release 1.3's changed endpoint), `make census` counts a layout's
cells, area and power by class, `make congestion-map` draws the global route's congestion, and
`make layout-picture RUN=rN` draws the layout by unit (`make eco-picture`, `make lp-picture` and
`make eco2-picture` with the later releases' changes ringed). `make model` runs the Murphi models
outside CI (package `rumur`). The build folder is best a link to a folder under /var/cache.

The design is flat, so the sign-off's flat timing across a hierarchy does not apply.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`, and only its SIGNOFF PASS
counts as signed off. `make ci`, `make signoff` and `make release` need it. The tools that run
synthesis, layout, simulation and equivalence, their versions and the steps that each runs are
listed in [tools/README.rst](tools/README.rst), and `make tool-versions`, the first step of
`make ci`, fails if an installed one differs. The flow also needs the ASAP7 platform under
`$FLOW_HOME`. `.ci/run` installs the distribution's packages that the checks use (Verilator and
Python's NumPy among them) where they are missing, and stops when the platform is missing.
Verilator, OpenROAD, KLayout and `rumur` are the open tools that the flow and the checks also use.

## Documents

- [doc/index.rst](doc/index.rst): the specification, interface, integration notes, reviews and
  plans, with what each holds
- [doc/releases.rst](doc/releases.rst): the release notes, one section for each release
- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/runs.rst](runs/runs.rst): the layout runs, with a record of each run that decided something
- [tools/README.rst](tools/README.rst): the tools and the steps each runs
