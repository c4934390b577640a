First whole sign-off run
========================

``signoff run signoff/tessellator_backend.toml -j 8 --record`` ran on the detailed route of commit f02a86f (RTL of
54345cc), streamed to GDS, in 30 minutes. It judged every check in ``func``, ``bist`` and ``shift`` at SS, TT and FF.
The routed repair stage had stopped in the router (``runs/routing.rst``), so the detailed route stands in for the
final database. Paths through the macros rest on their typical-only Liberty and are estimates.

.. code-block:: text

   open     slack        setup/func/SS -0.016767 ns, front/evaluator/second_weight_e1[9]$_SDFF_PN0_/QN to
                         front/evaluator/sum_z/partial_register[34]$_DFF_P_/D; 16 of 18749 endpoints miss
                         hold/bist/FF -0.081831 ns, row_half[1].memory/collar/macro_address[5]$_DFF_P_/QN to
                         row_half[1].memory/low_half/waddr_in[5]; 1244 of 18998 endpoints miss
   open     clocks       port_skew/func/SS/clk 0.082682 ns (at most 0.04715), back/triangle_output/triangle_valid
                         at 0.3936, mean 0.3109; 18 of 880 port registers over
                         slew/func/TT 62.099 ps (at most 60), back/part_stage_3/out_data[54]$_DFF_P_/CLK
   open     electrical   slew/func/SS 6 pins over; worst front/evaluator/sum_x/second_product/_1755_/C 0.3203 ns
                         port_buffers 10 ports meet logic with no buffer or pad between: scan_in[2], scan_out[10], ...
   SIGNOFF FAIL tessellator_backend (not signed off): 6 passed; failed: gatesim, size, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
   exceptions, record; open: slack, clocks, electrical

