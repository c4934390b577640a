Runs
====

Each row is a run that decided something. Times are in ps. A dash is a figure that the stage does not give.

The RTL was frozen at commit 54345cc, and the die outline (253.80 x 126.90 um) with it. Later RTL changes need a
reason from a report, a review or a failing test: the metal revision (7632c6f) and the five function mends of
4831628 (*Function faults mended in release 1.2*).

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - before 9552c14
     - bench, run ``edges``
     - -
     - -
     - -
     - -
     - -
     - -
     - Latency on triangles with three new edges
   * - 9552c14
     - bench, all eleven runs
     - -
     - -
     - -
     - -
     - -
     - -
     - Latency on triangles with three new edges; Bench, coverage and mutants
   * - 9552c14
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,697 um2 cells, 6,106 um2 macros, 75,086 cells
     - First synthesis and the size parameter
   * - before 9552c14
     - detailed placement
     - -173.7 (func SS)
     - -
     - -6.9 (FF)
     - -
     - -
     - -
     - Placed timing at 943 ps
   * - 54c0901
     - detailed placement, placed timing
     - +1.1 (func and bist SS)
     - 0
     - -9.5 (FF, before the tree)
     - 0 (global route at placement)
     - -
     - 54% utilization of a 250.02 x 122.85 um core
     - Placed timing at 943 ps
   * - 9c5b09a
     - clock tree and global route
     - -51.4 (func SS, after repair)
     - -970
     - -7.5 (FF)
     - 0
     - -
     - 56% utilization, 6,663 hold cells
     - First clock tree and global route
   * - 3db8483
     - clock tree and global route
     - -10.3 (func SS, after repair)
     - -78
     - +7.6 (FF)
     - 0
     - -
     - 56% utilization, 7,008 hold cells
     - First clock tree and global route (second section)
   * - 3db8483
     - detailed route
     - -16.8 (func SS, sign-off)
     - -114 (flow)
     - -81.8 (bist FF, sign-off)
     - 0
     - 0 router violations
     - 56% utilization, 492 mm of wire
     - Detailed routing and the routed repair
   * - f02a86f
     - routed repair stage, stopped in the router (DRT-1231)
     - -
     - -
     - -
     - 0
     - 83 after two router iterations
     - 577 hold buffers, 11 port buffers added
     - Detailed routing and the routed repair
   * - f02a86f
     - whole sign-off run on the detailed route
     - -16.8 (func and bist SS)
     - -114
     - -81.8 (bist FF); func +4.5, shift +4.5
     - 0
     - 0 (DRC and router)
     - 10,887 um2 cells, 56.5% utilization, 1.94% drop
     - First whole sign-off run
   * - e00e357
     - clock tree and global route, third tree
     - -9.0 (func SS, after repair)
     - -
     - +3.6 (FF)
     - 0
     - -
     - 56% utilization, 6,358 hold cells
     - Third clock tree: delay chains and feeders
   * - e00e357
     - detailed route and routed repair stage, whole reroute
     - -19.4 (func SS, flow)
     - -40.1 (flow)
     - +0.9 (FF, flow)
     - 0
     - 0 router violations
     - 6,651 hold cells, 12 port buffers; netlist loop through ``scan_out[5]``
     - Third full pass: detailed route and routed repair
   * - e898497
     - routed repair stage, 30 ps setup margin
     - -16.2 (func SS, flow)
     - -31.5 (flow)
     - -1.5 (FF, flow)
     - 0
     - 0 router violations
     - 6,651 hold cells, 0.7% SLVT
     - Third full pass: detailed route and routed repair
   * - e898497
     - whole sign-off run on the final database
     - -16.2 (func and bist SS)
     - -31.5
     - -1.5 (func and shift FF); bist +4.8
     - 0
     - 0 (DRC and router)
     - 10,845 um2 cells, 56.3% utilization, 1.94% drop, port skew 32.9
     - Sign-off on the routed repair stage
   * - 7ca10e8
     - routed timing repair by threshold-voltage swap (43 cells), on the routed repair stage of e898497
     - +10.1 (func SS, flow)
     - 0.0 (flow)
     - +5.1 (FF, flow)
     - 0
     - wiring unchanged
     - 6,651 hold cells, 0.8% SLVT
     - Routed timing repair by threshold-voltage swap
   * - 7ca10e8
     - whole sign-off run on the final database, ``make signoff``
     - +10.1 (func and bist SS)
     - 0.0
     - +4.8 (bist FF); func and shift +5.1
     - 0
     - 0 (DRC and router)
     - failed only on three stale pending rows
     - Sign-off on the routed timing repair
   * - f6db0ff
     - whole sign-off run on the same database, ``make signoff``, pending file empty
     - +10.1 (func and bist SS)
     - 0.0
     - +4.8 (bist FF); func and shift +5.1
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS; 10,845 um2 cells, 56.3% utilization, 1.94% drop, port skew 32.9
     - Sign-off on the routed timing repair
   * - f6db0ff
     - ``signoff run --release`` on the same database
     - +10.1 (func and bist SS)
     - 0.0
     - +4.8 (bist FF)
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS, 29 checks; record compared
     - Sign-off on the routed timing repair
   * - f6db0ff
     - clean clone built from nothing with ``make signoff`` (clock tree differs from the working build)
     - +10.4 (func SS)
     - 0.0
     - +4.4 (FF)
     - 0
     - 0 (DRC and router)
     - failed data slew: 13 pins at 324.5 ps (limit 320)
     - Clean rebuild and the data-slew margin
   * - df0c41f
     - routed timing repair with the slew pass; whole ``make signoff``
     - +10.1 (func and bist SS)
     - 0.0
     - +4.8 (bist FF); func and shift +5.1
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS; worst data slew 297.7 ps; 578 SLVT cells
     - Sign-off with the data-slew margin
   * - df0c41f
     - ``signoff run --release`` on the same database
     - +10.1 (func and bist SS)
     - 0.0
     - +4.8 (bist FF)
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS, 29 checks; record compared
     - Sign-off with the data-slew margin
   * - 8d043ef
     - clean clone built from an empty folder, ``make signoff``
     - -
     - -
     - -
     - 0
     - 0 (DRC and router)
     - SIGNOFF FAIL: gate-level bench, equivalence, rtl, port skew 57.8 ps
     - Clean builds, Build of 8d043ef
   * - ecbf692
     - equivalence on the clock tree stage's databases step by step
     - -
     - -
     - -
     - -
     - -
     - passes up to the port balance, fails after the chain order step (7 registers)
     - Clean builds, Function
   * - b159f3e
     - clean clone of 4745dfb, stages rebuilt at 541dc1d, ``make signoff``
     - +10.0 (func and bist SS)
     - 0.0
     - -3.3 (FF, one scan hop)
     - 0
     - 0 (DRC and router)
     - SIGNOFF FAIL on slack alone; port skew 29.3 ps; 3,154 hold cells
     - Clean builds, Build of 541dc1d and 27e700a
   * - 27e700a
     - the same clone, routed timing repair rebuilt, ``make signoff SIGNOFF_FLAGS=--record``
     - +10.0 (func and bist SS)
     - 0.0
     - +5.1 (FF, every mode)
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS, 28 checks; own checks pass; views read back with 0 faults
     - Clean builds; Sign-off; Hand-off views of the final database
   * - 27e700a
     - ``signoff run --release`` on the same database
     - +10.0 (func and bist SS)
     - 0.0
     - +5.1 (FF, every mode)
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS, 30 checks; lock, every fault and the record compared
     - Release run
   * - d6e682a
     - ``make clock-trace`` on the 1.0 release database
     - +10.0 (func and bist SS)
     - -
     - +5.1 (FF)
     - -
     - -
     - gated branches 292.9 to 399.9 ps at SS; all 3,154 hold cells ``BUFx2``; 900 behind input ports
     - Clock and hold-cell trace of release 1.0
   * - 00651e9
     - clock tree and global route from the 1.0 placement, runs a to i
     - -11.1 (SS, global route, run i)
     - -
     - -6.4 (FF, global route)
     - 0
     - -
     - register skew at the tree 104.1 -> 47.4 ps; hold cells at global route 2,776 -> 1,182
     - Clock tree and hold repair for release 1.1
   * - 7e17a46
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record``
     - -10.5 (SS, before the routed timing repair)
     - -
     - -2.0 (FF)
     - 0
     - 0 (router)
     - stopped in the routed timing repair's scan hop pass
     - Release 1.1, Builds on the way
   * - 3fd73e3
     - the same build, routed timing repair rebuilt
     - +10.4 (func and bist SS)
     - 0.0
     - +5.0 (FF, every mode)
     - 0
     - 0 (DRC and router)
     - SIGNOFF FAIL on one fault's clean run (collar level check); 27 checks pass
     - Release 1.1, Builds on the way
   * - 5809471
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record`` (2 h 0 min)
     - +10.4 (func and bist SS)
     - 0.0
     - +5.0 (FF, every mode)
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS, 28 checks; own checks and read-back pass; ``clk`` skew 75.5 ps at SS; 1,877 hold cells
     - Release 1.1, Builds on the way
   * - 1e115ab
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record`` (2 h 0 min), release build
     - +10.2 (func and bist SS)
     - 0.0
     - +5.0 (FF, every mode)
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS, 28 checks; own checks and read-back pass; ``clk`` skew 54.7 ps at SS after 13 clock swaps; 1,877 hold cells
     - Release 1.1, Release build; Clock tree and hold repair for release 1.1, Routed clock balance
   * - 1e115ab
     - ``signoff run --release`` on the release build, from the main checkout (17 min)
     - +10.2 (func and bist SS)
     - 0.0
     - +5.0 (FF, every mode)
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS, 30 checks; lock, every fault and the record compared
     - Release 1.1, Release run
   * - 7632c6f
     - clean clone, flow to the final stream; ``signoff run --only slack``
     - +10.8 (SS)
     - 0.0
     - -1.1 (FF, func and shift)
     - 0
     - 0 (router)
     - slack FAIL on ``patch_table/table_macro/wd_in[84]``, which the routed repair's reroute took from 12.8 to -11.5 ps; spares kept, 1,961 hold cells after the routed repair
     - Release 1.2, Builds; Hold slack moved by the routed repair's reroute, Release 1.2
   * - e8a3d51
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record`` (2 h 1 min), release 1.2 candidate
     - +10.7 (SS)
     - 0.0
     - +0.5 (FF, every mode)
     - 0
     - 0 (DRC and router)
     - SIGNOFF FAIL, 26 passed; ``clocks`` (clock slew 67.4 ps at TT on one pin) and ``faults`` (fault script); own checks and read-back pass; ``clk`` skew 43.7 ps at SS; 2,061 hold cells; 78 spare groups
     - Release 1.2; Spare cells of release 1.2
   * - e8a3d51 base, addfd95
     - ``signoff run --only faults`` on the e8a3d51 database
     - -
     - -
     - -
     - -
     - -
     - faults PASS, 8 of 8, with the fault script that skips dont_touch cells
     - Release 1.2, Builds
   * - e8a3d51 base, addfd95
     - ``make eco-trial`` and a whole sign-off run of the ECO configuration
     - +10.7 (SS)
     - 0.0
     - +0.5 (FF)
     - -
     - 0 (router)
     - SIGNOFF FAIL, 27 passed; frozen, equiv, routing, drc and slack pass; clocks (the base's slew miss), faults and record fail on the ECO configuration; 4 nets rerouted, V1 to M5 changed
     - Metal-only ECO trial
   * - 49c1083 stage inputs
     - development build to the routed timing repair, macro setup checks derated
     - +11.3 (SS, flow)
     - -
     - +4.9 (FF, flow)
     - 0
     - -
     - 1,946 hold cells; no sign-off run
     - Release 1.2, Builds after the function mends
   * - 37fe774
     - clean build, stopped in the clock tree stage
     - -
     - -
     - -
     - -
     - -
     - descriptor branch 33 ps late after eight gate rounds; the port balance gave 247 stages and read registers up to 574.5 ps late
     - Release 1.2, Builds after the function mends
   * - 431d4c1, d332670
     - clock tree stage on the placed database of 37fe774
     - -
     - -
     - -
     - -
     - -
     - descriptor gate swinging by 90 ps (431d4c1); gates frozen late, worst branch 72 ps (d332670)
     - Release 1.2, Builds after the function mends
   * - 296adcf
     - clean build, ``make signoff SIGNOFF_FLAGS=--record``, in detailed routing at the record
     - +5.1 (SS, global route)
     - -
     - +5.0 (FF, global route)
     - 0
     - -
     - 908 hold cells after the tree; 266 port stages; no sign-off result
     - Release 1.2, Builds after the function mends
   * - 296adcf
     - CI dry run, ``bash .ci/run`` on a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed, 23 min, beside the clean build
     - Release 1.2
   * - e9cab0f
     - resumed from the global-route database of 296adcf (equal stamps), ``make signoff``
     - -
     - -
     - -
     - 0
     - 0 (router)
     - routed repair stopped on DPL-0033: a new port stage reused a removed stage's name and was locked on its level's driver
     - Release 1.2, Builds of 65174da
   * - 65174da
     - same checkout, rebuilt from the routed repair, ``make signoff SIGNOFF_FLAGS=--record``
     - +11.0 (SS)
     - 0.0
     - +5.6 (FF, every mode)
     - 0
     - 0 (DRC and router)
     - SIGNOFF FAIL, 25 passed; electrical: data slew 330.1 ps at FF on patch_table/net15032; clocks and faults only on pending rows; 1,918 hold cells; 10,830.1 um2
     - Release 1.2, Sign-off of 65174da
   * - 65174da
     - clean clone of e9cab0f moved to 65174da in detailed routing, empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` (5 h 14 min)
     - +11.0 (SS)
     - 0.0
     - +5.6 (FF)
     - 0
     - 0
     - final and routed DEF equal to the row above byte for byte; same verdict
     - Release 1.2, Builds of 65174da
   * - 65174da base
     - ``make eco-trial`` and a whole sign-off run of the ECO configuration with ``--record``
     - -
     - -
     - -
     - -
     - 0 (router)
     - SIGNOFF FAIL, 28 passed; frozen, equiv, slack, routing, drc and faults pass; electrical fails on the base's slew miss; 4 nets rerouted
     - Metal-only ECO trial
   * - 65174da
     - CI dry run, ``bash .ci/run`` on a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed, 21 min, beside two builds
     - Release 1.2
   * - 32e0ec6
     - ``signoff run --only design,bench,coverage,mutants``
     - -
     - -
     - -
     - -
     - -
     - SIGNOFF PARTIAL, 4 passed; bench 16 items, mutants with the same seven survivors
     - Function faults mended in release 1.2, BIST rerun after a short core reset
   * - 65174da base, routed repair of 6967dac
     - the routed repair stage alone on the routed database of 65174da, 5 threads
     - +3.6 (SS, flow)
     - -
     - +3.0 (FF, flow)
     - -
     - 0 (router)
     - 7 nets split; worst data slew 307.8 ps after the reroute
     - Release 1.2, Build of 6967dac
   * - 6967dac
     - clean clone of ba9030c moved to 6967dac in global routing, empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` (4 h 49 min to the verdict)
     - +10.7 (SS)
     - 0.0
     - -9.2 (FF, every mode); -1.7 (TT)
     - 0
     - 0 (DRC and router)
     - SIGNOFF FAIL, 25 passed; slack: hold on front/point_input/head_point; clocks: slew 71.3 ps at TT; electrical only on its pending row; 1,727 hold cells; 10,850.9 um2
     - Release 1.2, Sign-off of 6967dac
   * - 6967dac
     - CI dry run, ``bash .ci/run`` on a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed, 30 min, beside the build
     - Release 1.2
   * - 81e6ebd
     - build folder of 6967dac copied into a clean clone, ``make signoff SIGNOFF_FLAGS=--record`` from the routed repair
     - +10.1 (SS)
     - 0.0
     - -2.5 (FF, func and shift, ``head_point[34]/SI``); -2.6 (FF, bist)
     - 0
     - 0 (DRC and router)
     - SIGNOFF OPEN, 26 passed; slack: hold at FF; clocks: slew 73.8 ps at TT on 3 pins; port skew 36.7 ps; routed repair adds no port stage, port registers 39.2 ps from the mean before it and 39.6 ps after the reroute (flow); own checks passed
     - Release 1.2, Routed repair of 81e6ebd
   * - c6dc8bb
     - build folder of 81e6ebd copied into a clean clone, ``make signoff SIGNOFF_FLAGS=--record`` from the last stage (1 h 49 min)
     - +10.1 (SS)
     - 0.0
     - -2.6 (FF, bist); +2.7 (FF, func); +2.4 (FF, shift)
     - 0
     - 0 (DRC and router)
     - SIGNOFF OPEN, 26 passed; slack: hold in bist on ``row_half[1].memory/high_half/ren_in``; clocks: slew 73.8 ps at TT on 3 pins; port skew 36.9 ps; skew figure 71.8 ps; 1,725 hold cells; 10,801.9 um2; own checks passed
     - Release 1.2, Sign-off of c6dc8bb
   * - 01e8952
     - the last stage alone on the routed repair's database of c6dc8bb's build
     - +10.0 (SS, flow)
     - -
     - -7.3 (FF, flow)
     - -
     - 0 (router, after the repeaters)
     - 4 repeaters on 7 clock pins over 55 ps at SS; hold miss on ``sum_x/rounded[26]/D`` behind a repeater; not signed off
     - Release 1.2, Clock pin repeaters
   * - a8bf5fd
     - the last stage alone, as above
     - -
     - -
     - -
     - -
     - -
     - stopped at the first repeater on EST-0104 (inconsistent parasitics state), with the estimate ahead of the incremental routing's start
     - Release 1.2, Clock pin repeaters
   * - 53941af
     - build folder of c6dc8bb's build copied into a clean clone, the last stage alone, then the steps of ``make signoff`` after it by hand, side by side (31 min)
     - +10.1 (SS)
     - 0.0
     - -2.6 (FF, bist); +2.7 (FF, func); +2.9 (FF, shift)
     - 0
     - 0 (DRC and router)
     - SIGNOFF FAIL, 26 passed; slack open on hold in bist on ``row_half[1].memory/high_half/ren_in``; clocks only on its pending row (clock slew 56.6 ps at TT); 2 clock repeaters; port skew 36.8 ps; skew figure 76.3 ps; 1,725 hold cells; 10,802.4 um2; own checks and read-back passed
     - Release 1.2, Sign-off of 53941af
   * - a8bf5fd
     - CI dry run, ``bash .ci/run`` on a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 5 passed, 0 failed, 21 min, beside the build
     - Release 1.2
   * - 278962c
     - four-state simulation of the RTL with the case ``four_state``, on the clean RTL and with the address compare
       of the read-during-write forwarding removed
     - -
     - -
     - -
     - -
     - -
     - clean: FOUR_STATE PASS, 208 triangles known and as expected; line removed: FOUR_STATE FAIL, 104 unknown
       samples, 12 known triangles differ; the bench passes both
     - Planted faults, Other weaknesses found
   * - 278962c
     - CI dry run, ``bash .ci/run`` on a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 20 min
     - Planted faults, Other weaknesses found
   * - f4d22c4
     - CI dry run, ``bash .ci/run`` on a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 13 min, beside the clean build's first stages
     - Release 1.2, Clean build of f4d22c4
   * - f4d22c4
     - clean clone, empty build folder, one ``make signoff SIGNOFF_FLAGS=--record`` (2 h 53 min)
     - +10.1 (SS)
     - 0.0
     - +2.7 (FF, func and bist); +2.9 (FF, shift)
     - 0
     - 0 (DRC and router)
     - SIGNOFF PASS, 28 passed; 11 launching registers to RVT in the last stage (``ren_in`` -2.6 to +5.9 ps), no delay cell; port skew 36.8 ps; skew figure 76.3 ps; 1,725 hold cells; 10,802.4 um2; own checks and read-back passed
     - Release 1.2, Clean build of f4d22c4
   * - dbab7df
     - ``signoff run --release`` on the clean build of f4d22c4
     - +10.1 (SS)
     - 0.0
     - +2.7 (FF)
     - -
     - 0
     - SIGNOFF PASS, 30 passed, lock and record among them
     - Release 1.2, Clean build of f4d22c4
   * - dbab7df
     - ECO trial (``eco/trial_inverter_pair.tcl``) on the base of f4d22c4, ``make eco-trial`` and its sign-off with ``--record``
     - +10.1 (SS)
     - 0.0
     - +2.7 (FF)
     - -
     - 0
     - SIGNOFF PASS, 30 passed; 4 nets rerouted, no spare buffer; ``frozen`` passed
     - Metal-only ECO trial, Trial on the base of f4d22c4
   * - a8d8770
     - CI dry run, ``bash .ci/run`` on a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - 6 passed, 0 failed, 14 min
     - Release 1.2, Clean build of f4d22c4
