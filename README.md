# Limmat-ROP

Limmat-ROP is the raster and output-merge slice of a phone GPU. It takes screen-space triangles for
one 64x64-pixel bin at a time, rasterizes them into 2x2 quads, tests depth before shading, sends the
visible quads to the shader cluster, puts the shaded quads back into issue order, blends them into
an on-chip color buffer and writes each finished bin to the L2 over AXI4. One slice retires one quad
per cycle. The block is hardened flat on ASAP7, with ten SRAM macros in an L-shaped outline of 297.0
x 148.5 um whose northeast 148.5 x 74.25 um is left for the texture unit. Release 1.3 runs at 1.0
GHz with 50,638 placed cells; release 1.4, the faster bin's speed grade, runs the same design at
1.1 GHz with 51,319.

![Layout of limmat_rop release 1.4, run r13e: macros, cells by unit, pins by interface](runs/layout_r13.png)

Release 1.4 (layout run r13, commit fcf59f7, tag v1.4) is the newest release. It is release 1.3's
design, with its RTL, testbench and patches unchanged, laid out again for a core period of 909 ps as
the level `limmat_rop_fast`, in release 1.0's outline with the same ports, pin shapes and pin order,
so that the top's floorplan does not change. One `make release FAST_SIGNOFF_ARGS=--record` from a
clean checkout of that commit signed off all five levels, passed the release bars on release
1.4's layout and made its views, which passed their check (`runs/release_1_4.rst`). Release 1.3 (layout run r12, commit 200b921, tag v1.3) stays
the release for the 1.0 GHz bin. Every release, its sign-off and its weak points are described in
[doc/releases.rst](doc/releases.rst).

## Targets and results

Release 1.4's figures come from layout run r13e, signed off in the release run from a clean checkout
of commit fcf59f7 and recorded in `runs/signoff.csv` as `limmat_rop_fast`. A second release run, from
a clean checkout of bf8341a, gave every level's recorded figures again
(`runs/release_1_4_checks.rst`). Its limits are the specification's with the core clock at 909 ps,
the crossings bounded by one core period, the port budgets in ps as at 1.0 GHz and the macros' power
scaled with the clock. Slack, power and IR drop
rest on the SRAMs' typical-only views, so paths through a macro are estimates. The earlier releases'
figures are in [doc/releases.rst](doc/releases.rst).

