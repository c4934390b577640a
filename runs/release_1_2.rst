Release 1.2 candidate
=====================

Release 1.2 adds spare cells and a metal-programmable revision to the base (*Spare cells of release 1.2*) and a
metal-only ECO stage (*Metal-only ECO trial*). The candidate below is not signed off: its one clean build failed two
checks, and no clean build has been made since their fixes.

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
