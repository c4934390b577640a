First clock tree and global route
=================================

The stages ``flow/scripts/clock_tree.tcl`` and ``flow/scripts/global_route.tcl`` of commit 9c5b09a ran on the detailed-placed database
of commit 54c0901, with four threads, in 18 and 17 minutes. They were judged at global route, and detailed routing
was not started, because setup at the slow corner was beyond the 30 ps that the flow allows before routing.

The tree is built by the project's script. The macros' clock pins are taken off the clock net before the tree is
built and hung on the register tree afterwards, each through a feeder beside the nearest ungated leaf buffer and a
``BUFx12`` at its pins, since a leaf net carrying 12 pins of 25 fF ran 150 ps late. The SDC is read again with the
tree built, and setup and hold are repaired with the slow and fast libraries loaded. The collar muxes stay
``AO22x2_ASAP7_75t_L`` and the nets from each mux to its macro stay untouched, so no hold cell sits between collar and
macro.

.. list-table::
   :header-rows: 1

   * - func, ps
     - after the tree
     - after its repair
     - global route
     - after repair at global route
   * - SS setup WNS
     - -184.0
     - -18.3
     - -33.5
     - -51.4
   * - SS hold WNS
     - -98.7
     - +16.7
     - +12.3
     - +24.0
   * - FF setup WNS
     - +177.7
     - +220.3
     - +220.3
     - +209.7
   * - FF hold WNS
     - -66.6
     - +8.5
     - -6.9
     - -7.5

.. code-block:: text

   front/evaluator/entry_gate/integrated_gate/ENA (ICGx2_ASAP7_75t_L) 1043.6 1095.0  -51.4 (VIOLATED)
   repaired slow setup worst slack -51.4 ps

Other figures: insertion delay on ``clk`` from 150 to 386 ps at registers and 419 ps at the macros' clock pins,
skew 269 ps as ``report_clock_skew`` gives it, ``apb_clk`` 43 to 90 ps. The repair added 6,213 hold cells after the
tree and 6,663 in all after global route, against the 3,000 of the specification's budget. SLVT is 0.8% of the
cells. Global route has no overflow (20.8% of the resources, M2 36.8%) and 614 mm of wire. ``check_antennas`` finds
nothing, but ASAP7 has no antenna rules.

Diagnosis. The worst path runs from a vertex macro's read data through the reuse loop's hit decision into the enable
of the clock gate of the evaluator's first stage. The vertex macros are clocked 100 to 150 ps after the lookup
registers around them, so the macros' late clock adds to a path that already carries the reuse loop. The same skew
between the macros and the registers that launch their inputs costs most of the hold cells.

Next. The evaluator's first stage gate should take a registered enable, with the miss decision gating only the later
stages, which takes the clock gate off the reuse loop. The macros' clock pins should be fed from a point of the tree
whose arrival matches the lookup registers, chosen by timing rather than by distance. Both are open, as are detailed
routing, fill and GDS. The figures on macro paths rest on typical-only macro views and are estimates.

Second clock tree and global route
----------------------------------

Commit 3db8483 (RTL of 54345cc) ran synthesis to global route, with six threads: placement 20 minutes, the tree
stage 37 and global route 18. Two changes came from the diagnosis above. The evaluator's first-stage gate takes the
registered valid, and the miss decision gates only the later stages. The tree stage builds the tree with balanced
levels, then moves each macro's feeder up or down the register tree by the measured arrival, in two rounds, until
the macro is clocked with the registers that launch its inputs.

.. code-block:: text

   round 1: vertex_bank\[0\].memory/high_half at 425.5 ps, its launching registers at 340.5 ps (45), tap level 1 to 3
   round 2: vertex_bank\[0\].memory/high_half at 345.2 ps, its launching registers at 339.9 ps (45), tap level 3 to 3
   round 2: vertex_bank\[5\].memory/high_half at 341.0 ps, its launching registers at 340.4 ps (60), tap level 2 to 2
   round 2: patch_table/table_macro at 391.5 ps, its launching registers at 327.1 ps (247), tap level 2 to 3

After the second round the sixteen vertex-bank macros are clocked 1 to 26 ps after their launching registers (from
30 to 85 ps in the first round, and 100 to 150 ps in the first tree). The patch table and one row-buffer macro were
moved again in the second round, and their final arrival is not printed.

.. list-table::
   :header-rows: 1

   * - func, ps
     - after the tree
     - after its repair
     - global route
     - after repair at global route
   * - SS setup WNS
     - -204.4
     - +5.4
     - -63.6
     - -10.3
   * - SS setup TNS
     - -
     - 0
     - -6,212
     - -78.3
   * - SS hold WNS
     - -145.0
     - +12.2
     - -12.2
     - +21.3
   * - FF hold WNS
     - -87.5
     - +7.1
     - -1.0
     - +7.6

