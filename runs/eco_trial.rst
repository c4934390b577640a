Metal-only ECO trial
====================

The metal-only ECO stage (``flow/scripts/metal_eco.tcl``, run by ``make eco-trial``) applies a change description
from ``eco/`` to a copy of the base's final database. A description takes spare cells, breaks their ties and
rewires pins with four commands (``take``, ``break_tie``, ``disconnect``, ``connect``). The stage compares every cell
and every pin connection with the start, and stops on any change that adds, removes, moves, turns or resizes a cell,
or rewires a spare that was not taken. Only the changed nets lose their wires. The global router follows them
through an incremental session, and the detailed router routes them around the wiring left in place.

Each changed net is timed at both corners, with the base's extraction for the other nets and a placement estimate
for the changed ones. A net that misses setup, hold, slew or capacitance gets the free spare buffer nearest to the
point halfway between its driver and its loads, and the loads move behind it. The routed result is extracted and
held to the base's timing.

The start is recorded by the digest of a DEF written from it. The odb file is not byte for byte the same from one
write to the next, while the DEF is, and it equals the DEF that the base's final stage wrote beside its database.

Trial on the 1.2 base
---------------------

The trial ran on the database of the clean build of e8a3d51 (*Release 1.2*), in that checkout after a fast-forward to
addfd95, which adds only the ECO stage and its files. ``make eco-trial`` found the base built, and the start's DEF
equalled the base's:

.. code-block:: text

   a347e4fabf11c75665b5e3b70d84362d  build/eco/trial/start.def
   a347e4fabf11c75665b5e3b70d84362d  build/tessellator_backend/6_final.def

``eco/trial_inverter_pair.tcl`` puts the two inverters ``spare_g46_inv_0`` and ``_1`` of group 46, the nearest to the
register (10.3 um), ahead of the data pin of ``offset_y[4]``, a register of the APB block, and breaks their ties. The
function is unchanged. The stage's own lines:

.. code-block:: text

   after the change: 1 endpoints moved by more than 0.5 ps
     registers/offset_y[4]$_SDFFE_PP0P_/D setup 4522.2 -> 4488.7 ps, hold 11.6 -> 25.8 ps
   router violations after the change: 0
   nets rerouted: 4, of which 4 changed
   rerouted registers/_0165_
   rerouted spare_g46_tie_low
   rerouted trial_offset_y4_inverted
   rerouted trial_offset_y4_restored
   layer V1 changed: 4 nets, 13 shapes removed, 14 added
   layer M2 changed: 4 nets, 19 shapes removed, 18 added
   layer V2 changed: 3 nets, 15 shapes removed, 20 added
   layer M3 changed: 3 nets, 8 shapes removed, 16 added
   layer V3 changed: 2 nets, 0 shapes removed, 8 added
   layer M4 changed: 2 nets, 0 shapes removed, 5 added
   layer V4 changed: 1 nets, 0 shapes removed, 2 added
   layer M5 changed: 1 nets, 0 shapes removed, 1 added
   layers unchanged: V0 M1 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

.. list-table:: Worst slack before and after the change, ps
   :header-rows: 1

   * - Corner and check
     - Base
     - After the change
   * - slow setup
     - 10.7
     - 10.7
   * - slow hold
     - 16.4
     - 16.4
   * - fast setup
     - 259.0
     - 259.0
   * - fast hold
     - 0.5
     - 0.5

No spare buffer was needed. The four rerouted nets are the register's old data net, the two new nets and the group's
tie-low net. M1 and every layer from V5 up are those of the base. With ten threads the stage took 7 minutes 41 seconds
from the checked start to the database, the stream 1 minute 41 seconds and the views 7 minutes.

A whole sign-off run of ``signoff/tessellator_backend_eco_trial.toml`` on the result, in its own out folder, gave
SIGNOFF FAIL, 27 checks passed. ``frozen`` passed: the base layers, fill included, the pins and the outline equal the
start. ``equiv`` against the synthesized netlist, ``routing``, ``drc``, ``lvs`` and ``slack`` passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  slack        54 of 54 items passed, 282 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  drc          3 of 3 items passed, 744 s
   FAIL  clocks       21 of 24 items passed, 610 s
           fail slew/func/TT: 67.389 ps (at most 60), back/triangle_output/triangle_valid$_SDFFE_PP0P_/CLK; 1 of 8653 pins over
   ERROR faults       6 of 8 items passed, 124 s
           error slvt_over_limit: the command fails without the fault: FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tessellator_backend_eco_trial: run once with --record, and commit it
   SIGNOFF FAIL tessellator_backend_eco_trial (not signed off): 27 passed; failed: clocks, faults, record; not applicable: lock, antenna, rebuilt, levels

The clock slew miss is the base's, on a pin that the change does not touch. The two faults fail because the ECO
configuration repeats the base's ``[[fault]]`` entries, whose commands name the base's database, and a fault's copy of
the project holds only the ECO's (``slvt_share: cannot run: database build/tessellator_backend/6_final.odb does not
exist``). Those entries must name the ECO's database, and the configuration needs a recorded row. Both are open.

Trial on the base of 65174da
----------------------------

The same description ran on the final database of the build of 65174da (*Release 1.2*, Builds of
65174da), whose start DEF the stage found equal to the base's. The stage's own lines:

.. code-block:: text

   router violations after the change: 0
   nets rerouted: 4, of which 4 changed
   layers unchanged: V0 M1 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

