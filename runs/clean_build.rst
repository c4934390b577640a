Clean builds
============

Release 1.0 is judged on a build from an empty build folder in a fresh clone. Two such builds were made. The first,
of commit 8d043ef, failed function and port skew. The second, of commit 541dc1d, is the release build.

Build of 8d043ef
----------------

The design was built with ``make -j 4 eco`` and ``make signoff SIGNOFF_FLAGS=--record``, every stage at its pinned
thread count. The layout reached the final stream, but the sign-off command failed four checks.

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 518 s
           fail port_skew/func/SS/clk: 0.0578 ns (at most 0.04715), vertex_bank[1].memory/collar/finish$_SDFF_PP0_/CLK at 0.3627, mean 0.3049; 2 of 882 port registers over
   FAIL  gatesim      12 of 24 items passed, 577 s
           fail final/test=workload: ... ERROR triangle 0 at cycle 366 differs ...
   FAIL  equiv        5 of 6 items passed, 590 s
           fail registers: 4 of 8647 registers' next states differ from the synthesised netlist: front.evaluator.evaluate_stage[0], front.reuse_cache.e1_miss, front.reuse_cache.l2_key[0], vertex_bank[2].memory.collar.compare
   SIGNOFF FAIL tessellator_backend (not signed off): 23 passed; failed: gatesim, equiv, rtl, clocks

Function
~~~~~~~~

The chain order step of the clock tree stage reorders each chain by clock leaf and then reconnects the chain's
``scan_out`` port to the new last cell. In that build it moved the input of a repair buffer that drove both the
port and logic, so the logic moved with it and the gate-level bench failed. Commit e4ecdd5 stopped the walk from the
port at a net that also feeds logic, and the gate-level bench passed on the next build, but equivalence still failed
on the same four registers.

To place the cause, the clock tree stage was run again with a database written after each of its steps, and
``signoff run --only equiv`` was run on each:

.. list-table::
   :header-rows: 1

   * - Database
     - Equivalence
   * - detailed placement (``3_3``)
     - pass
   * - after the port balance (end of the tree, chain and macro feed balance)
     - pass
   * - after the chain order step
     - 7 of 8,647 registers differ
   * - detailed route (``5_2``) and final
     - 4 registers differ

No function pin changed in the chain order step. Only scan-path buffers and lockup latch inputs had new drivers. The
cause was the port move itself: where a chain's ``scan_out`` port left a net that also drives logic, that net kept
the port's name (``scan_out[1]``, ``scan_out[2]`` and ``scan_out[5]``), and ``write_verilog`` joins a net of a port's
name to the port. The netlist that the sign-off command and the project's own checks read therefore shorted that
logic to the chain's new last cell. The step now renames such a net (``scan_out_1_logic`` and so on), and equivalence
on the reordered database passes. The hand-off view writer stops on any net inside the block that carries a port's
name.

Port skew
~~~~~~~~~

The late register, ``vertex_bank[1].memory/collar/finish``, is the first cell of chain 1 and is a port register
because its SI path from ``scan_in[1]`` is timed in func mode. The flow had no step that balanced port registers as a
group. ``flow/scripts/port_balance.tcl`` now finds the registers on port paths of the func and bist modes, the scan
inputs and outputs included, and gives each register further than half the specification's 47.15 ps from its clock's
mean arrival a clock stage of its own: a buffer below its clock gate, or a copy of that gate with the same enable and
test enable fed from the tree above the gate. It runs three times after the tree on placement parasitics, and twice
in the routed repair stage on the extracted ones, once the chains have their final order. A first version placed the
new stage beside its register, which hung the long wire on the collar gate's own net and made the rest of that
collar 19 ps later. The stage now stands beside the driver of the level that feeds it.

Repeatability
~~~~~~~~~~~~~

Two builds of 8d043ef agreed through global placement, but their scan stitch databases differed. The scan stitch
script destroyed unused tie nets in the order of their handles, and a handle's text follows its memory address, so a
run under make and a direct run destroyed them in different orders and later objects took different ids. The DEF was
the same, the database was not. The ties are now taken in the order in which the chains meet them. Three direct runs
of the fixed script gave one database (MD5 ``e253573e``), and the clean build of 541dc1d, run under make, gave the
same one. The clock tree stage was run twice from one detailed-placed database at 6 threads, at the same time as other
jobs, and the two DEFs were identical (MD5 ``aa62eefc``), as were the two chain lists.

Build of 541dc1d and 27e700a
----------------------------

