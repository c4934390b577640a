# Becalm-TES tessellator back end

`tessellator_backend` is the back end of a desktop GPU's tessellator. It takes domain points from the point
generator and patch descriptors from the hull stage, evaluates and snaps each new vertex, reuses vertices through a
hashed cache, and sets up the three edges, depths and bounding box of every triangle for the rasterizer. It is one
flat ASAP7 block with 21 SRAM macros, memory BIST on every macro and full scan, at 943 ps (1.06 GHz) at the slow
corner. The specification is `doc/specification.rst` and the port and register reference is `doc/interface.rst`.

![floorplan by unit](doc/floorplan.png)

The picture shows the final database with its standard cells coloured by unit and the macros outlined: the
sixteen vertex-bank macros (B0 to B7, low and high halves) in the north-west, the patch table in the centre of the
north edge and the four row-buffer halves (R0, R1) in the north-east. Points and patches enter along the south edge,
triangles leave along its east half, and the APB and test pins sit on the north edge. The arrows follow the data
from the point input through the lookup, the evaluator and snapper, and assembly and edge setup to the output
stage. Spare groups are drawn in cyan and the metal revision pairs in yellow. It is drawn by `make picture`. The routed layout with its routing density is `runs/routed.png`, and the
global-route congestion map is `runs/congestion.png`.

## Release 1.2

Release 1.2 puts spare cells and a metal-programmable revision into the base, so a function fix can be made in metal
alone after the base layers are built, and software can tell a metal revision from the base. It also mends six
function faults at the resets, the offset, the BIST register, the BIST rerun and the latency credit, derates the
macros' setup checks at the slow corner and names the reserved port bits exactly. ID still reads 0x7E550100.

