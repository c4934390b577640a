Release 1.2
===========

Release 1.2 adds spare cells and a metal-programmable revision to the base (*Spare cells of release 1.2*) and a
metal-only ECO stage (*Metal-only ECO trial*). Its layout is the clean build of f4d22c4 (section Clean build of
f4d22c4), the first of its clean builds to pass sign-off; the builds before it, and why each failed, are recorded below
in order.

Builds
------

The first clean build, of 7632c6f, was stopped after its routed stages. Its first sign-off timing run (``--only
slack``) missed FF hold by 1.1 ps in func and shift on ``patch_table/table_macro/wd_in[84]``, which the reroute of the
routed repair had taken from 12.8 to -11.5 ps (*Hold slack moved by the routed repair's reroute*, Release 1.2).
Commit e8a3d51 repairs the patch table's inputs to 25 ps before that reroute.

A clone of e8a3d51 in a new folder, with an empty build folder, was then built by one ``make signoff
SIGNOFF_FLAGS=--record`` at the default thread counts, in 2 hours 1 minute on 15 cores with the development build
and the ECO stage's tests beside it:

.. code-block:: text

   layout to final stream passed
   hand-off views passed
   sign-off command failed with SIGNOFF FAIL tessellator_backend (not signed off): 26 passed; failed: clocks, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record
   own checks passed

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 710 s
           fail slew/func/TT: 67.389 ps (at most 60), back/triangle_output/triangle_valid$_SDFFE_PP0P_/CLK; 1 of 8653 pins over
   ERROR faults       7 of 8 items passed, 59 s
           error slvt_over_limit: the fault's build failed, which is no catch (...): [ERROR ODB-0368] Attempt to change master of dont_touch instance registers/metal_revision/revision_bit\[0\].tie_high

The fault script swapped every cell, the dont_touch revision cells too. From addfd95 it skips dont_touch cells, and
``signoff run --only faults`` on the same database then passed 8 of 8. The clock slew miss is on one port register,
which the routed port balance hung alone on its own buffer (``clkbuf_port_3``), far from the register. It is open, and
listed in signoff/pending. Every other check passed, the views were read back with no fault, and the own checks,
``check-spares`` among them, passed. ``signoff run --release`` has not been run on 1.2.

Against release 1.1
-------------------

Figures of the sign-off run (``signoff.csv``, ``report.json``), of ``tools/hold_cells.tcl`` and of the spare report,
for the clean build of 1e115ab (1.1) and of e8a3d51 (1.2). Power, and paths that touch the macros, rest on the
macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Target for 1.2
   * - setup slack at SS (ps)
     - +10.2
     - +10.7
     - at least 0
   * - hold slack at FF, every mode (ps)
     - +5.0
     - +0.5
     - at least 0
   * - ``clk`` skew at SS, TT, FF (ps)
     - 54.7, 40.9, 39.1
     - 43.7, 32.7, 29.7
     - at most 60 at SS
   * - mean insertion at SS (ps)
     - 304.6
     - 302.4
     - at most 312.7
   * - port skew at SS (ps)
     - 22.1
     - 15.4
     - at most 47.15
   * - clock slew at TT (ps)
     - 34.6
     - 67.4
     - at most 60 (missed)
   * - hold cells
     - 1,877
     - 2,061 (+9.8%)
     - within 2% (missed), and 1,500 (missed)
   * - hold cells: logic, scan SI, collar
     - 1,440, 405, 32
     - 1,526, 503, 32
     -
   * - standard-cell area, spares apart (um2)
     - 10,578.4
     - 10,595.0 (+0.16%)
     - within 2%
   * - spare area (um2)
     - -
     - 156.9 (1.48%)
     - 1 to 2%
   * - wire length, spare ties included (um)
     - 493,070
     - 489,123 (-0.8%)
     - within 2%
   * - power at TT, spares included (mW)
     - 189.338
     - 189.366 (+0.015%)
     - within 2%
   * - clock network power (mW)
     - 6.50
     - 6.55
     - -
   * - IR drop
     - 1.94%
     - 1.94%
     - at most 2.5%
   * - overflow at global route
     - 0
     - 0
     - 0
   * - scan chains
     - 16, 539 to 540
     - 16, 539 to 540
     - within 5%

The wire length and power include the spares' tie nets and leakage and still lie within 2% of 1.1, so they were
not measured apart. The hold cells grew at every stage: 834 after the tree against 724, and 503 on scan inputs
against 405. The spares moved the placement, and with it the chain order and the tree's branches, and the patch
table's 25 ps repair took 100 cells. No attempt to recover them has been made in this release.

A CI dry run, ``bash .ci/run`` on a clean clone of d260b8e with an empty HOME, passed: 4 passed, 0 failed, in 12
minutes. Its flow through detailed placement runs the spare stage.

Builds after the function mends
-------------------------------

A development build of commit 49c1083, the candidate's stage inputs with the macros' setup checks derated, reached
the routed timing repair with +11.3 ps of setup at SS and +4.9 ps of hold at FF in the flow's own timing, and 1,946
hold cells. No sign-off run was made on it.

The first clean build of the mended RTL (commit 37fe774) was stopped in its clock tree stage. The gate balance left
the patch input's descriptor branch, 246 port registers behind one gate, about 33 ps late after eight rounds, since
gates moved onto one level wait for each other, one a round. The port balance then gave each register a stage of its
own, and each new stage loaded the level, so the later registers read up to 574 ps late:

.. code-block:: text

   tree 1: port register front/patch_input/descriptor_slot\[5\]$_DFF_P_ at +574.5 ps from the mean, on clkbuf_port_247 (ICGx2_ASAP7_75t_L) ...
   tree 1: 1011 port registers, the worst 574.5 ps from its clock's mean, 247 over 23.6 ps, 247 given a stage

Commit 431d4c1 runs the gate balance until no gate moves (up to 20 rounds), measures every port register before any
stage is added, and hangs at most 16 stages on one level in a round. Its clock tree stage, run on the same placed
database, showed the descriptor gate swinging between +45 and -45 ps from its target from round 9 on. Commit d332670
held every gate whose last move gained less than 5 ps, which froze gates that other moves had made later (worst
branch 72 ps after six rounds). Commit 296adcf holds only a gate that its last move took across the target:

.. code-block:: text

   gate round 10: front/patch_input/descriptor_gate/integrated_gate at -45.4 ps from 336.7 ps, stays, since its last move from +44.2 ps crossed the target
   gate round 19: target 336.7 ps, worst gate branch 45.0 ps from it, 0 moved
   tree 1: 1011 port registers, the worst 50.3 ps from its clock's mean, 253 over 23.6 ps, 253 given a stage
   tree 2: 1011 port registers, the worst 36.9 ps from its clock's mean, 12 over 23.6 ps, 8 given a stage
   tree 3: 1011 port registers, the worst 37.6 ps from its clock's mean, 6 over 23.6 ps, 5 given a stage

The descriptor branch is still early, and its registers take 253 stages of their own, one on each leaf. A stage for
the whole branch would take one cell. That is open.

The clean build of 296adcf, one ``make signoff SIGNOFF_FLAGS=--record`` in a new clone with an empty build folder,
passed the clock tree stage with +5.2 ps of setup at SS, 0.0 ps of hold at FF and 908 hold cells, and global route
with overflow 0, +5.1 ps of setup and +5.0 ps of hold (9,762 um more global-route wire than the development build,
631,565 um). It was stopped in detailed routing by the end of its session, so it has no sign-off result.

Builds of 65174da
-----------------

Commits 352d92a to e9cab0f change only records, so a clone of e9cab0f has the stage inputs of 296adcf. Its build folder
was a copy of the stopped build's, and ``make signoff SIGNOFF_FLAGS=--record`` found every stage through global route
unchanged by its content stamp and began at detailed routing. That routed clean in 46 minutes (``Number of
violations = 0``). The routed repair then stopped before its reroute:

.. code-block:: text

   cells locked through legalization: 75641
   [WARNING DPL-0005] Overlap check failed (1).
    clkbuf_port_251 (BUFx8_ASAP7_75t_L) overlaps clkbuf_2_1__f_clk_regs (BUFx12_ASAP7_75t_L)
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The two cells abut and pass ``check_placement`` in the routed database. The routed port balance removed the stage
``clkbuf_port_251``, whose register it moved, and gave the next new stage the lowest free name, the same one. The new
stage stands on the driver of its level, ``clkbuf_2_1__f_clk_regs``, until legalization; but the stage locked every
cell whose name and master were those of a cell before the change, so the new stage stayed on the driver. Commit
65174da locks a cell only where its master and its location are both unchanged. Only the routed repair's input
changes.

The same checkout, moved forward to 65174da, built again from the routed repair on (``make signoff
SIGNOFF_FLAGS=--record``, 2 hours 57 minutes with the sign-off run and the own checks, and the clean build below
beside it). The routed repair then locked 75,640 cells and
routed clean; its timing, in the flow's own measure on the extraction, went from -15.5 ps of setup at SS and -10.1 ps
of hold at FF before the repair to +6.5 and +2.9 ps after it. The last stage swapped 27 cells (15 clock cells, 2 for
slew, 4 for setup, 4 for hold with ``bist_mode`` free and 2 on scan hops) and closed at +11.0 ps of setup and +5.6 ps
of hold.

A clean clone of e9cab0f with an empty build folder was built beside it by one ``make signoff
SIGNOFF_FLAGS=--record``; its checkout was moved forward to 65174da while it was in detailed routing, before the
routed repair read its script. It took 5 hours 14 minutes beside the other build and a CI dry run, and failed
as the other did. Its routed DEF and its final DEF equal the other build's byte for byte (MD5 of
``6_final.def`` e0b36304e6ef5805b1f5f3341d4f9b06 in both, of ``5_2_detail_route.def``
c49294e60f00b2e3652908d2bfe97859 in both), so every figure below holds for both.

