# Becalm-TES tessellator back end

`tessellator_backend` is the back end of a desktop GPU's tessellator. It takes domain points from the point
generator and patch descriptors from the hull stage, evaluates and snaps each new vertex, reuses vertices through a
hashed cache, and sets up the three edges, depths and bounding box of every triangle for the rasterizer. It is one
flat ASAP7 block with 21 SRAM macros, memory BIST on every macro and full scan, at 943 ps (1.06 GHz) at the slow
corner. The specification is `doc/specification.rst` and the port and register reference is `doc/interface.rst`.

![placed layout](runs/placed.png)

The picture shows the placed design: the vertex-cache banks in the west against the north edge, the patch table in
the center and the row-buffer macros in the east, with the port registers along the south edge.

## Status

The RTL is complete at full size, the bench passes, and the flow reaches a detailed-placed database with scan
stitched that meets 943 ps with ideal clocks. A first clock tree and global route ran without overflow and miss setup
by 51 ps (`runs/clock_tree.rst`). On the placed database the project's own checks, and sign-off's crossings and
structure checks, pass. Detailed routing, GDS and the full sign-off run are not done yet, so the design is not signed
off. Every open item stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, func and bist | 943 ps | placed, ideal clock: WNS +1.1 ps, TNS 0 | 54c0901 |
| setup at SS after the clock tree | 943 ps | global route: WNS -51.4 ps, TNS -0.97 ns (an estimate: typical-only macro views) | 9c5b09a |
| hold at FF | 0 ps | global route: WNS -7.5 ps, one endpoint | 9c5b09a |
| hold cells | about 3,000 | 6,663 | 9c5b09a |
| throughput, factor-16 stream | at least 0.98 triangles per cycle | 0.9891 | 9552c14 |
| latency, last point to triangle | at most 18 cycles | at most 16 in every bench run | 9552c14 |
| BIST, all 21 macros in one pass | at most 4,000 cycles | 2,579 | 9552c14 |
| cells | about 50,000 (limit 100,000) | 75,086 at synthesis (64,098 without buffers and ties) | 9552c14 |
| outline | 2:1, long side south | 254.34 x 127.17 um die | 54c0901 |
| utilization at the floorplan | 52% | 51.9% | 54c0901 |
| scan | 16 chains within 5% | 16 chains of 539 to 540 cells, 4 lockup latches | 54c0901 |
| mutants | 85% of 30, 70% of 20 in control | passed, 9 survivors listed in `runs/verification.rst` | 9552c14 |
| SLVT share | at most 35% of cells | 0% on the placed database (no final netlist yet) | 54c0901 |
| static IR drop | at most 2.5% per rail | not measured yet | |

Figures on macro paths rest on the macros' typical-only Liberty, derated as the specification states, and are
estimates.

## Use

The required tools are `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (ORFS,
`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of ORFS.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench and its mutants, the flow through detailed placement with scan stitched, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make synth` | synthesis (ORFS, synthesis only) |
| `make floorplan` | floorplan, pins, taps and power grid |
| `make place` | scan replacement, global placement, scan stitching, detailed placement, placed timing in every mode at SS and FF, and the layout picture |
| `make cts`, `make route`, `make gds` | clock tree with setup and hold repair, global and detailed routing with fill, and the GDS stream (detailed routing and GDS not run yet) |
| `make own-checks` | the project's own checks: BIST and scan shift simulations on the netlist, four-state simulation, SLVT share and collar logic levels (on the placed database until a routed one exists) |
| `signoff run signoff/tessellator_backend.toml --only lock,design,bench` | the bench on the RTL |

Each stage writes its database to `build/tessellator_backend/` and is redone only when the content of its inputs
changes. `NUM_CORES` sets the thread count (4 by default).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the macros and two kit cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC for each mode (`func`, `bist`, `shift`) |
| `flow/` | the ORFS synthesis settings and the Tcl stages of the flow |
| `tools/` | the floorplan and scan target check and the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes with the BIST map, design review |
| `runs/` | run table and records |