``signoff run signoff/tessellator_backend_eco_trial.toml --record`` in its own out folder (1 hour 25 minutes with the
stage, beside other runs) recorded its figures in ``runs/signoff.csv`` and gave:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 740 s
   PASS  slack        54 of 54 items passed, 595 s
   PASS  routing      6 of 6 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 1535 s
   PASS  faults       8 of 8 items passed, 260 s
   FAIL  electrical   16 of 19 items passed, 588 s
   SIGNOFF FAIL tessellator_backend_eco_trial (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, record

The one failure is the base's data slew at FF on ``patch_table/net15032``, which the change does not touch. The
faults now plant into the ECO's database and pass.

Trial on the base of f4d22c4
----------------------------

The same description ran on the final database of the clean build of f4d22c4 (*Release 1.2*, Clean build of
f4d22c4), in a clean clone of that commit with the build folder copied in; ``make eco-trial`` found the base built
and rebuilt no stage of it. The start's DEF equalled the base's:

.. code-block:: text

   50d68225e2673dc56445996cdd9aace7  build/eco/trial/start.def
   50d68225e2673dc56445996cdd9aace7  build/tessellator_backend/6_final.def

The stage's own lines:

.. code-block:: text

   spare buffers taken for repair: 0
   router violations after the change: 0
   nets rerouted: 4, of which 4 changed
   layers unchanged: V0 M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
   after the change: 2 endpoints moved by more than 0.5 ps
     registers/offset_y[4]$_SDFFE_PP0P_/D setup 4584.1 -> 4553.1 ps, hold 10.5 -> 23.9 ps
     bist_transfer/result_done[17]$_DFFE_PP_/SI setup 703.2 -> 702.6 ps, hold 27.4 -> 27.7 ps

The worst slack at each corner equals the base's (setup 10.1 ps at SS, hold 2.4 ps at FF in the stage's own timing).
``signoff run signoff/tessellator_backend_eco_trial.toml --record`` on the result, in its own out folder, from the
commit that removes the trial's pending row (dbab7df), recorded its figures in ``runs/signoff.csv`` and gave:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  electrical   19 of 19 items passed, 354 s
   PASS  slack        54 of 54 items passed, 357 s
   PASS  routing      6 of 6 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  faults       9 of 9 items passed, 173 s
   SIGNOFF PASS tessellator_backend_eco_trial: 30 passed; not applicable: antenna, rebuilt, levels, record

The base's slew miss of 65174da is gone (the routed repair's load split), and the trial has no pending row.

The 1.3 change on paper
-----------------------

On the base of 65174da the strobe's register ``registers/offset_written$_SDFF_PP0_`` (at 150.7, 121.6 um) takes
``registers/_0240_`` from the AOI21 ``registers/_1264_``; "OFFSET_Y not selected" is ``registers/net14783``
(driver ``place14789``) and "no committed write" ``registers/_0280_`` (driver ``_0744_``), found by evaluating the
address decode on the final database. The nearest NOR2 is ``spare_g52_nor2_0`` at (161.0, 124.3) um, 12.9 um from
the register and 11.4 and 10.6 um from the two drivers, about 35 um of new wire; the revision bit 0 moves
``registers/_1244_/B`` to ``revision_bit[0].tie_high``, 0.16 um away. The mapping below is that of the e8a3d51 base.

The fix for a torn offset makes a write of OFFSET_X stage its value and a write of OFFSET_Y send both. In the RTL the
send strobe ``offset_written`` then follows a committed write of OFFSET_Y alone. In the 1.2 netlist the strobe's
register ``registers/offset_written$_SDFF_PP0_`` (at 154.6, 113.3 um) takes ``registers/_0240_`` from the AOI21
``registers/_1336_``, whose inputs are "OFFSET_X not selected" (``_0583_``), "OFFSET_Y not selected" (``net12879``)
and "no committed write" (``_0388_``). The new strobe is the NOR of the last two.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Cells and nets
   * - take
     - ``spare_g46_nor2_1`` at (146.3, 112.5) um, 9.1 um from the register, and break the ties of its A and B
   * - make
     - A on ``registers/net12879`` (driver ``place12885``, 10.9 um away), B on ``registers/_0388_`` (driver
       ``_0878_``, 18.6 um away), Y to the register's D on a new net (9.1 um)
   * - break
     - the register's D from ``registers/_0240_``. The AOI21 is left without a load.
   * - revision
     - ``registers/_1316_/A`` from ``revision_bit[0].tie_low`` to ``revision_bit[0].tie_high`` beside it (0.16 um),
       so ID reads 0x7E550101

The distances are Manhattan, between cell centres. The new wire, about 39 um, and one NOR2 lie on a path of
``apb_clk`` at 10 ns, on which the register of the trial had 4.5 ns of setup slack. This is an estimate, not a timed
result. The spares, their ties and their spread therefore serve this change, and no change of the base followed.

Development
-----------

The stage was written on a copy of the release 1.1 final database with three spare groups added in place of fill,
before the 1.2 base was built. On it the stage also took one spare buffer for a change that overloaded a NOR2x1 (44
pins over the slew limit) and then routed clean, and it stopped, as it must, on a change that put the inverters into a
critical path (``spare buffers do not repair``) and on each kind of refused edit. Those test descriptions are not kept.

Not run
-------

The DRT-1231 retry was never needed, so it has not run. The stage times func mode only; the sign-off run times every
mode. A miss found after extraction stops the stage, since a second round of routing in the same session would lose
the router's patches.
