# Limmat-ROP

Limmat-ROP is the raster and output-merge slice of a phone GPU. It takes screen-space triangles for
one 64x64-pixel bin at a time, rasterizes them into 2x2 quads, tests depth before shading, sends the
visible quads to the shader cluster, puts the shaded quads back into issue order, blends them into an
on-chip color buffer and writes each finished bin to the L2 over AXI4. One slice retires one quad per
cycle at 1.0 GHz. The block is hardened flat on ASAP7, with 54,558 placed cells and ten SRAM macros
in an L-shaped outline of 297.0 x 148.5 um whose northeast 148.5 x 74.25 um is left for the texture
unit.

![Layout of limmat_rop release 1.1, run r10: macros, cells by unit, pins by interface, and the ECO's 11 cells ringed](runs/layout_r10.png)

Release 1.1 is the current release. It fixes the state crossing between the fabric clock and the core
clock, which in release 1.0 needed `clk` to be faster than `hclk`, as a functional ECO on 1.0's routed
layout: `clk` may now run anywhere from 100 MHz to 1.0 GHz against `hclk` at 400 MHz, and change
frequency while the block runs (`runs/layout_r10_eco1.rst`). One `make release` from a clean
checkout of commit a40841c rebuilt both levels and ended in SIGNOFF PASS on each (release 1.0's with
29 checks passed and r9's figures, the ECO's with 30 passed, its frozen table, targets and planted
fault among them), with the project's own checks passing on both layouts; the release bars on the
ECO's layout (31 passed) and its hand-off views' check passed too (`runs/release_1_1.rst`). Nothing
is pending in `signoff/pending`.

Release 1.0 (layout run r9, commit 42b768a, tag v1.0, `runs/release_1_0.rst`) stays buildable: its
RTL, testbench and layout stage scripts are unchanged, `make` rebuilds its database, and `make signoff`
signs it off again beside the ECO, with r9's figures. Only the sign-off orchestration, the views
script and the four-state check's bench (which now releases `rst_n` after four `hclk` cycles) changed
around it, and release 1.0 passed with them. Release 1.1 is tag v1.1.

## Targets and results

Release 1.1's layout, run r10, is r9 with the ECO's 11 cells added and 7 removed, and gave the same
figures as r9 below but hold +11.0 ps at FF, 54,572 cells in the final netlist (54,568 in r9), 8,284.4
um2 of cells and 413,069 um of wire; chain 15 holds 199 flops. Those come from the sign-off run of
the ECO's level in `make release` on commit a40841c (`runs/layout_r10_eco1.rst`, recorded in
`runs/signoff.csv` as `limmat_rop_eco1`).

All other figures come from layout run r9 (`runs/layout_r9_outline.rst`, recorded in `runs/signoff.csv`),
made by `make signoff` on the sources of commit 21123fd in a clean checkout with an empty build folder:
the RTL frozen at commit 7038572 with the two changes after the freeze that `runs/rtl_freeze.rst`
lists, and the outline of 52%. Release 1.0 reproduced every figure. Slack, power and IR drop rest on
the SRAMs' typical-only views, so paths through a macro are estimates.

| Target | Specification | Measured (r9) |
|---|---|---|
| Core clock | 1.0 GHz at SS (0.63 V, 100 C), 5% OCV | setup slack +55.1 ps at SS, TNS 0, in both modes |
| Hold | met at FF as well | hold slack +11.4 ps at FF |
| Fabric clock | 400 MHz, asynchronous | timed with the crossings bounded at 1.0 ns; crossings check passes |
| Uncertainty | 30 ps setup, 8 ps hold | as specified in the constraints; sdc check passes |
| Port budgets | prim 550 ps, disp and shd 400 ps, axi 500 ps, AHB 1.25 ns | as specified, from the mean clock arrival; port skew 6 ps of the 30 ps allowed |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT and FF (42 of 42 slack items) |
| Full scan and clock gating | throughout | 16 chains, every flop but the reset synchronizer's, shift checked through every chain; 111 clock gates |
| Size | about 50,000 placed cells, ten macros | 54,558 placed cells (43,331 after synthesis), `BLEND_LANES` = 4 |
| Starting utilization | 52% | 51.94% at a side of 148.50 um; die 44,104.5 um2 against the 44,105 allowed |
| SLVT share | at most 28% of cells | 7.0% |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; grid to M9 |
| Static IR drop | at most 3% per rail | 2.27% at 73.7 mW |
| Stall and broadcast | closed with no multicycle or false path | no exception on either; the 8 exceptions are the clock crossings, `rst_n` and the `scan_en` case analysis |
| In-bin fill rate | at least 90% of the lanes' peak | 96.1% (961 quads per 1000 cycles; 874 over the whole run) |
| Backpressure run | no lost, duplicated or reordered quad, images bit-exact | passes, on the RTL and on both netlists |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock set, LVS clean, 0 router violations |

The specification's four timing risks, worst setup path at SS in r9 (timed on the sign-off run's
own parasitics in a session of our own, which reads up to about 5 ps below sign-off; see the
specification's timing section for what closes each):

| Risk | Worst path | Slack |
|---|---|---|
| Stall fan-out to the enables | `u_stall.g_copy[2].copy_q` to `u_depth.g_slice[0].u_slice.new_q[67]`; to a clock-gate enable, `g_copy[1]` to `u_raster_fine.u_gate_bin` | +303.7 ps, +379.7 ps |
| Depth loop, SRAM to compare to select | D2 `rd_out[77]` to D1 `wd_in[78]` | +83.6 ps |
| Dispatch and blend toward the notch against the color banks toward resolve | `u_resolve.axi_wdata[225]` to `axi_wdata[225]`; `u_dispatch.disp_data[30]` to `disp_data[30]`; C0 `rd_out[51]` to `u_color.beat_data[51]` | +159.0, +188.7, +407.6 ps |
| Coefficient broadcast across the rasterizer | `u_setup.out_edge_rise[52]` to `u_raster_coarse.coef_edge_reach_q[80]`; `u_raster_fine.depth_dx_q[18]` to `g_pixel[9].u_pixel.depth_sum_q[32]` | +70.0, +86.8 ps |