Every check listed as failed failed only on its pending row: the rows written before a routed database existed,
under which nothing failed any more. Their own items all passed: gate-level simulation of the synthesized and the
final netlist, size, equivalence of the two netlists, the final netlist against the RTL, structure, crossings,
placement, macros, grid, routing (no router violation, no open or short), antenna, power, drop, DRC, LVS, corners,
parasitics, SDC, constraints, exceptions and the record. The pending file now holds the open items alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - -16.8 / +189.1 / +277.7 ps
   * - hold slack, func SS / TT / FF
     - +6.8 / +11.5 / +4.5 ps
   * - hold slack, bist SS / TT / FF
     - -75.6 / -79.0 / -81.8 ps
   * - hold slack, shift SS / TT / FF
     - +6.0 / +11.5 / +4.5 ps
   * - clock arrival, mean at the registers (SS)
     - ``clk`` 310.9 ps, ``apb_clk`` 80.9 ps
   * - clock skew, port skew, clock slew
     - 153.5 ps, 83.2 ps, 62.1 ps
   * - power at TT on the workload
     - 189.8 mW, an estimate, of which the macros 164.7 mW (their typical-only Liberty power with the
       specification's 2 mW or 5 mW added to each), clock 6.4 mW, leakage 2.8 mW
   * - static drop
     - 1.94% (13.6 mV), limit 2.5%
   * - DRC
     - 0 markers in judged rules; 46,493 in 16 rules that stock blocks break too; 68 of 338 windows checked
   * - placement
     - die 253.80 x 126.90 um, core 249.48 x 122.58 um, 81,150 cells placed, 56.5% utilization
   * - routing
     - 492 mm of wire, 803,413 vias, no router violation
   * - synthesis
     - 74,848 cells, 63,852 without buffers and ties, 8,647 registers
   * - coverage, mutants
     - 100% of lines and branches; 86.7% of 30 and 80% of 20 in control logic
   * - bench
     - 0.9891 triangles per cycle; BIST 2,579 cycles
   * - exceptions
     - 29, covering 533 endpoints

``runs/signoff.csv`` holds the recorded figures.

Diagnosis and next steps.

* Setup at SS misses by 16.8 ps on the evaluator's partial-product registers. The repair stage resized for it.
* bist hold misses because the earlier stages repaired bist hold through a timer that passes no clock through the
  collars' clock gates (``runs/routing.rst``). The clock tree and global route stages are to repair hold with
  ``bist_mode`` free, as the repair stage does.
* Port skew: the stream ports' registers spread from 0.23 to 0.39 ns at SS around a mean of 0.31 ns, against a
  window of 47 ps. They sit on many leaves of a tree whose skew is 150 to 280 ps; they need leaves of their own,
  balanced to each other.
* The slew misses (320.3 against 320 ps, and 62.1 against 60 ps on one clock pin) and the scan port buffers are
  small, and the repair stage covers the data side of them.

Hand-off views. ``make views`` at commit 1952202 built all ten views from the same routed database in 12 minutes:
the GDS, the LEF abstract, the netlist, the two SPEF files, the SS and FF timing models (each in a session of its
own) and the SDC of each mode. The models differ as their corners should: ``triangle_valid`` leaves 504 ps after the
``clk`` pin at SS and 296 ps at FF with the lightest load, the block's clock insertion included.

Sign-off on the routed repair stage
===================================

``signoff run signoff/tessellator_backend.toml -j 8 --record`` ran on the final database of commit e898497 (RTL of
54345cc): the third clock tree, its detailed route, and the routed repair stage with the whole design routed again
(``runs/clock_tree.rst``, ``runs/routing.rst``), streamed to GDS. It took 29 minutes and judged every check in
``func``, ``bist`` and ``shift`` at SS, TT and FF. Paths through the macros rest on their typical-only Liberty and
are estimates.

.. code-block:: text

   fail setup/func/SS: -0.016165 ns (at least 0), front/evaluator/second_weight_e1[15]$_SDFF_PN0_/QN to
        front/evaluator/sum_x/partial_register[84]$_DFF_P_/D; 4 of 18749 endpoints miss
   fail hold/func/FF: -0.001544 ns (at least 0), front/patch_input/descriptor_corners[94]$_DFF_P_/QN to
        patch_table/table_macro/wd_in[94]; 2 of 18741 endpoints miss
   fail hold/shift/FF: -0.001544 ns, the same path; 2 of 18255 endpoints miss
   SIGNOFF FAIL tessellator_backend (not signed off): 25 passed; failed: slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` and ``electrical`` failed only on pending rows under which nothing failed any more: port skew, clock
slew, data slew and the scan port buffers all pass, as does bist hold. Those rows are gone, and the pending file
holds the setup miss at SS and the two hold endpoints at FF. Every other check passed: rtl (the loop of the first
repair run is gone), gate-level simulation, equivalence, DRC, LVS, drop, power, crossings, routing, SDC,
constraints and exceptions among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - -16.2 / +201.7 / +277.1 ps
   * - hold slack, func SS / TT / FF
     - +18.2 / +13.9 / -1.5 ps
   * - hold slack, bist SS / TT / FF
     - +18.2 / +13.9 / +4.8 ps
   * - hold slack, shift SS / TT / FF
     - +18.2 / +13.9 / -1.5 ps
   * - clock arrival, mean at the registers (SS)
     - ``clk`` 309.2 ps, ``apb_clk`` 79.1 ps
   * - clock skew, port skew, clock slew
     - 94.3 ps (153.5 before), 32.9 ps (83.2 before; limit 47), 53.3 ps (limit 60)
   * - power at TT on the workload
     - 189.5 mW, an estimate, of which the macros 164.7 mW (their typical-only Liberty power with the
       specification's 2 mW or 5 mW added to each), clock 6.3 mW, leakage 2.8 mW
   * - static drop
     - 1.94% (13.6 mV), limit 2.5%
   * - DRC
     - 0 markers in judged rules; 46,005 in 16 rules that stock blocks break too; 68 of 338 windows checked
   * - placement
     - die 253.80 x 126.90 um, core 249.48 x 122.58 um, 80,713 cells placed, 56.3% utilization
   * - routing
     - 489 mm of wire, 799,587 vias, no router violation
   * - synthesis
     - 74,848 cells, 63,852 without buffers and ties, 8,647 registers
   * - coverage, mutants
     - 100% of lines and branches; 86.7% of 30 and 80% of 20 in control logic
   * - bench
     - 0.9891 triangles per cycle; BIST 2,579 cycles

``runs/signoff.csv`` holds the recorded figures. The hand-off views and the project's own checks were built and run
on the same database at the same commit (``make views``, ``runs/own_checks.rst``).

``make signoff`` itself ran at commit d4e4e55 through its layout and views steps on the first database of the repair
stage, and its sign-off step was stopped when the rtl loop showed; the run above and the views and own checks were
then started one by one on the corrected database. A whole ``make signoff`` from a clean checkout has not been run.

Diagnosis.

* Setup. The repair stage met +29.0 ps on the detailed route's parasitics, and routing the whole design again moved
  the evaluator's partial-product paths by up to 45 ps. A reroute of only the changed nets, with the kept wires
  under new cells taken off as well, would leave the other paths' parasitics as they were.
* Hold at FF. Two write-data pins of the patch table miss by 1.5 ps after the same reroute.

Sign-off on the routed timing repair
====================================

Commit 7ca10e8 added the routed timing repair as the final stage (``runs/routing.rst``): 43 threshold-voltage swaps
on the routed repair stage's database of e898497, with no cell moved and no wire changed.

``make -j 4 signoff SIGNOFF_FLAGS=--record`` at 7ca10e8 built the new stage, the stream, the ten views and the own
checks, and the sign-off command judged every timing check met. It failed only on the three pending rows, under
which nothing failed any more:

.. code-block:: text

   fail pending/setup/*: nothing fails under the pending row tessellator_backend:slack:setup/*: remove the row
   fail pending/hold/func/FF: nothing fails under the pending row tessellator_backend:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row tessellator_backend:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL tessellator_backend (not signed off): 27 passed; failed: slack; ...

Commit f6db0ff emptied the pending file, and ``make -j 4 signoff SIGNOFF_FLAGS=--record`` ran again. The stages,
stream and views were current by their content stamps, so the sign-off command ran on the same database, and the
own checks ran again on it. The sign-off step took 27 minutes.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 603 s
   PASS  clocks       24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS tessellator_backend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   layout to final stream passed
   hand-off views passed
   own checks passed

Paths through the macros rest on their typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +10.1 / +201.7 / +277.1 ps (``sum_x/partial_register[84]`` at SS)
   * - hold slack, func SS / TT / FF
     - +18.2 / +13.9 / +5.1 ps (``patch_table/table_macro/wd_in[94]`` at FF)
   * - hold slack, bist SS / TT / FF
     - +18.2 / +13.9 / +4.8 ps (``vertex_bank[3].memory/low_half/waddr_in[0]`` at FF)
   * - hold slack, shift SS / TT / FF
     - +18.2 / +13.9 / +5.1 ps
   * - setup slack, shift SS
     - +4,425 ps (10 ns shift clock)
   * - clock arrival, mean at the registers (SS)
     - ``clk`` 309.2 ps, ``apb_clk`` 79.1 ps
   * - clock skew, port skew, clock slew
     - 94.3 ps, 32.9 ps (limit 47), 53.3 ps (limit 60)
   * - data slew, SS
     - 319.4 ps at worst (limit 320), 0 pins over
   * - power at TT on the workload
     - 189.5 mW, an estimate, of which the macros 164.7 mW (their typical-only Liberty power with the
       specification's 2 mW or 5 mW added to each), clock 6.3 mW, leakage 2.8 mW
   * - static drop
     - 1.94% (13.6 mV), limit 2.5%
   * - DRC
     - 0 markers in judged rules; 46,005 in 16 rules that stock blocks break too; 68 of 338 windows checked
   * - LVS
     - 0 opens of 82,644 nets, 0 shorts; the kit has no LVS deck, so the stream's metal is traced to the cells' pins
   * - placement
     - die 253.80 x 126.90 um, core 249.48 x 122.58 um, 80,713 cells placed, 56.3% utilization
   * - routing
     - 489 mm of wire, 799,587 vias, no router violation
   * - synthesis
     - 74,848 cells, 63,852 without buffers and ties, 8,647 registers
   * - coverage, mutants
     - 100% of lines and branches; 86.7% of 30 and 80% of 20 in control logic
   * - bench
     - 0.9891 triangles per cycle; BIST 2,579 cycles

The same database then passed ``signoff run signoff/tessellator_backend.toml -j 8 --release`` (the release bars,
with nothing open), started on the checkout of f6db0ff, in 40 minutes beside other runs:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tessellator_backend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the release run the record check compares the figures with ``runs/signoff.csv`` and passes.

The sign-off command adds the specification's figure for each macro, 2 mW for a register file and 5 mW for the
patch table (45 mW in all), to the macro's own power from its Liberty model. Those models are the kit's typical-only
views, whose 119.7 mW here is nearly all clock-pin energy charged on every edge of the ungated macro clocks, so the
macros' 164.7 mW is 119.7 mW of model power and 45 mW of the specification's figures. The standard cells give
24.8 mW from the workload's activity on the final netlist at TT. The static drop is computed at that power, with
each register file drawing 7.84 mW and the patch table 7.98 mW, so the drop and the power are estimates.

``runs/signoff.csv`` holds the recorded figures. The data-slew margin is 0.6 ps on one pin of the evaluator's
second product at SS, and the hold margins at FF are 4.8 to 5.1 ps: small, and left as they are.

Not run here: the sign-off command's DRC judged 68 of the die's 338 windows, its own sampling for this kit; other
windows were not drawn. Six checks were not applicable, each with the command's reason: ``rebuilt`` (no rebuilt
view is listed), ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block), ``faults`` (no fault is listed) and ``record`` (the figures were written,
not compared).

Sign-off with the data-slew margin
==================================

A clean rebuild of f6db0ff failed data slew at SS by 4.5 ps on one net (``runs/routing.rst``, *Clean rebuild and
the data-slew margin*). Commit df0c41f added the slew pass to the routed timing repair, and
``make -j 4 signoff SIGNOFF_FLAGS=--record`` ran on the working build: the final stage ran again (44 swaps, one of
them for slew), then the stream, the views, the sign-off command and the own checks.

.. code-block:: text

   PASS  electrical   19 of 19 items passed      slew/func/SS: 0 pins over; worst 0.2977 ns (at most 0.32)
   PASS  slack        54 of 54 items passed
   SIGNOFF PASS tessellator_backend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   layout to final stream passed
   hand-off views passed
   own checks passed

Every figure in the table above is unchanged at the precision given there, except the data slew, now 297.7 ps at worst against
319.4 ps, and the SLVT count, 578 cells. The own checks passed on the new database with the figures listed in
``runs/own_checks.rst``.

``signoff run signoff/tessellator_backend.toml -j 8 --release`` then ran on the same database of df0c41f, in 32
minutes beside other runs:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS tessellator_backend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release build of 27e700a
========================

The release database comes from a fresh clone built from an empty folder. Its previous run, at commit b159f3e,
failed hold at FF in every mode by 3.3 ps on one scan hop, from ``front/evaluator/sum_y/tie`` to the ``SI`` pin of
``front/evaluator/sum_y/rounded[0]``, for which the routed timing repair found no swap. Commit 27e700a lets the
routed timing repair take the launching scan cell's slower threshold-voltage variant for such a hop.
In the clone at 27e700a, ``make signoff SIGNOFF_FLAGS=--record`` ran the final stage again, then the
stream, the ten hand-off views, the sign-off command and the own checks. The earlier stages were current by their
content stamps. It took 32 minutes. The final stage's log gives:

.. code-block:: text

   scan hop swaps: 1
   cells swapped: 56
   after the swaps fast hold worst slack 5.1 ps
   hold cells: 3154

.. code-block:: text

   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    11 of 11 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  slack        54 of 54 items passed, 234 s
   PASS  corners      14 of 14 items passed, 234 s
   PASS  macros       11 of 11 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  bench        16 of 16 items passed, 309 s
   PASS  power        4 of 4 items passed, 484 s
   PASS  rtl          7 of 7 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  constrained  26 of 26 items passed, 659 s
   PASS  clocks       24 of 24 items passed, 659 s
   PASS  exceptions   3 of 3 items passed, 659 s
   PASS  sdc          30 of 30 items passed, 660 s
   PASS  routing      6 of 6 items passed, 664 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 74 s
   SIGNOFF PASS tessellator_backend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   layout to final stream passed
   hand-off views passed
   sign-off command gave SIGNOFF PASS tessellator_backend: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
          levels, record
   own checks passed

The sign-off command passed every check that applies, and the stream, the views and the own checks passed. Paths
through the macros rest on their typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - df0c41f
     - 27e700a
   * - setup slack, func SS / TT / FF
     - +10.1 / +201.7 / +277.1 ps
     - +10.0 / +200.5 / +264.8 ps
   * - hold slack, func SS / TT / FF
     - +18.2 / +13.9 / +5.1 ps
     - +20.3 / +12.6 / +5.1 ps
   * - hold slack, bist SS / TT / FF
     - +18.2 / +13.9 / +4.8 ps
     - +20.3 / +12.6 / +5.1 ps
   * - hold slack, shift SS / TT / FF
     - +18.2 / +13.9 / +5.1 ps
     - +20.3 / +12.6 / +5.1 ps
   * - clock arrival, mean at the registers (SS)
     - ``clk`` 309.2 ps, ``apb_clk`` 79.1 ps
     - ``clk`` 312.7 ps, ``apb_clk`` 78.2 ps
   * - clock skew, port skew (limit 47.15), clock slew (limit 60)
     - 94.3 ps, 32.9 ps, 53.3 ps
     - 107.5 ps, 29.3 ps, 40.5 ps
   * - data slew, SS (limit 320)
     - 297.7 ps
     - 281.6 ps
   * - power at TT on the workload, an estimate
     - 189.5 mW, of which the macros 164.7 mW, clock 6.3 mW, leakage 2.8 mW
     - 189.3 mW, of which the macros 164.7 mW, clock 6.4 mW, leakage 2.8 mW
   * - static drop (limit 2.5%)
     - 1.94% (13.6 mV)
     - 1.94% (13.55 mV)
   * - DRC markers in the 16 rules that stock blocks break too
     - 46,005
     - 46,064
   * - cells placed, utilization
     - 80,713, 56.3%
     - 77,315, 55.6%
   * - SLVT cells
     - 578 (0.7%)
     - 680 (0.9%)
   * - hold cells
     - 6,651
     - 3,154
   * - routing
     - 489 mm of wire, 799,587 vias
     - 496 mm of wire, 784,237 vias
   * - synthesis, bench
     - 74,848 cells; 0.9891 triangles per cycle, BIST 2,579 cycles
     - 74,848 cells; 0.9891 triangles per cycle, BIST 2,579 cycles

The power is an estimate. Of the macros' 164.7 mW, 119.7 mW is each macro's own power from the kit's typical-only
Liberty, nearly all of it clock-pin energy, and 45 mW is the specification's figure for each macro, 2 mW for each of
the 20 register files and 5 mW for the patch table. The standard cells give 24.6 mW from the workload's activity on
the final netlist at TT. The static drop of 1.94% (13.55 mV) is computed from that power, with ideal supplies on the
23 M9 pin shapes of each net, so it is an estimate as well.

The hold cells number 3,154, of which 2,550 delay logic paths, 487 scan paths into ``SI`` pins, 109 the collar mux
inputs and 8 macro inputs directly. That is 154 over the budget of 3,000 in *Design review*, R9. The chains hold
8,636 scan cells and 4 lockup latches, with 21.3 mm of chain wire as stitched and 27.4 mm after the chain order step.
The clock skew of ``clk`` at SS is 107.5 ps against 94.3 ps at df0c41f.

Not run here: the sign-off command's DRC judged 68 of the die's 338 windows, its own sampling for this kit, and the
release bars (``--release``) were not run on this database. Six checks were not applicable, each with the command's
reason: ``rebuilt`` (no rebuilt view is listed), ``lock`` (there is no lock file to compare), ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block),
``record`` (the figures were written, not compared).
