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