Release 1.2 is the commit that adds this text, and its stage inputs are those of commit f4d22c4. A clean clone of
f4d22c4, built from an empty build folder by one `make signoff SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS in `func`,
`bist` and `shift` at SS, TT and FF with 28 checks passed, and the project's own checks and the views' read-back
passed. `signoff run --release` then gave SIGNOFF PASS on that database, 30 checks passed, the lock and the
recorded figures among them (*Release 1.2*, Clean build of f4d22c4, `runs/release_1_2.rst`). The build took 2 hours
53 minutes on this machine (15 cores, 48 GiB).

Function, in commits 4831628 and ba9030c, with a bench check for each fault that fails before it (*Function faults
mended in release 1.2*, `runs/function_faults.rst`):

* when both resets are asserted, the core takes the APB reset from the pin through a synchronizer of its own, so it
  never keeps an offset sent before the APB reset;
* a FIRST point takes the offset held at its transfer, also when it waits for its descriptor;
* a second credit count, the backlog, holds the latency bound of 18 cycles for bursts after idle with one edge setup
  unit. The throughput stays at 0.9891 with two and three units and is 0.5957 with one. `make bench-edge-units` runs
  the whole bench with one and with three units;
* a BIST start after an APB reset gets a test of its own, and a start refused with `apb_slverr` has no effect;
* a core reset during a BIST test gives one test after the release, also when the reset ends before the APB side
  sees it, since the core forgets a test's request only at an APB reset. The test takes 2,579 cycles.

Layout and sign-off settings:

* each mode derates the macros' setup checks by the same late ratio as their delays (50 ps of setup becomes 76.1 ps
  at SS);
* the structure allowances name `point_data[60]` to `[63]`, `patch_data[246]` to `[255]` and `triangle_data[470]` to
  `[511]`, so no functional bit is waived;
* the routed repair moves the farther half of the loads of a net of more than 16 loads, whose slew over 230 ps comes
  mostly from the wire, behind a buffer of their own before it reroutes the design;
* the port balance sizes each new stage until its register's clock slew is within 60 ps at SS, measures every port
  register before adding stages, and hangs at most 16 stages on one level in a round. It runs in the clock tree
  stage only; the routed repair measures the port registers and adds no stage;
* the last stage puts a repeater beside each register clock pin over 65 ps of clock slew at SS and routes only the
  changed nets. A hold miss that no data cell or launching scan cell can take takes a slower variant of a clock cell
  above the launching register that the capturing one does not share, or else of the launching register itself; an
  endpoint still below 0 ps gets a delay cell ahead of it (ahead of the collar mux for a macro pin), routed around
  every other wire. In this build the register swaps closed every miss and no delay cell was needed;
* the clock tree's gate balance runs until no gate moves, up to 20 rounds, and a gate that a move takes across its
  target stays;
* the low byte of ID is the metal revision, 0 in the base, from tie-high and tie-low pairs beside the APB block
  (`rtl/metal_revision.sv`);
* a spare stage (2_6_spares) places 78 spare groups FIRM and dont_touch before global placement (*Spare cells of
  release 1.2*, `runs/spares.rst`). `make check-spares` measures them and holds every spare unchanged;
* the metal-only ECO stage, `make eco-NAME` (`flow/eco.mk`, `flow/scripts/metal_eco.tcl`), edits only connections
  and spare cells of the base's final database. Its trial, a spare inverter pair ahead of `offset_y[4]`
  (`eco/trial_inverter_pair.tcl`, outside the build and CI), runs on the base of commit f4d22c4, where a whole
  sign-off run of its configuration gave SIGNOFF PASS, `frozen`, `equiv`, `routing`, `drc`, `lvs` and `slack` among
  its 30 passed checks (*Metal-only ECO trial*, `runs/eco_trial.rst`).

The clean build of f4d22c4 against the targets, each from its sign-off run or, where named, the project's scripts
and the flow's own reports on the same database. Figures that touch the macros rest on their typical-only views and
are estimates.

| target | measured, clean build of f4d22c4 | result |
|---|---|---|
| SIGNOFF PASS in func, bist and shift at SS, TT and FF | SIGNOFF PASS, 28 checks passed, none open | met |
| setup at SS at least 0, hold at FF at least 0 in every mode | +10.1 ps; hold at FF +2.7 ps in func and bist, +2.9 ps in shift | met |
| port skew within 47.15 ps | 36.8 ps at SS (36.9 ps in shift) | met |
| `clk` skew at most 60 ps at SS, mean insertion at most 312.7 ps | the sign-off run's skew figure 76.3 ps (one figure, no corner given), mean insertion 308.4 ps at SS | skew missed; insertion met |
| clock slew at most 60 ps | 56.6 ps at TT | met |
| IR drop at most 2.5% | 1.94% | met |
| SLVT at most 35% | 0.7% (519 of 77,729 standard cells, the own check's count) | met |
| own checks and the views' read-back | passed, `make bench-edge-units` among them (every run with one and with three units) | met |
| overflow 0 at global route | 0 | met |
| hold cells within 2% of 1.1 (1,915), and 1,500 | 1,725 (1,307 logic, 399 scan SI, 19 collar mux inputs; `make clock-trace`) | 1,915 met; 1,500 missed |
| standard-cell area within 2% of 10,578 um2, spares apart | 10,645.5 um2 (+0.64%) | met |
| spares within 20 um, 1 to 2% of the area | 18.9 um, 1.47% (156.9 um2), none changed | met |
| wire length within 2% of 493,070 um | 499,647 um (+1.3%) | met |
| power at TT within 2% of 189.34 mW | 190.91 mW (+0.8%), of it 8.01 mW in the clock network | met |

The function figures of this build's bench are those of release 1.2: throughput 0.9891, a BIST test of 2,579 cycles.

Open, and listed in signoff/pending: the hold cells, 1,725 against 1,500, of which the clock trace of this build
counts 252 not needed at sign-off and 312 kept only by the routed repair's 10 ps margin; and the sign-off skew
figure, 76.3 ps against 60 ps (the trace reads 81.0 ps over the `clk` registers at SS). Also open: the
per-register port stages of the clock tree stage; the seven surviving mutants (`runs/mutants.rst`); DRC on a sample
of the die's windows (the sign-off command's sampling); no LVS deck or antenna rules in the kit.

## Release 1.1

Release 1.1 recovers hold cells, clock skew and power in the clock tree and the hold repair, at their cause, with
the RTL still frozen at 54345cc and the testbench and its cases as in release 1.0. It is the commit that adds this
text, and its stage inputs are those of commit 1e115ab. A clean clone of 1e115ab, built from an empty build folder
by one `make signoff SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS in `func`, `bist` and `shift` at SS, TT and FF, the
project's own checks and the views' read-back passed, and `signoff run --release` then passed on that database
(*Release 1.1*, `runs/release_1_1.rst`). The build took 2 hours 0 minutes on this machine (15 cores, 48 GiB), with
a second clean build running beside it.

The changes follow the trace of release 1.0 (*Clock and hold-cell trace of release 1.0*, `runs/clock_trace.rst`):