.. code-block:: text

   front/evaluator/sum_z/partial_register[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1194.8 1205.1  -10.3 (VIOLATED)
   [INFO GRT-0096] Final congestion report: Total 4020020 845265 21.03% 0 / 0 / 0
   SLVT share 2.8% (2117 of 76079 cells)
   hold cells: 7008

Insertion delay on ``clk`` runs from 150 to 434 ps at the registers, 283 ps of skew as ``report_clock_skew`` gives
it. The worst setup endpoints are now the evaluator's partial-product registers, a datapath that repair shortens.
Global route has no overflow (21.0% of the resources, M2 36.5%) and 627 mm of wire.

Hold cells. Of the 7,008, about 4,650 lie on scan paths into ``SI`` pins, about 400 before flop ``D`` pins through
no logic, about 185 on macro inputs, all on the launch side of the collar muxes, and the rest on logic paths. The
count of chains that end on each kind of pin was read from the database by following each chain of hold cells to
its loads. The plan's budget of 3,000 on macro inputs is therefore met with room. The scan paths are the largest
part: chains are stitched by placement before the tree, and neighbours in a chain can sit 280 ps apart in clock
arrival. Reordering the chains by clock leaf after the tree would remove most of them, and is not done.

Third clock tree: delay chains and feeders
------------------------------------------

Commit e00e357 (RTL of 54345cc) rebuilt the layout from the floorplan with six threads. Sign-off on the second
tree's routed database (``runs/signoff.rst``) found the stream port registers up to 82.7 ps after the mean arrival
of the port registers, 35 ps outside the window of 5% of the period. Those registers are ungated, and a report of
every leaf of the second tree (mean sink arrival at SS with placement parasitics) gave the cause. The tree builder
balances levels, not delay: it put a chain of five single-load buffers ahead of the ungated register tree, whose 248
registers then sat at 420 to 434 ps against about 290 to 340 ps for the gated ones. The macro feeders made it
worse. Each feeder stood beside its macro's nearest leaf buffer, so a feeder moved up the tree hung a wire of up to
96 um on a high tree net: one BUFx12 drove 16 such feeders and took 52 ps where its neighbours took 25 to 30.

The tree stage therefore does two more things.

* Delay chains. Each chain of single-load buffers is shortened until the mean arrival of the registers below it is
  nearest the mean of the clock's other registers: once after the tree is built, and once after the macros join it.
* Feeder place. A feeder that moves up the tree stands beside the buffer through which its tap continues toward the
  leaf, so the tap net gains a stub and the feeder drives the long wire.

.. code-block:: text

   chain above clknet_leaf_5_clk: 2 buffers, 87 registers at 372.2 ps, the others at 340.9 ps, 1 buffers taken out
   chain above clknet_0_clk_regs: 7 buffers, 248 registers at 357.1 ps, the others at 340.7 ps, 1 buffers taken out
   chain above delaynet_27_clk: 5 buffers, 248 registers at 361.4 ps, the others at 340.8 ps, 1 buffers taken out
   round 4: vertex_bank\[0\].memory/high_half at 345.9 ps, its launching registers at 338.6 ps (45), tap level 2 to 2
   round 4: vertex_bank\[1\].memory/high_half at 366.8 ps, its launching registers at 344.5 ps (46), tap level 1 to 1
   round 4: patch_table/table_macro at 340.6 ps, its launching registers at 327.1 ps (247), tap level 1 to 1

With the feeders beside their taps, the ungated registers came within 21 ps of the others before the second
shortening, where the second tree had them 80 ps late. After four rounds of the feeder balance the sixteen
vertex-bank macros are clocked from 1.8 ps before to 32.4 ps after their launching registers, and the patch table
13.5 ps after.

The tree stage's bist-mode hold repair now runs with ``bist_mode`` free, as the routed repair stage does: it
inserted 323 buffers, where the earlier form, blind to the collar clock gates, found one endpoint.

.. list-table::
   :header-rows: 1

   * - func, ps
     - after the tree
     - after its repair
     - global route
     - after repair at global route
   * - SS setup WNS
     - -123.5
     - +5.6
     - -59.5
     - -9.0
   * - SS hold WNS
     - -71.1
     - +9.6
     - -13.9
     - +13.0
   * - FF hold WNS
     - -42.6
     - +2.2
     - -1.8
     - +3.6

.. code-block:: text

   [INFO RSZ-0032] Inserted 5707 hold buffers.
   [INFO RSZ-0032] Inserted 323 hold buffers.
   SLVT share 0.3% (245 of 74955 cells)
   hold cells: 6030
   Design area 17172 um^2 56% utilization.

Global route has no overflow (20.9% of the resources, M2 36.3%) and 622 mm of wire; its repair left the evaluator's
``sum_z/partial_register[34]`` at -9.0 ps (-10.3 on the second tree), 6,358 hold cells and 0.6% SLVT.

Hold cells fell from 7,008 to 6,030 at the tree stage with the tighter tree. The scan paths still take most of them, since the
chains are stitched by placement before the tree; reordering them by clock leaf is not done.