| Target | Specification or goal | Release 1.4 (r13e) |
|---|---|---|
| Core clock | 909 ps (1.1 GHz) at SS (0.63 V, 100 C), 5% OCV | setup +45.5 ps at SS (goal 30 ps), TNS 0, both modes; TT +135.4 ps, FF +179.4 ps |
| Hold | met at FF | +12.5 ps at FF (goal 8 ps) |
| Power | at most 71.5 mW (release 1.2's 65.0 mW scaled with the clock) | 68.76 mW (macros 55.00 mW, leakage 1.37 mW) |
| Workload | at most 24,300 ns on the final netlist | 26,593 cycles, 24,199.7 ns |
| Cell area | at most 8,450 um2 | 8,041.9 um2 |
| Same function | release 1.3's RTL, bench and patches; four blend lanes | no RTL change; 4 lanes; bench 16 of 16, both planted faults caught |
| Frozen for the top | release 1.3's ports, pins, pin order and outline | frozen 4 of 4 against release 1.3's final layout |
| Fabric clock | 400 MHz, asynchronous | timed with the crossings bounded at 909 ps; crossings check passes |
| Uncertainty | 30 ps setup, 8 ps hold | as specified; sdc check passes |
| Port budgets | prim 550 ps, disp and shd 400 ps, axi 500 ps, AHB 1.25 ns | as specified, from the mean clock arrival; port skew 37.9 ps of the 45.5 ps allowed |
| Clock insertion for the top | timed again by the faster bin's top, given in the integration notes | `clk` +1.7 ps at SS, +0.7 ps at FF against release 1.3; `hclk` -8.6 and -10.5 ps |
| Modes | functional, scan shift at 100 MHz | both timed at SS, TT and FF (42 of 42 slack items) |
| Full scan and clock gating | throughout | 16 chains, every flop but the reset synchronizer's and the 40 spare flops; 13 macro clock pins through their gates |
| Size | about 50,000 placed cells, ten macros | 51,319 placed cells, 520 of them spares |
| Outline | 52% starting utilization, die at most 44,105 um2 | 1.0's outline, 44,104.5 um2; 52.08% at the floorplan |
| SLVT share | at most 28% of cells | 15.5% |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; grid to M9 |
| Static IR drop | at most 3% per rail | 2.24% at 68.76 mW |
| Stall and broadcast | closed with no multicycle or false path | no exception on either |
| In-bin fill rate | at least 90% of the lanes' peak | 96.6% |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock set, LVS clean, 0 router violations |

A top for the faster bin takes release 1.4's views from `build/limmat_rop_fast/views/`, which
`make release` writes and checks. They have release 1.3's footprint and pins, and new timing models,
whose arcs against release 1.3's are in the integration notes. A top for the 1.0 GHz bin keeps
release 1.3's views, which `make release` also writes from release 1.3's own constraints, to
`build/limmat_rop_eco2/views/`, and checks. The files are listed in [doc/releases.rst](doc/releases.rst), and how to place the block,
feed its grid and use the models is in [doc/integration.rst](doc/integration.rst).

## Closed and open

Closed:

- The specification and the review tables, with the six cases of the second review, the ten findings
  on the floorplan at 148.50 um, the six on the 1.1 crossing, the six plus nine on the release 1.2
  plan, release 1.3's findings on the plan (Q1 to Q5) and on the testbench (T1 to T4), and release
  1.4's on its plan (G1 to G8) ([doc/design_review.rst](doc/design_review.rst)).
- The Murphi models of the reorder protocol, the stall pipeline and the state crossing.
- The RTL, the reference model and the testbench (twelve runs, 99.9% line and 99.1% branch coverage,
  every drawn mutant caught), with the RTL's assertions on in every run.
- The constraints of both modes, and the flow from synthesis to GDS at the outline of 52%.
- The full sign-off of all five levels, and the hand-off views with their check.
- Each later release's change with its planted fault, its own checks and the comparison of its
  timing models with the release before, and release 1.3's search of every counter, pointer and
  bound for a lost carry, which found no other ([doc/carry_search.rst](doc/carry_search.rst)).
- Release 1.4's speed grade: its budgets, groups and flavour plan in the specification, its
  constraints with 909 ps bounds and true reasons, its own stage scripts, and its sign-off with both
  planted faults caught.

Nothing is pending in `signoff/pending`.

Weak points of release 1.4, written down so that they are not mistaken for closed. Those of the
earlier releases that hold only for them (the lost color clear in releases 1.0 to 1.2, release 1.3's
spare gate 69 um from its logic, and more) are listed with each release in
[doc/releases.rst](doc/releases.rst).

- Port skew is 37.9 ps at SS of the 45.5 ps allowed, against 16.2 ps in release 1.3.
- The bench's clock runs at 910 ps, since its time precision is 1 ps: sign-off reads the workload
  time 0.1% long and power about 0.1% low.
- The flow's margins, 15 ps of setup over the goal in the flavour stage and 6 ps of extra hold repair
  on `hclk`, come from the gap between the flow's timing and sign-off's on one layout (r13d).
- The macro gates are hung by slack read on placement estimates before repair; for depth slice 1 no
  net left 60 ps, and its gate took the net with the most estimated slack (+1.4 ps).
- SLVT stays on cells of paths that end with 45 to 60 ps, and the flavour stage judges each swap by
  its own cell's pins.
- Hold has 12.5 ps of margin at FF, on input port paths that the flow's own extraction reads lower
  than sign-off.
- `make signoff`'s memory budget of 20 GB a level rests on one release run, where five sign-offs at
  three threads each ran a 48 GB machine out of memory; the lowest free memory with two at a time
  was 20 GB.
- CI's `fast-bench` step runs the level's bench with coverage and mutants, and leaves its planted
  faults to `make signoff`.
- The views' fast-corner timing model is named `limmat_rop_fast.lib`, as for every release, which
  reads like the level's name.
- `make release` at tag v1.4 writes release 1.3's views with release 1.4's constraints at 909 ps;
  the 1.0 GHz bin's constraints come from `make release` at commit c7e88b7 or later
  (`runs/release_1_4_checks.rst`).
- The stage scripts in `flow/fast/` repeat much of release 1.2's in `flow/lp/`, and those repeat
  parts of release 1.0's; the released ones stay byte for byte.
- From release 1.3's design: the testbench gaps T2, T3 and T4 of release 1.3's review; a macro clock
  gate left open is seen only by the wrapper assertions; a guard in `rop_color` that the ports can't
  reach; with the dispatch port register empty, `disp_ready` low stalls nothing
  ([doc/spec.rst](doc/spec.rst), stall).
- From release 1.1: the top holds `rst_n` low for at least four `hclk` cycles while `hclk` runs; the
  bench sees the crossing fault only as a lost or stale set; the registers whose reset the ECO
  changed keep their release names.
- From sign-off and its inputs: the SRAMs' typical-only views; the DRC deck samples 90 of the die's
  450 windows; the RTL check's compare points at the register files' enables rest on 20,000 random
  cycles; IR drop is taken with ideal supplies over the M9 pins; the timing models are checked on 61
  sampled ports, without `rst_n`.
- CI's equivalence checks on release 1.0's placed netlist and release 1.4's stitched netlist use
  weakened settings ([tools/README.rst](tools/README.rst)), and its assertion runs draw their own
  stimulus; the sign-off's own equivalence, RTL and bench checks run in full.
- CI proves no netlist of releases 1.1 to 1.3, and holds only release 1.0's and release 1.4's
  placements to the floorplan and scan targets; the later levels' own checks run in `make signoff`.
- The equivalence proof's test on a changed netlist of release 1.4 (`make test-fast-equiv`) takes
  about five minutes on four threads and runs outside CI.
- CI alone on 15 cores took 19.8 minutes, so its aim of 20 has about 10 s of margin; the fast lane,
  with release 1.4's flow to the stitch, its proof and its bench, sets it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the tool versions and makes the patched source copies, then runs four lanes side by side,
each on its own CPUs with its own log under `build/ci` (`ci.mk`):

- flow: release 1.0 through placement, equivalence of the placed netlist with the RTL, the early
  sign-off and the floorplan check, then on to the GDS with the tests of the project's own scripts,
  each on its bad input, and release 1.1's ECO on the GDS with its endpoint check and that check's
  test;
- lp: release 1.2 through placement with the early sign-off and the test of its scan check, then its
  twelve runs with coverage and mutants and again with the assertions on, with a test that the depth
  gate's fault fails them;
- fast: release 1.4 through placement at 909 ps with the early sign-off, on through its clock tree
  to the stitch of its chains, equivalence of that netlist with release 1.4's patched RTL, the
  floorplan and scan check on that database and the check's test on three broken inputs, then its
  twelve runs with coverage and mutants;
- bench: release 1.0's testbench with coverage and mutants through the sign-off command, the
  four-state check after reset and the eleven runs with the RTL's assertions on, then those of
  releases 1.1 and 1.3, with a test that a known fault fails them (release 1.0's crossing for
  release 1.1, and for release 1.3 release 1.2's RTL, which must fail `bin_order` on bin 28).

On the machine's 15 cores the lanes take 4, 3, 3 and 5 of them. CI from a clean clone of commit
ae96fb3 with an empty HOME, alone on the machine, passed its 42 steps in 19.8 minutes (1,189 s), the
lanes ending after 16.8 to 19.7 minutes, within the aim of 20 but with little to spare; the fast lane
is the longest. A run beside a release run took 46 minutes on 8 cores
(`runs/release_1_4_checks.rst`). Release 1.3's change and release
1.4's layout past the stitch need routed layouts and run in `make signoff`.

`make signoff` rebuilds all five levels from a clean checkout: release 1.0's layout to GDS, the ECO
on it (`make eco`), release 1.2's own layout (`make lp-gds`), release 1.3's change on it
(`make eco2`) and release 1.4's own layout (`make fast-gds`). It then signs the five off side by
side, as many at a time as the machine's memory allows at 20 GB each (`SIGNOFF_LEVEL_GB`), with its
cores shared among them (`SIGNOFF_PARALLEL`, `SIGNOFF_JOBS`): two at a time with seven threads each
on 15 cores and 48 GB. Each level gets the sign-off command in full with its configuration in
`signoff/`, and the project's own checks on its layout: scan shift through every chain, floorplan
and utilization over the L, clock skew and insertion delay (for releases 1.2 and 1.3 also against
release 1.1's at the port registers), the macro clock pins through their gates (releases 1.2 to
1.4), the spare cells used and unused (releases 1.3 and 1.4), the cell mix with the SLVT share, and
the four-state check on the final netlist. `make signoff-lp`, `make signoff-eco2` and
`make signoff-fast` sign off one of the later levels alone.

`make release` runs `make signoff`, then, on release 1.4's layout, the sign-off command's release
bars beside the views with their check, the check's test on broken views, and the comparison of the
timing models with release 1.3's (`make compare-views-fast`).

`make timing-excerpt` quotes a sign-off run's worst paths and times the four timing risks
(`make fast-timing-excerpt` adds release 1.4's groups), `make census` counts a layout's cells, area
and power by class, `make fast-flavours` counts release 1.4's flavours by unit, `make fast-port-clocks`
measures its port registers' clock against release 1.3's, `make congestion-map` draws the global
route's congestion, and `make layout-picture RUN=rN` draws the layout by unit (`make eco-picture`,
`make lp-picture`, `make eco2-picture` and `make fast-picture` for the later releases). `make model`
runs the Murphi models outside CI (package `rumur`). The build folder is best a link to a folder
under /var/cache.

The design is flat, so the sign-off's flat timing across a hierarchy does not apply.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`, and only its SIGNOFF PASS
counts as signed off. `make ci`, `make signoff` and `make release` need it. The tools that run
synthesis, layout, simulation and equivalence, their versions and the steps that each runs are
listed in [tools/README.rst](tools/README.rst), and `make tool-versions`, the first step of
`make ci`, fails if an installed one differs. The flow also needs the ASAP7 platform under
`$FLOW_HOME`. `.ci/run` installs the distribution's packages that the checks use (Verilator,
`taskset` and Python's NumPy among them) where they are missing, and stops when the platform is
missing. Verilator, OpenROAD, KLayout and `rumur` are the open tools that the flow and the checks
also use.

## Documents

- [doc/index.rst](doc/index.rst): the specification, interface, integration notes, reviews and
  plans, with what each holds
- [doc/releases.rst](doc/releases.rst): the release notes, one section for each release
- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/runs.rst](runs/runs.rst): the layout runs, with a record of each run that decided something
- [tools/README.rst](tools/README.rst): the tools and the steps each runs