* the clock tree builder's delay buffers clocked whole clusters of clock gates alike, so the gated branches spread
  over 107 ps at SS. Each clock gate now moves along the buffer levels above it, with up to two delay stages of its
  own, until its registers' mean arrival is within 10 ps of a target set once; only the furthest gate on each
  feeding net moves in a round, since gates moved together swung from early to late (*Clock tree and hold repair
  for release 1.1*, `runs/clock_tree_1_1.rst`);
* that balance rests on placement estimates, and on the routed clock of 5809471 the registers still spread over
  75.5 ps. The routed timing repair now opens with a clock pass: the clock buffers and gates above the latest and the
  earliest registers take the kit's faster or slower threshold variants, which share every pin and shape, so no wire
  moves; a swap stays only where the spread falls and setup and hold keep their margins (13 swaps, 75.5 to 54.7 ps);
* every hold cell of 1.0 was a `BUFx2` in RVT at 11 to 16 ps. The hold repair now offers the kit's delay cells
  first (nearly all `HB4xp67` in RVT), gives a delay cell that breaks the slew target a buffer's drive, and repairs
  slew after hold;
* the 10 ps hold margin kept 642 cells that sign-off did not need. The margin is now 0 at the clock tree, 5 ps at
  global route and 10 ps in the routed repair, where the parasitics are extracted;
* `-balance_levels` is obsolete in the installed tree builder (CTS-0132) and is no longer given; the clock tree
  stage repairs slew after the chain order, and ends with no data net within 20 ps of the limit (285.3 ps worst);
* content stamps name their inputs relative to the checkout, and `runs/routed.png` (1,600 pixels, macros, power
  straps and routing density) and `runs/congestion.png` (global route) replace the 1.0 picture.

| figure | 1.0 (27e700a) | gate balance only (5809471) | 1.1 (1e115ab) | target of 1.1 |
|---|---|---|---|---|
| `clk` skew over the registers, func, SS / TT / FF | 107.5 / 78.9 / 63.7 ps | 75.5 / 57.0 / 46.8 ps | 54.7 / 40.9 / 39.1 ps | at most 60 ps at SS: met |
| `clk` mean insertion, SS / TT / FF | 312.7 / 232.7 / 187.6 ps | 304.7 / 226.0 / 181.8 ps | 304.6 / 226.0 / 181.8 ps | at most 312.7 ps at SS: met |
| macro clock pins, SS, late arrival (trace) | 323.7 to 371.4 ps | 317.1 to 364.6 ps | 317.1 to 364.6 ps | reported |
| hold cells (logic, scan SI, collar mux inputs, macro inputs) | 3,154 (2,550, 487, 109, 8) | 1,877 (1,440, 405, 32, 0) | 1,877 (1,440, 405, 32, 0) | at most 1,500: missed |
| standard-cell area | 10,615.1 um2 | 10,578.4 um2 | 10,578.4 um2 | below 1.0: met |
| power at TT, of it the clock network | 189.346 mW, 6.40 mW | 189.333 mW, 6.49 mW | 189.338 mW, 6.50 mW | below 1.0: met, by 0.008 mW |
| setup at SS | +10.0 ps | +10.4 ps | +10.2 ps | at least 0 |
| hold at FF, func / bist / shift | +5.1 / +5.1 / +5.1 ps | +5.0 / +5.0 / +5.0 ps | +5.0 / +5.0 / +5.0 ps | at least 0 |
| port registers from the mean arrival | 29.3 ps | 22.2 ps | 22.1 ps | within 47.15 ps |
| cells placed, SLVT share | 77,315, 0.9% | 76,078, 1.0% (741) | 76,078, 1.0% (749) | at most 35% SLVT |
| wire length | 495,569 um | 493,070 um | 493,070 um | |
| worst data slew, clock pin slew | 281.6 ps, 40.5 ps | 279.9 ps, 34.6 ps | 279.9 ps, 34.6 ps | 320 ps, 60 ps |
| static IR drop | 1.94% | 1.94% | 1.94% | at most 2.5% |

Every figure is the sign-off run's on the clean build named in its column, but for the hold cells and the macro
pins (`make clock-trace`) and the SLVT share (`make own-checks`) on the same databases. Those that involve the macros
rest on their typical-only Liberty and are estimates; the macros draw 164.7 mW of the power in each column.

