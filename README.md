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
stage. It is drawn by `make picture`; the routed layout is `runs/routed.png`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which adds only run records and this text to commit 5549ca2. Its final
database was built in a fresh clone from an empty build folder, first at commit 4745dfb. The stages whose inputs
later commits changed were then rebuilt by make at 541dc1d (clock tree onward) and 27e700a (routed timing repair),
and `make signoff SIGNOFF_FLAGS=--record` ran at 27e700a, so every stage's inputs are those of 27e700a. The later
commits change only documents and run records, which no stage reads. On that database `signoff run` gave SIGNOFF
PASS in `func`, `bist` and `shift` at SS, TT and FF, the project's own checks passed, the hand-off views were
written and read back with no fault, and `signoff run --release` then passed with the recorded figures compared
(*Release run*, `runs/release.rst`). `signoff/pending` is empty.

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

The RTL is frozen at commit 54345cc. Later RTL changes need a reason from a report, a review or a failing test. The
outline is frozen with it: a die of 253.80 x 126.90 um around a core of 454 rows.

## Use

The required tools are `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (ORFS,
`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of ORFS.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants, the flow through detailed placement with scan stitched, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make synth` | synthesis (ORFS, synthesis only) |
| `make floorplan` | floorplan, pins, taps and power grid |
| `make place` | scan replacement, global placement, scan stitching, detailed placement, placed timing in every mode at SS and FF, and the layout picture |
| `make cts`, `make global-route`, `make route` | clock tree with setup and hold repair, global route with repair, and detailed routing with fill |
| `make eco` | the routed repair stage (`6_1_eco`): scan port buffers, setup, slew and hold repair in both modes, then the whole design routed again; and the routed timing repair (`6_final`): threshold-voltage swaps for the last setup and hold misses, which leave the wiring as it is |
| `make gds`, `make views` | the GDS stream, and the hand-off views: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of each mode at SS and FF, and the pin placement file |
| `make views-read-back` | each view read back as chip integration would, and compared with the database (`runs/views.rst`) |
| `make picture` | the floorplan picture by unit, `doc/floorplan.png`, from the final database |
| `make own-checks` | the project's own checks: BIST and scan shift simulations on the netlist, four-state simulation, SLVT share and collar logic levels |
| `make signoff` | every stage from the checkout to GDS, the views and their read-back, `signoff run` and the own checks (about 1.5 hours from an empty build; outside CI); `SIGNOFF_FLAGS=--record` records the figures |
| `signoff run signoff/tessellator_backend.toml --release` | the release bars on the built database, with nothing open and the recorded figures compared |
| `signoff run signoff/tessellator_backend.toml --only lock,design,bench` | the bench on the RTL |

Each stage writes its database to `build/tessellator_backend/` and is redone only when the content of its inputs
changes. `NUM_CORES` sets the thread count up to global route (6 by default); detailed routing and the repair stage
run at 10, the routed timing repair at 6. The placer and router split their work by thread, so a stage repeats
exactly only at the same count. Two runs of the clock tree stage from one database gave identical results, and a
clean build's scan stitch database equals the working build's (`runs/clean_build.rst`). A stage's content stamp
holds the paths of its inputs as well as their content, so a checkout in another folder rebuilds from synthesis.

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