The clone was made at 4745dfb and built from an empty folder with ``make -j 3 place eco``. Placement passed its timing
report in every mode, shift included. Commits ecbf692 and 541dc1d changed the clock tree stage's scripts, so make
rebuilt the clock tree stage and every later stage; commit 27e700a changed the routed timing repair, which was rebuilt
with ``make signoff SIGNOFF_FLAGS=--record``. Every stage ran at its pinned thread count.

At ecbf692 the port balance placed its stages beside their registers, and the routed round found the collar of vertex
bank 2 at +65 ps. At 541dc1d the rounds after the tree ended at 24.4 ps, and the two routed rounds took the worst
port register from 65.3 ps to 39.9 ps before the last stages (23 stages, then 3). Sign-off then measured 29.3 ps.

The first sign-off of this build, before 27e700a, passed every check but slack:

.. code-block:: text

   FAIL  slack        51 of 54 items passed, 299 s
           fail hold/func/FF: -0.003286 ns (at least 0), front/evaluator/sum_y/tie$_DFF_P_/QN to front/evaluator/sum_y/rounded[0]$_DFF_P_/SI; 1 of 18744 endpoints miss, by 0.003286 ns in all
   PASS  clocks       24 of 24 items passed, 571 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  gatesim      24 of 24 items passed, 583 s

That hop runs from one scan cell's QN straight into the next cell's SI, with no combinational cell for the threshold
swap pass. The routed timing repair now gives the launching scan cell its slower variant in that case:

.. code-block:: text

   swap front/evaluator/sum_y/tie$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: front/evaluator/sum_y/rounded[0]$_DFF_P_/SI -3.3 -> 6.4 ps
   after the swaps fast hold worst slack 5.1 ps

The sign-off of 27e700a then passed, and the own checks passed on the same database:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 234 s
   PASS  clocks       24 of 24 items passed, 659 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  faults       8 of 8 items passed, 74 s
   SIGNOFF PASS tessellator_backend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in the clone, which has no locked limits beside it. It ran in the release run.

Before and after
~~~~~~~~~~~~~~~~

The last build signed off before these changes is the working build of df0c41f; its figures are those of
``runs/signoff.rst`` at that commit. Power and IR drop rest on the macros' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - df0c41f (working build)
     - 27e700a (clean build)
   * - setup slack at SS, func and bist
     - +10.1 ps
     - +10.0 ps
   * - hold slack at FF, func / bist / shift
     - +5.1 / +4.8 / +5.1 ps
     - +5.1 / +5.1 / +5.1 ps
   * - hold cells
     - 6,651 (4,488 on scan SI, 208 at collar mux inputs, 8 at macro inputs)
     - 3,154 (487 on scan SI, 109 at collar mux inputs, 8 at macro inputs, 2,550 on logic paths)
   * - worst data slew, and data nets within 20 ps of 320 ps after detailed placement
     - 297.7 ps, not counted
     - 281.6 ps, 0 (largest data fanout 94)
   * - cells placed, SLVT share
     - 80,713, 0.7%
     - 77,315, 0.9% (680)
   * - power at TT, static IR drop
     - 189.5 mW, 1.94%
     - 189.3 mW, 1.94%
   * - wire length
     - 488,663 um
     - 495,569 um
   * - port skew, clock skew, clock insertion at SS
     - 32.9 ps, 94.3 ps, not recorded
     - 29.3 ps, 107.5 ps, 312.7 ps
   * - scan chain wire
     - 21.3 mm (stitched by placement)
     - 27.4 mm (ordered by clock leaf)

Slew margin by stage
~~~~~~~~~~~~~~~~~~~

Each stage reports the data nets whose worst pin slew at SS lies within 20 ps of the specification's 320 ps, and the
largest fanout of a data net (``report_margins`` in ``flow/scripts/margins.tcl``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets within 20 ps
     - Worst data slew
   * - detailed placement
     - 0
     - 282.8 ps
   * - clock tree
     - 11
     - 626.9 ps (``back/queue/_0527_``)
   * - global route
     - 0
     - 275.3 ps
   * - routed repair
     - 1
     - 309.5 ps
   * - routed timing repair (final)
     - 1
     - 309.9 ps by the flow's estimate, 281.6 ps extracted

The largest data fanout is 94 (``patch_table/net14890``) at every stage. The misses after the clock tree stage are
chain tails: the chain order step moves each ``scan_out`` port to a new last cell, often far from the port, and the
clock tree stage repairs only setup and hold after it. The global route stage's design repair mends them.

The hold cells on scan SI pins fell from 4,488 to 487, since cells on one clock leaf now follow each other. The plan's
budget of about 3,000 is missed by 154. Most of the rest, 2,550, delay logic paths. Their count rose from about 1,950
at df0c41f, and the paths behind them were not traced one by one in this build, so their cause stays open.