One target is missed after the designed runs of *Clock tree and hold repair for release 1.1* and the routed clock
balance: 1,877 hold cells against 1,500. The delay cells, the margins and the smaller skew took them from 3,154. The
trace of the 1.1 database counts 809 of the rest as needed only by the routed repair's 10 ps margin and 232 as not
needed at sign-off,
so that margin, which guards the final hold at FF (+5.0 ps) against the reroute of the routed repair, now sets the
count. The routed clock balance comes after the hold repair and leaves the count as it was. Taking cells out of the
routed database was tried on release 1.0 and found 4 of 1,744 cells removable at a 15 ps margin. The power target is
met by a margin (0.008 mW) far below the estimate's accuracy, and the clock network draws 0.10 mW more than in 1.0.

Open, and not blocking the release: the seven surviving mutants (`runs/mutants.rst`), DRC on 68 of the die's 338
windows (the sign-off command's sampling), no LVS deck or antenna rules in the kit, and output early arrivals in the
timing models optimistic by up to 17.5 ps at SS (*Tessellator back end integration*).

## Release 1.0

Release 1.0 is commit 6837204. No tag marks it in the repository. It adds only run records and this text to
commit 5549ca2, and every stage's inputs are those of commit 27e700a. Its final database was built in a fresh clone
from an empty build folder, first at commit 4745dfb; the stages whose inputs later commits changed were then rebuilt
by make at 541dc1d (clock tree onward) and 27e700a (routed timing repair), and `make signoff
SIGNOFF_FLAGS=--record` ran at 27e700a. To build release 1.0, check out 6837204 in a new folder, link `build/` to
an empty folder and run `make signoff`; a build of this kind on 15 cores took 1 hour 53 minutes and gave the figures
below. On that database `signoff run` gave SIGNOFF PASS in `func`, `bist` and `shift` at SS, TT and FF, the
project's own checks passed, the hand-off views were written and read back with no fault, and `signoff run
--release` then passed with the recorded figures compared (*Release run*, `runs/release.rst`).

Closed for this release:

* the clock tree stage repeats exactly from one input at a fixed thread count, and the scan stitch stage no longer
  depends on memory addresses, so a clean build gives the same databases as the working one;
* data slew and capacitance keep their margin from placement on, and the routed repair keeps 20 ps under the
  specification's 320 ps;
* the scan chains are reordered by clock leaf after the tree, which took the hold cells from 6,651 to 3,154;
* the port registers are balanced against their clock's mean arrival after the tree and on the routed clock nets;
* the hand-off views, the pin placement file and their read-back, the integration notes with the BIST procedure, and
  planted faults that each check is seen to catch.

Open, and not blocking the release:

* 3,154 hold cells against the plan's budget of about 3,000 (2,550 on logic paths, 487 on scan SI pins, 109 ahead of
  the collar muxes, 8 between a write-data mux and its macro);
* seven mutants survive, each shown invisible at the ports (`runs/mutants.rst`);
* DRC is run by the sign-off command on 68 of the die's 338 windows, and the kit has no LVS deck or antenna rules;
* every figure that involves the macros rests on their typical-only Liberty and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, func and bist | 943 ps | WNS +10.0 ps (sign-off, final) | 27e700a, clean build |
| hold, every mode and corner | 0 ps | +5.1 ps at FF (func, bist and shift), +12.6 ps at TT, +20.3 ps at SS | 27e700a, clean build |
| port registers at the mean clock arrival | within 47.15 ps | 29.3 ps (clock skew 107.5 ps, insertion 312.7 ps at SS) | 27e700a, clean build |
| hold cells | about 3,000 | 3,154 (2,550 logic, 487 scan SI, 109 collar mux inputs, 8 macro inputs) | 27e700a, clean build |
| throughput, factor-16 stream | at least 0.98 triangles per cycle | 0.9891 | 27e700a, on the RTL |
| latency, last point to triangle | at most 18 cycles | at most 16 in every bench run | 54345cc |
| BIST, all 21 macros in one pass | at most 4,000 cycles | 2,579 on the RTL and on the final netlist | 27e700a |
| cells | about 50,000 (limit 100,000) | 74,848 at synthesis (63,852 without buffers and ties); 77,315 placed | 27e700a |
| outline | 2:1, long side south | 253.80 x 126.90 um die | 27e700a |
| utilization | 52% at the floorplan | 52.1% at the floorplan, 55.6% final | 27e700a |
| scan | 16 chains within 5% | 16 chains of 539 to 540 cells, 4 lockup latches; shift simulation passes on the final netlist | 27e700a |
| coverage | 90% of lines and branches | 100% and 100% | 27e700a |
| mutants | 85% of 30, 70% of 20 in control | 90% and 80%, 7 survivors listed in `runs/mutants.rst` | 27e700a |
| SLVT share | at most 35% of cells | 0.9% (680 of 77,315 cells) | 27e700a |
| static IR drop | at most 2.5% per rail | 1.94% at 189.3 mW at TT (an estimate: typical-only macro views) | 27e700a |
| worst data slew | 320 ps | 281.6 ps | 27e700a |
| DRC, LVS | clean | clean (DRC on 68 of 338 windows, the sign-off command's sampling) | 27e700a |

The power figure adds to each macro's own Liberty power the specification's figure for it (2 mW for a register file,
5 mW for the patch table), so the macros count 164.7 mW, of which 45 mW are the specification's figures. The IR drop
is the static drop of that power with ideal supplies on the M9 pin shapes.

The RTL was frozen at commit 54345cc, and the outline with it: a die of 253.80 x 126.90 um around a core of 454 rows.
Later RTL changes have a reason from a report, a review or a failing test: the metal revision (7632c6f) and the
function mends of 4831628.

## Use

The required tools are `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (ORFS,
`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of ORFS.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants, the bench with one and three edge setup units, the four-state simulation of the RTL with its traffic case, the flow through detailed placement with scan stitched, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make synth` | synthesis (ORFS, synthesis only) |
| `make floorplan` | floorplan, pins, taps and power grid |
| `make place` | scan replacement, global placement, scan stitching, detailed placement, placed timing in every mode at SS and FF, and the layout picture |
| `make cts`, `make global-route`, `make route` | clock tree with setup and hold repair, global route with repair, and detailed routing with fill |
| `make eco` | the routed repair stage (`6_1_eco`): scan port buffers, setup, slew and hold repair in both modes, then the whole design routed again; and the routed timing repair (`6_final`): repeaters at register clock pins over 65 ps at SS, threshold-voltage swaps of data cells, clock cells and launching registers for the last setup and hold misses, which leave the wiring as it is, and a delay cell, routed around every other wire, for each hold miss that no swap mends |
| `make gds`, `make views` | the GDS stream, and the hand-off views: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of each mode at SS and FF, and the pin placement file |
| `make views-read-back` | each view read back as chip integration would, and compared with the database (`runs/views.rst`) |
| `make picture` | the floorplan picture by unit, `doc/floorplan.png`, from the final database |
| `make pictures` | the routed picture (macros, power straps, routing density) and the global-route congestion map, into the build folder |
| `make clock-trace` | clock arrivals by branch and every hold cell's worst path, in each mode and corner, on the sign-off run's database and parasitics (`runs/clock_trace.rst`) |
| `make own-checks` | the project's own checks: BIST and scan shift simulations on the netlist, four-state simulation, SLVT share, collar logic levels, the spare report (`make check-spares`) and the bench with one and three edge setup units (`make bench-edge-units`) |
| `make hold-reroute` | hold slack at FF before and after the routed repair's reroute (`runs/hold_reroute.rst`) |
| `make eco-trial` | the metal-only ECO stage with `eco/trial_inverter_pair.tcl` on the base's final database, into `build/eco/trial/` (outside `make signoff`); `signoff run signoff/tessellator_backend_eco_trial.toml` judges it, with the `[frozen]` table |
| `make signoff` | every stage from the checkout to GDS, the views and their read-back, `signoff run` and the own checks (about 3 hours from an empty build on 15 cores; outside CI); `SIGNOFF_FLAGS=--record` records the figures |
| `signoff run signoff/tessellator_backend.toml --release` | the release bars on the built database, with nothing open and the recorded figures compared |
| `signoff run signoff/tessellator_backend.toml --only lock,design,bench` | the bench on the RTL |

Each stage writes its database to `build/tessellator_backend/` and is redone only when the content of its inputs
changes. `NUM_CORES` sets the thread count up to global route (6 by default); detailed routing and the repair stage
run at 10, the routed timing repair at 6. The placer and router split their work by thread, so a stage repeats
exactly only at the same count. Two runs of the clock tree stage from one database gave identical results, and a
clean build's scan stitch database equals the working build's (`runs/clean_build.rst`). A stage's content stamp
names its inputs relative to the checkout, so a checkout in another folder keeps its stamps.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the macros and two kit cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC for each mode (`func`, `bist`, `shift`) |
| `flow/` | the ORFS synthesis settings and the Tcl stages of the flow |
| `tools/` | the floorplan and scan target check, the project's own checks and the scan chain list generator |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes with the BIST map and the hand-off views, the scan chain list (generated), design review |
| `runs/` | run table and records |