Sign-off of 65174da
-------------------

.. code-block:: text

   layout to final stream passed
   hand-off views passed
   sign-off command failed with SIGNOFF FAIL tessellator_backend (not signed off): 25 passed; failed: clocks, electrical, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 512 s
           fail slew/func/FF: 10 pins over; worst patch_table/_642_/A1 0.3301 ns (at most 0.32), patch_table/_592_/A1 0.33 ns (at most 0.32)
   FAIL  clocks       24 of 25 items passed, 1320 s
           fail pending/slew/*: nothing fails under the pending row tessellator_backend:clocks:slew/*: remove the row
   FAIL  faults       8 of 9 items passed, 176 s
           fail pending/slvt_over_limit: nothing fails under the pending row tessellator_backend:faults:slvt_over_limit: remove the row

``clocks`` and ``faults`` fail only on their pending rows: the clock slew of the port stages is now 57.1 ps at TT
(limit 60), and the fault script that skips dont_touch cells passes. Both rows are removed. Every other check passed,
``structure`` with the exact reserved bits among them; the lock check was not applicable in the build's clone.

The one miss is data slew at FF on ``patch_table/net15032``: a BUFx24 (``wire15044``, the resizer's) drives 101 gate
inputs spread over 13 by 31 um. The slew at the far loads is 299.9 ps at SS, 308.4 ps at TT and 330.1 ps at FF, and
at the driver's pin 17.0 ps, so the wire sets it. The final stage's slew swaps look only at drivers over 200 ps, and
a swap would not serve: on the final database and extraction at FF, the driver's L and SL variants gave 328.4 and
326.4 ps against 330.1 ps with R. The net has to be split ahead of the routed repair's reroute, which needs a new
routed repair and sign-off. It is open, and listed in signoff/pending. ``signoff run --release`` was not run, since
the sign-off run failed.

Figures of the sign-off run against 1.1 and the targets are in the README (Release 1.2). Hold cells by
``tools/hold_cells.tcl`` on the final database: 1,918 (1,265 logic, 588 scan SI, 65 collar mux inputs), against
1,877 in 1.1 and 2,061 in the candidate of e8a3d51. The sign-off run's single skew figure, ``clock_skew_ns``, reads
60.2 ps, and names no corner; ``make clock-trace`` on the same database and extraction gives 40.0, 37.2 and 38.3 ps
over the registers in func at SS, TT and FF, with mean arrivals of 329.1, 243.0 and 194.8 ps. The trace's clock cells
by threshold variant are in ``build/tessellator_backend/clock_trace/report.txt``; 9 clock cells are SLVT after the
final stage's clock swaps. The trace stopped twice on the 1.2 base before it ran: on the spare flip-flops, whose
clock pins sit on their group's tie-low cell, and on one leaf clock buffer, ``clkbuf_leaf_37_clk_regs``, whose net
has no load. It now leaves out the spares and lists clock cells without a load. That buffer is left from the tree
after the port balance and the chain order took its registers; it is open.


Build of 6967dac
----------------

Commit ba9030c changes the RTL (*Function faults mended in release 1.2*, BIST rerun after a short core reset), so
the layout was built again from synthesis. A clean clone of ba9030c with an empty build folder was started with one
``make signoff SIGNOFF_FLAGS=--record``; its checkout was moved forward to 6967dac during global routing, before the
routed repair read its script, and commits 46e29ea to 6967dac change only the testbench, documents, records and the
routed repair's script. The build took 4 hours 49 minutes to the sign-off verdict, beside a trial of the routed
repair and a CI dry run.

The clock tree stage closed at +3.1 ps of setup at SS and 0.0 ps of hold at FF with 802 hold cells, and global route
with overflow 0, +5.1 ps of setup and -2.5 ps of hold at FF before the routed repair. Detailed routing ended with
``Number of violations = 0``.

Slew at the reroute
~~~~~~~~~~~~~~~~~~~

The routed repair reroutes every net, and on the build of 65174da that reroute raised the data slew of the patch
table's nets by up to 35% at FF, on the database's own extraction before and after it:

.. list-table::
   :header-rows: 1

   * - Pin (net ``patch_table/net15032``, 101 loads)
     - Routed, before the repair (ps)
     - After the reroute (ps)
   * - ``patch_table/_642_/A1``
     - 263.3
     - 330.1
   * - ``patch_table/_592_/A1``
     - 263.3
     - 330.0

The net's wire capacitance stayed at 18.3 to 18.7 fF and its pin capacitance at 65.5 fF at FF, so the new route's
topology, not its length, raised the slew. Commit 6967dac splits such nets ahead of the reroute: after its slew
repair, the routed repair moves the farther half of the loads of each net of more than 16 loads, whose worst load
slew is over 230 ps with more than half of it from the wire, behind a ``BUFx12f`` at their centre. A trial of that
stage on the routed database of 65174da split 7 nets (``patch_table/net15032`` among them) and left the worst data
slew at 307.8 ps after the reroute. In the build of 6967dac it split three nets:

.. code-block:: text

   split front/evaluator/sum_x/first_product/net14808: 43 of 86 loads behind a buffer at (138.7, 28.9), slew 278.1 -> 59.8 ps
   split back/triangle_output/net16972: 23 of 46 loads behind a buffer at (206.1, 11.4), slew 288.0 -> 31.1 ps
   split patch_table/net15329: 49 of 97 loads behind a buffer at (108.1, 77.9), slew 270.9 -> 61.4 ps
   routed repair: 1 nets within 20 ps of the 320 ps slew limit, worst data slew 310.1 ps on front/evaluator/second_weight_e1\[5\]

Hold at the point input
~~~~~~~~~~~~~~~~~~~~~~~

The routed repair closed its hold repair with every endpoint at least 10 ps at FF on the parasitics that it read, but
after the reroute 126 endpoints missed hold at FF, nearly all the data pins of ``front/point_input/head_point``:

.. code-block:: text

   after the change slow setup worst slack 1.4 ps
   after the change fast hold worst slack -10.7 ps
   after the swaps slow setup worst slack 10.7 ps
   after the swaps fast hold worst slack -9.2 ps

``head_point[7]/D`` had 15.4 ps before the reroute and -10.7 ps after it. The head registers are port registers,
and the port balance gives each its own stage (``clkbuf_port_546`` on ``head_point[7]``, 19.5 ps at FF), while the
skid registers that launch into them have none. Their branch buffers each drive one clock gate over a long wire
(``clkbuf_branch_35``, 20.7 fF, and ``clkbuf_branch_100``, 17.8 fF), and the reroute moved the head side later than
the skid side. In the build of 65174da the same path closed at +21.5 ps. The last stage's threshold swaps found no
swap for these pins, so hold at FF stays at -9.2 ps in the flow's measure. The fix belongs in the routed repair:
repair the port registers' data pins that a register launches into to a margin that covers the reroute, as the patch
table's pins are repaired to 25 ps, or keep such registers out of the per-register port stages.

Sign-off of 6967dac
-------------------

.. code-block:: text

   layout to final stream passed
   hand-off views passed
   sign-off command failed with SIGNOFF FAIL tessellator_backend (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 692 s
           fail pending/slew/*: nothing fails under the pending row tessellator_backend:electrical:slew/*: remove the row
   FAIL  slack        48 of 54 items passed, 697 s
           fail hold/func/TT: -0.001714 ns (at least 0), point_data[38] to front/point_input/head_point[38]$_DFF_P_/D; 2 of 18848 endpoints miss, by 0.002025 ns in all
           fail hold/func/FF: -0.009165 ns (at least 0), front/point_input/skid_point[7]$_DFF_P_/QN to front/point_input/head_point[7]$_DFF_P_/D; 39 of 18848 endpoints miss, by 0.1266 ns in all
   FAIL  clocks       21 of 24 items passed, 1416 s
           fail slew/func/TT: 71.282 ps (at most 60), front/point_input/backlog[2]$_SDFF_PP0_/CLK; 7 of 8705 pins over

``bist`` and ``shift`` fail hold as ``func`` does. The slew miss of 65174da is closed: ``electrical`` fails only on
its pending row, which is removed. Setup at SS is +10.7 ps. The clock slew miss lies in the same part of the block
as the hold miss, on seven point-input registers (``backlog[2]`` at 71.3 ps at TT), and was not traced further.
Every other check passed, among them ``equiv``, ``gatesim``, ``bench`` (16 items, ``bench_bist_cycles`` 2,579 and
``bench_triangles_per_cycle`` 0.9891), ``mutants`` with the same seven survivors, ``drc`` and ``lvs``. The spare
report passed (18.9 um, 1.47%, none changed), and so did the project's own checks, ``make bench-edge-units`` with
one and three units among them, and the views' read-back. The whole ``make signoff`` took 5 hours 13 minutes.

Hold cells by ``tools/hold_cells.tcl`` on the final database: 1,727 (1,293 logic, 415 scan SI, 19 collar mux inputs),
against 1,918 in the build of 65174da. The sign-off run's skew figure reads 62.1 ps and the mean insertion 311.2 ps at
SS; clock power rose from 6.74 to 9.23 mW, which was not traced. ``signoff run --release`` was not run, since the
sign-off run failed, and the ECO trial was not run on this base. All three misses are listed in signoff/pending.

Build of 53941af
----------------

The build of 6967dac was carried on from its routed database: the routed repair and the last stage ran again at
later commits, each in a clean clone with the build folder of the run before it copied in, so that only the stages
whose inputs had changed ran.

Stages of the routed port balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both misses of the build of 6967dac come from the stages that the routed repair's port balance added. Measured on
the routed database before the repair, every port register stood within 39.2 ps of its clock's mean arrival at SS
(the specification's limit is 47.15 ps), but 260 stood beyond half the limit, and the balance gave 259 of them a
stage of their own in its first round and 7 in its second. A stage added there is timed on a placement estimate of
its own net until the reroute builds it. Hold at FF on the endpoints within 50 ps before the reroute, on the flow's
extraction of the database before the reroute and after it (func mode):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Mean change (ps)
     - Worst change (ps)
   * - point input, register on a new stage
     - 129
     - -11.9
     - -32.2 (``head_valid/D``); ``head_point[7]/D`` -26.1, from 15.4 to -10.7
   * - triangle output, register on a new stage
     - 337
     - -4.2
     - -13.1
   * - every other endpoint
     - 14,726
     - +0.2 (standard deviation 3.4)
     - -31.3 (a patch table write data pin, which the routed repair holds to 25 ps)

The seven clock pins over 60 ps at TT are the seven registers of the second round. Each had been given a stage in
the first round from a level far up the tree, placed beside that level's driver, and the second round hung another
stage behind it at the same place. ``front/point_input/backlog[2]`` stands at (34.3, 10.5) um, and its stages
``clkbuf_port_489`` and ``clkbuf_port_552`` at (96.4, 54.3) um; at SS the second stage's output slew is 34.8 ps and
the wire of 16.2 fF takes it to 76.9 ps at the register (71.3 ps at TT in sign-off). The balance's own sizing had
read that net on a placement estimate. The routed balance of the build of 65174da had added 6 stages. Without the
266, the clock network of the build of c6dc8bb draws 8.00 mW at TT, against 9.23 mW in the build of 6967dac and
6.74 mW in that of 65174da.

Commit 81e6ebd takes the balance out of the routed repair: that stage now only measures the port registers, before
the change and after the reroute. The clock tree stage still balances them on placement estimates.

Routed repair of 81e6ebd
~~~~~~~~~~~~~~~~~~~~~~~~

The build folder of the build of 6967dac was copied into a clean clone of 81e6ebd, whose stage inputs through
detailed routing are those of 6967dac, so ``make signoff SIGNOFF_FLAGS=--record`` started at the routed repair. That
stage measured the port registers at 39.2 ps from the mean before the change (``triangle_data[452]``, early) and 39.6
ps after the reroute (``second_weight_e1[15]``), split the same three nets, kept every endpoint of the point input at
10 ps of hold or more before the reroute (``head_point[7]/D`` at 30.2 ps, against 15.4 ps with its stage), and
routed with no violation:

.. code-block:: text

   after the change slow setup worst slack 4.2 ps
   after the change fast hold worst slack -2.5 ps
   port registers after the change: 1011, the worst front/evaluator/second_weight_e1\[15\]$_SDFF_PN0_ at -39.6 ps from its clock's mean
   hold cells: 1725

The sign-off run of this build gave SIGNOFF OPEN with 26 checks passed; ``slack`` and ``clocks`` stayed open:

.. code-block:: text

   fail hold/func/FF: -0.002531 ns (at least 0), front/point_input/skid_point[36]$_DFF_P_/QN to front/point_input/head_point[34]$_DFF_P_/SI; 1 of 18848 endpoints miss, by 0.002531 ns in all
   fail hold/bist/FF: -0.002567 ns (at least 0), row_half[1].memory/collar/macro_read$_SDFF_PP0_/QN to row_half[1].memory/high_half/ren_in; 2 of 19105 endpoints miss, by 0.005098 ns in all
   fail slew/func/TT: 73.816 ps (at most 60), front/point_input/backlog[1]$_SDFF_PP0_/CLK; 3 of 8705 pins over

The hold misses of the head registers' data pins and the clock slew of the second-round stages are gone, port skew
is 36.7 ps, and the own checks passed. The hop ``skid_point[36]`` to ``head_point[34]/SI`` had 16.5 ps before the
reroute and -2.5 ps after it. The skid registers' branch leads the head registers' by 28 ps at FF, the path has no
combinational cell, and the last stage's scan hop pass kept no swap of the skid register. Commit c6dc8bb adds a pass
to the last stage that tries slower variants of the clock cells above the launching register that the capturing one
does not share, leaf first, under the swaps' own conditions and with the total negative hold slack not growing. It
swapped the skid leaf, the skid tree's root buffer and the skid clock gate to their R variants (-2.5 to +7.2 ps on
the hop), and the worst hold at FF in the flow's measure became +2.4 ps, with setup at SS unchanged at +10.1 ps.

Sign-off of c6dc8bb
~~~~~~~~~~~~~~~~~~~

The build folder was copied once more into a clean clone of c6dc8bb, and ``make signoff SIGNOFF_FLAGS=--record``
ran the last stage, the views, the sign-off command and the own checks (1 hour 49 minutes):

.. code-block:: text

   layout to final stream passed
   hand-off views passed
   sign-off command gave SIGNOFF OPEN tessellator_backend (not signed off): 26 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record
   own checks passed

.. code-block:: text

   fail hold/bist/FF: -0.002567 ns (at least 0), row_half[1].memory/collar/macro_read$_SDFF_PP0_/QN to row_half[1].memory/high_half/ren_in; 1 of 19105 endpoints miss, by 0.002567 ns in all
   fail slew/func/TT: 73.816 ps (at most 60), front/point_input/backlog[1]$_SDFF_PP0_/CLK; 3 of 8705 pins over

The point input's hold miss is closed: func and shift pass at every corner (+2.7 ps and +2.4 ps at FF), and port
skew is 36.9 ps at its worst corner. Two misses stay. In bist mode a collar's read register misses hold by 2.6 ps
into the read enable of ``row_half[1]``'s high macro, where the routed repair had left 5.7 ps before its reroute.
Clock slew at TT is 73.8 ps on three register clock pins (``backlog[1]``, ``sum_x/tie`` and ``sum_x/rounded[0]``),
each on the clock tree stage's own port stage or leaf: ``clkbuf_port_257``, a BUFx24 beside its level's driver, leaves
14.1 ps at its output and 75.5 ps at SS at the pin, over 16.9 fF of wire, so the wire's resistance sets the slew.
Against the build of 6967dac: setup +10.1 ps, clock power 8.00 mW (9.23 mW), total power 190.90 mW (192.12 mW),
cell area 10,801.9 um2, wire 499,642 um, the sign-off run's skew figure 71.8 ps (62.1 ps) and mean insertion 308.4 ps
at SS. The routed stages of the build of 6967dac had moved 266 port registers toward the mean, and without them
the skew figure rose.

Clock pin repeaters
~~~~~~~~~~~~~~~~~~~

Commit 01e8952 gives the last stage a step ahead of its swaps: each register clock pin over a set slew at SS gets a
repeater (BUFx12) beside it, one for the pins of each net, the repeaters alone are legalized, and only the changed
nets are routed again, around every other wire. It also runs the launching clock pass with bist_mode free. At a
limit of 55 ps it placed four repeaters for seven pins (``backlog[0]`` and ``[1]``, ``sum_x/tie``,
``sum_x/rounded[0]`` and ``[26]``, ``sum_y/tie`` and ``sum_y/rounded[0]``), and the router left no violation after
two passes (38 violations after the first). The final extraction then read hold at FF -7.3 ps on
``sum_x/rounded[26]/D``, whose clock the repeater made about 13 ps later (``clock_repeater_217625``, 29.2 ps at FF).
The swaps had not seen it: they ran on the routed repair's extraction, read again after the change, which still
gave the stage nets their wiring to the registers. The launching clock pass with bist_mode free also did nothing for
``ren_in``, since the worst path into it then starts at the ``bist_mode`` port, which the pass leaves out.

Commit a8bf5fd lets the resizer estimate the changed nets, puts repeaters only on pins over 65 ps at SS (in sign-off
of c6dc8bb the pins at 62.4 ps and below at SS stayed within 60 ps at TT, and those at 72.8 ps and above did not),
and takes each endpoint's worst path from a register in the launching clock pass.

With the estimate started after the incremental routing (commit 53941af), the last stage ran through on the routed
repair's database of 81e6ebd's build. Two repeaters took the three pins over 65 ps at SS (``sum_x/tie`` and
``sum_x/rounded[0]`` at 72.8 ps, ``backlog[1]`` at 76.2 ps) to 14.9 and 14.0 ps on the estimate, and the router
left no violation after two passes (10 after the first). The clock balance then measured the registers' spread at
91.5 ps, with the ``sum_x`` pair late behind its repeater, and took it back to 69.4 ps, the first swap being that
repeater's SL variant. The launching clock pass closed ``head_point[34]/SI`` as before (+7.2 ps), and found no swap
for ``ren_in``:

.. code-block:: text

   no clock swap left for row_half[1].memory/high_half/ren_in at -2.9 ps
   after the swaps slow setup worst slack 10.1 ps
   after the swaps fast hold worst slack 2.4 ps
   hold cells: 1725

Sign-off of 53941af
~~~~~~~~~~~~~~~~~~~

The build folder of c6dc8bb's build was copied into a clean clone of 53941af, and the last stage was run alone
(``make build/tessellator_backend/6_final.odb``). The steps that ``make signoff`` runs after it were then run by hand
side by side, with the same commands: the stream, the views with their read-back, scan chain list and pictures, the
sign-off command with ``--record``, and the own checks.

.. code-block:: text

   layout to final stream passed
   hand-off views passed
   sign-off command gave SIGNOFF FAIL tessellator_backend (not signed off): 26 passed; failed: clocks; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record
   own checks passed

.. code-block:: text

   OPEN  slack        53 of 54 items passed, 730 s
           fail hold/bist/FF: -0.002567 ns (at least 0), row_half[1].memory/collar/macro_read$_SDFF_PP0_/QN to row_half[1].memory/high_half/ren_in; 1 of 19105 endpoints miss, by 0.002567 ns in all
   FAIL  clocks       24 of 25 items passed, 1394 s
           fail pending/slew/*: nothing fails under the pending row tessellator_backend:clocks:slew/*: remove the row

The clock slew miss is closed: 56.6 ps at TT at its worst (``backlog[0]``), no pin over 60 ps, and ``clocks`` fails
only because its pending row no longer fails; that row is removed. Hold passes in func and shift at every corner
(+2.7 and +2.9 ps at FF) and in bist at SS and TT; in bist at FF the collar read register of ``row_half[1]`` misses
by 2.6 ps into its high macro's read enable, as in the builds of 81e6ebd and c6dc8bb. That miss stays open. Setup at
SS is +10.1 ps, port skew 36.8 ps at SS, mean insertion 308.4 ps, IR drop 1.94%, power 190.91 mW at TT (8.01 mW in
the clock network), cell area 10,802.4 um2 and wire 499,647 um. The sign-off run's skew figure reads 76.3 ps, against
71.8 ps in the build of c6dc8bb and 62.1 ps in that of 6967dac; the clock balance had read 91.5 ps of spread before
its swaps, with the ``sum_x`` registers late behind their repeater. Every other
check passed, ``bench`` (2,579 BIST cycles, throughput 0.9891), ``equiv``, ``gatesim``, ``mutants``, ``drc`` and
``lvs`` among them, and so did the own checks, the spare report and the views' read-back. The steps after the last
stage took 31 minutes side by side. ``signoff run --release`` was not run, and the ECO trial was not run on this base.

Clean build of f4d22c4
~~~~~~~~~~~~~~~~~~~~~~

The build of 53941af missed hold at FF in bist by 2.6 ps on ``row_half[1].memory/high_half/ren_in``, launched by
the collar's read register straight into the collar mux. The routed repair had left 5.7 ps there before its
reroute, and the last stage, whose passes swap only combinational cells, clock cells and the launching cell of a
scan hop, found no swap for it. Commit f4d22c4 adds two passes at the end of the last stage, each run with the
functional constraints (``scan_enable`` free, so shift paths are among them) and again with ``bist_mode`` free:

* launching registers: an endpoint whose worst path from a register is under the 5 ps hold margin at FF gets the
  register's slower threshold variant (SL to L, L to R), kept where the endpoint gains and the register's outputs
  and the design keep their setup margin at SS, and the design's worst hold at FF and total negative hold slack do
  not fall. The endpoint is timed on its path from the register, since with ``bist_mode`` free its own slack can be
  that of a path from the ``bist_mode`` port, which sign-off holds constant;
* delay cells: an endpoint still below 0 ps gets a delay cell (HB1 to HB4 in LVT, the smallest that meets the
  margin) ahead of its pin, or ahead of the collar mux where the pin is a macro's behind one, where the pin has 80 ps
  of setup at SS. The cells alone are legalized, and only the nets that they split are routed again. They are named
  ``hold_final_N`` and counted with the hold cells.

Before the build, the two passes were run on the flow's gcd example for ASAP7 (ORFS, routed), with a hold
uncertainty of 75 ps so that registers miss hold: with the registers left in RVT, 12 delay cells (HB1 and HB2);
with them set to LVT first, 3 register swaps and 24 delay cells (HB1 to HB4). The router left 0 violations in both,
and after extraction no path from a register missed hold at FF (the misses left start at input ports, which the
passes leave out). In a first trial the database was extracted in the same session ahead of the incremental
routing, and the router then stopped on DRT-0206 with pins outside their guides on 50 nets. The stage therefore reads
the routed repair's extraction from file, as before, and extracts only after its database is written.

A clean clone of f4d22c4 with an empty build folder was built by one ``make signoff SIGNOFF_FLAGS=--record`` at the
default thread counts, in 2 hours 53 minutes on 15 cores (layout stream after 2 hours 3 minutes), with a CI dry run
beside its first 20 minutes:

.. code-block:: text

   layout to final stream passed
   hand-off views passed
   sign-off command gave SIGNOFF PASS tessellator_backend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   own checks passed

The stages repeated those of the earlier clean builds: 802 hold cells after the tree, global route with overflow 0
and -2.5 ps of hold at FF, detailed routing with 0 violations, and the routed repair with 1,725 hold cells and
-2.5 ps of hold at FF on its extraction. The last stage placed the same two clock repeaters, and its earlier passes
left ``ren_in`` at -2.9 ps as in the build of 53941af. The register pass then found:

.. code-block:: text

   launching register swaps: 0
   register swap row_half\[1\].memory/collar/macro_read$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: row_half[1].memory/high_half/ren_in -2.6 -> 5.9 ps
   register swap vertex_bank\[1\].memory/collar/macro_write$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: vertex_bank[1].memory/high_half/wen_in 0.5 -> 7.7 ps
   ...
   launching register swaps with bist_mode free: 11
   hold misses from registers after the swaps: 0
   after the swaps slow setup worst slack 10.1 ps
   after the swaps fast hold worst slack 2.4 ps
   hold cells: 1725

The eleven swapped registers are collar registers of ``row_half[1]`` and ``vertex_bank[1]`` (read, write, six
address and two pattern registers of the bank), each from SDFHx1 in LVT to RVT. No endpoint was left below 0 ps,
so the delay cell pass added no cell and routed nothing, and the stage changed 46 cells, all by threshold swaps.

Sign-off, against the build of 53941af: hold at FF +2.7 ps in func and bist (-2.6 ps in bist before) and +2.9 ps in
shift, at ``point_data[41]`` into ``head_point[41]``; setup at SS +10.1 ps; port skew 36.8 ps at SS (36.9 ps in shift); mean insertion
308.4 ps at SS; clock slew 56.6 ps at TT; IR drop 1.94%; power 190.91 mW at TT, 8.01 mW of it in the clock network;
cell area 10,802.4 um2 with the spares; wire 499,647 um. These equal the figures of 53941af but for hold, since
the swapped registers move neither a wire nor a cell. The sign-off run's skew figure stays at 76.3 ps, against the
60 ps target. The own checks passed: SLVT 0.7% (519 of 77,729 standard cells), collar levels at most 1, the
four-state simulation, the scan shift and BIST simulations on the netlist, the spare report (18.9 um, none changed)
and the bench with one and three edge setup units. ``signoff run --only faults`` ran inside the sign-off run and
caught all 9 planted faults, the three database faults among them.

The pending list was then brought to what is open: the ECO trial's row, which named the slew miss of the base of
65174da, was removed, the hold cell row names this build, and the sign-off skew figure got a row of its own
(dbab7df, which changes no stage input). From that commit, with ``build/`` linked to this build's folder:

.. code-block:: text

   $ signoff run signoff/tessellator_backend.toml --release -j 8 --out build/signoff_release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 346 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tessellator_backend: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO trial ran on this base, and its sign-off passed (*Metal-only ECO trial*, Trial on the base of f4d22c4).
The routed picture and the congestion map drawn by this build are byte for byte those of the build of 53941af;
the floorplan picture was drawn again from this build's final database.

``make clock-trace`` then ran on the sign-off run's database and parasitics. At SS in func the 8,511 ``clk``
registers arrive from 290.1 to 371.0 ps (81.0 ps, mean 329.8 ps); at TT 66.2 ps, at FF 63.9 ps. The earliest clock
gate branch is ``front/reuse_cache/valid_bits/banks[5].valid_gate`` (298.5 ps mean at SS), the latest the reuse
cache's ``l2_gate`` (354.3 ps). Of the 1,725 hold cells, 1,307 are on logic paths, 399 on scan SI pins and 19 ahead
of collar muxes. On logic paths the trace counts 252 cells not needed at sign-off and 312 kept only by the routed
repair's 10 ps margin; 307 are needed by input ports against the mean arrival, and skew explains 293 wholly and 120
in part.

Open after this build: 1,725 hold cells against 1,500 (within the 1,915 that 2% over release 1.1 allows), and the
sign-off run's skew figure of 76.3 ps against 60 ps, both listed in signoff/pending.