## Closed and open

Closed: the specification and review tables (with the six cases of the second review, the ten
findings on the floorplan at 148.50 um and the six on the 1.1 crossing), the Murphi models of the
reorder protocol, the stall pipeline and the state crossing, the RTL, the reference model and the
eleven-run testbench with 99.9% line and 99.1% branch coverage and every drawn mutant caught, the RTL's
assertions in all eleven runs, the constraints of both modes, the flow from synthesis to GDS at the
outline of 52%, the full sign-off with nothing pending, and the hand-off views with their check.
For release 1.1: the crossing patch and the twelfth run (`eco/`), the ECO flow on the released
layout, the ECO's own sign-off configuration with its frozen table, targets and planted fault, and the
sign-off of both levels side by side.

Nothing is pending in `signoff/pending`.

Weak points, written down so that they are not mistaken for closed:

- Release 1.1 asks the top to hold `rst_n` low for at least four `hclk` cycles while `hclk` runs, at
  power-up and after scan too (`doc/integration.rst`).
- The ECO chooses what to copy by comparing the two synthesized netlists in 2,048 random patterns;
  the final netlist is then proved by the sign-off's equiv check. A formal run of the equivalence
  tool on the ECO's netlist ended inconclusive and is not used.
- Registers whose reset the ECO changed keep their release names, type suffix included.
- A mix of two register sets can't appear in zero-delay simulation, so the bench sees release 1.0's
  fault as a lost or stale set; the crossing model's invariant is checked in simulation by an RTL
  assertion. `state_crossing` accepts any whole register state written during a burst for a bin drawn
  at once, and has no fabric reset that starts after a core reset while the resend is in flight.
- The ECO flow can't add a clock gate or remove an endpoint that is not a register.
- Hold has 11 ps of margin at FF (11.0 ps in r10, on a released path that the ECO's repair may not
  touch; 11.4 ps on scan links in r9).
- Dispatch backpressure is a quad held at the port. With the port register empty, `disp_ready` low
  stalls nothing, so that `disp_valid` never waits for `disp_ready`; the freeze within three cycles
  counts from a refused quad, not from `disp_ready` falling alone (`doc/spec.rst`, stall).
- The sign-off DRC deck samples 90 of the die's 450 windows.
- The sign-off's RTL check is not a full proof: 526 of 35,267 compare points, at the register files'
  read and write enables, rest on 20,000 random cycles.
- IR drop is taken with ideal supplies over the M9 pins, not at bump positions.
- The equivalence check that CI runs on the placed netlist uses weakened settings (`tools/README.rst`);
  the sign-off's own equivalence and RTL checks passed in full on r9 and on r10.
- A guard in `rop_color` for a reorder entry of a fourth kind can't be reached from the ports, so a
  mutant there would survive if it is drawn.
- The assertion runs in CI draw their own random stimulus, so they are not the same cycles as the
  sign-off bench's runs.
- The timing models are checked on a sample of 61 ports, and `rst_n` is left out of that comparison
  (`doc/integration.rst`).

## Release 1.1 and release 1.0

Release 1.1 changes the block's behaviour only in the state crossing, and its ports, pins, outline,
placement and clock tree are 1.0's (the ECO's frozen check). It adds one requirement for the top: hold
`rst_n` low for at least four `hclk` cycles while `hclk` runs, and it drops 1.0's rule that `clk` be
faster than `hclk`. Its views passed the same check as 1.0's, the timing models within 2.18 ps of flat
timing.

The top owner takes these views from `build/limmat_rop_eco1/views/` for release 1.1, written by
`make release` from a clean checkout, which signs both levels off first. Release 1.0's views come the
same way from `build/limmat_rop/views/` with `make views`:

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
From a clean clone with an empty HOME it took 18 minutes on 4 cores (24 steps, commit a40841c).

`make signoff` rebuilds both levels from a clean checkout: release 1.0's layout to GDS, then the ECO
on it (`make eco`). It then signs the two off side by side, four threads each: the sign-off command in
full with `signoff/limmat_rop.toml` and with `signoff/limmat_rop_eco1.toml`, and the project's own
checks on each level's layout: scan shift through every chain, floorplan and utilization over the L,
clock skew and insertion delay, the cell mix with the SLVT share, and the four-state check on the
final netlist. It takes about 80 minutes on 8 cores. `make views` writes the hand-off views of 1.0
into `build/limmat_rop/views/` and checks them (see above). `make release` runs `make signoff`, then,
on the ECO's layout, the sign-off command's release bars beside the views with their check and the
check's test on broken views. `make eco` runs the ECO alone: it applies `eco/rtl.patch` and
`eco/tb.patch` to a copy under `build/limmat_rop_eco1/src`, synthesizes it, and brings the changed
cones into 1.0's routed database in four stages, in about 3 minutes (`doc/eco.rst`). `make timing-excerpt` quotes a sign-off run's worst
paths and times the four timing risks, `make congestion-map` draws the global route's congestion, and
`make layout-picture RUN=rN` draws the layout by unit (`make eco-picture RUN=rN` with the ECO's cells
ringed). `make model` runs the Murphi models outside CI (package `rumur`). The build folder is best a link to a folder under /var/cache.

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
- [doc/eco.rst](doc/eco.rst): the release 1.1 ECO plan
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [runs/runs.rst](runs/runs.rst): the layout runs, with a record of each run that decided something
