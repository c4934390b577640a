Detailed routing and the routed repair
======================================

Trial on the first global route
-------------------------------

``flow/scripts/detail_route.tcl`` of commit 9c5b09a ran on the global route of that commit with eight threads, as a
measure of the router's time and convergence before timing was met. It converged in eight iterations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23079.
   [INFO DRT-0199]   Number of violations = 3875.
   [INFO DRT-0199]   Number of violations = 2434.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   router violations: 0
   [ERROR DPL-0050] No fillers found for RVTN.

The fill that followed the router stopped: the rows hold cells of three threshold flavors, and the placer fills
each gap with a filler of its neighbours' implant, while the stage named only the LVT fillers. The database was not
written. Fill now comes before the router, with the filler and decap cells of all three flavors, since a decap
placed after routing can also break spacing to the wires.

Detailed route of the second global route
-----------------------------------------

Commit 3db8483, on the second global route (``runs/clock_tree.rst``), ten threads. Fill placed 101,664 cells, pin
access took 6 minutes, and the router 40 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22966.
   [INFO DRT-0199]   Number of violations = 3568.
   [INFO DRT-0199]   Number of violations = 2699.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 491839 um.
   Total number of vias = 803413.
   router violations: 0

The wire is on M2 (114 mm), M3 (176 mm), M4 (101 mm), M5 (57 mm), M6 (36 mm) and M7 (8 mm); nothing is routed on M1,
M8 or M9. Utilization stays at 56%.

Sign-off timing of the routed database, before the repair
---------------------------------------------------------

``signoff run --only timing`` on the routed database, through a copy of the configuration that names it, took
11 minutes. Its misses set the work of the repair stage.

.. code-block:: text

   fail setup/func/SS: -0.016767 ns, front/evaluator/second_weight_e1[9]$_SDFF_PN0_/QN to
        front/evaluator/sum_z/partial_register[34]$_DFF_P_/D; 16 of 18749 endpoints miss
   fail hold/bist/FF: -0.081831 ns, row_half[1].memory/collar/macro_address[5]$_DFF_P_/QN to
        row_half[1].memory/low_half/waddr_in[5]; 1244 of 18998 endpoints miss
   fail hold/shift/SS: -0.26664 ns, offset_transfer/request$_SDFFE_PP0P_/QN to
        offset_transfer/request_sync/first_stage$_SDFF_PP0_/D; 51 of 18745 endpoints miss
   fail slew/func/SS: 6 pins over; worst front/evaluator/sum_x/second_product/_1755_/C 0.3203 ns (at most 0.32)
   fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[2], scan_out[10], ...

Func hold passed at every corner. The flow's own report gave -16.8 ps of setup at SS, the same as sign-off.

Diagnosis.

* bist hold. In bist mode the collar registers run on the collars' clock gates, whose enable ``bist_mode`` holds at
  1. With the enable constant the flow's timer passes no clock edge through the gate, so the earlier stages'
  repair in bist mode saw one endpoint, where sign-off, which times through such gates, sees 1,244. A session on
  the routed database with ``bist_mode`` left free found the same path at -81.8 ps. The repair stage therefore
  repairs hold with ``bist_mode`` free, over the paths of both modes. The clock tree and global route stages still
  use the bist constraints, and are to take the same form at the next full pass.
* shift hold. The shift constraints time ``clk`` and ``apb_clk`` together, so the functional crossings, which end on
  D pins of registers that take SI while shifting or of unscanned synchronizer stages, were held to hold checks
  that mean nothing in that mode. The shift constraints now take them out for hold, by a false path through the
  registers' D pins between the two clocks, and hold ``reset_n`` released as they already held ``apb_reset_n``.
  With that, a session on the routed database gave no shift hold miss but the reset synchronizer's first stage
  (-45.5 ps), which the held ``reset_n`` removes. The chains' own crossings end on SI pins and keep their checks.
* port buffers. The scan ports join the chains after the port buffers are placed. The repair stage puts a buffer
  beside each scan port that meets a register directly.
* setup and slew. The evaluator's partial-product paths, within 17 ps; left to the repair.

Routed repair stage
-------------------

``flow/scripts/eco.tcl`` of commit f02a86f ran on the routed database with ten threads. It buffered eleven scan
ports, inserted 264 hold buffers in func mode and 313 with ``bist_mode`` free (1,420 endpoints found), resized one
cell for setup, legalized, took the wires off 2,678 touched nets, routed them globally (13 mm, no overflow) and
started the router. The router stopped in its second iteration.

.. code-block:: text

   [INFO RSZ-0046] Found 1420 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 313 hold buffers.
   nets to reroute: 2678
   [INFO DRT-0199]   Number of violations = 1419.
   [INFO DRT-0199]   Number of violations = 83.
   [ERROR DRT-1231] Pin front/reuse_cache/bank_write_enable\[4\]$_SDFF_PP0_/SI does not have access point
   Error: eco.tcl, 164 DRT-1231

No database was written. The pin belongs to a flop that the repair did not touch; the cells placed beside it took
its last access point. The next form of the stage keeps every unchanged cell locked while the new ones are
legalized, and takes the wires off the nets of any pin that the router reports without access before routing again.
Two earlier tries of the stage stopped in the resizer (RSZ-0074, a tree from global routes on a net whose guide
reached one of its two pins) and in a buffer insertion on a port net that the timer could not name (RSZ-3001); the
stage was changed for each.

Until the stage runs through, the detailed route is the final database: the stream, the views and the sign-off run
are made from it (``FINAL_STAGE`` in ``flow/backend.mk``).

Routed repair stage, second form
--------------------------------

The stage took the form named above and ran, outside make, on the same routed database of f02a86f with eight
threads: 81,149 unchanged cells locked while the placer legalized the new ones, 1,373 changed nets rerouted (2,678
before the lock), and on DRT-1231 the wires of every net on the named cell taken off and the router started again.

.. code-block:: text

   cells locked through legalization: 81149
   nets to reroute: 1373
   [INFO DRT-0199]   Number of violations = 682.
   [INFO DRT-0199]   Number of violations = 60.
   [ERROR DRT-1231] Pin front/reuse_cache/bank_write_enable\[4\]$_SDFF_PP0_/SI does not have access point
   attempt 1: no access to front/reuse_cache/bank_write_enable\[4\]$_SDFF_PP0_/SI, the nets of ... are routed again
   [INFO DRT-0199]   Number of violations = 52.
   Viol/Layer          M1     M2     M3     V3     V5
   CutSpcTbl            0      0      0      1      1
   Metal Spacing        0      0      5      0      0
   Min Area             2      0      0      0      0
   Short                2     33      2      0      0
   eolKeepOut           0      6      0      0      0

The same pin stopped the router again, in the same iteration, although the cell and its neighbours had not moved.
The second attempt ran through, but 52 violations stayed unchanged from its third iteration to its last. The
router's report names in each a new net of the repair against a net whose wires were kept, for example
``table_write_data[151]`` against ``net22575`` on M2: the router mends the nets that it routes and leaves kept
wires where they lie. No database was written: the router command ran inside ``tee``, which passed
``$drc_report`` unsubstituted, so the report went to a file of that literal name and the stage stopped when it
could not open the report that it expected.

The stage now takes the wires off every net after the repair and routes the whole design again from a fresh global
route, around the placement as changed (the unchanged cells still locked), so that no kept wire meets a new cell.
It reads the violation count from the router itself, and a database with any left is written aside as
``6_final_unclean.odb`` for diagnosis while the stage fails.

Third full pass: detailed route and routed repair
-------------------------------------------------

Commit e00e357 routed the third clock tree (``runs/clock_tree.rst``) with ten threads. Detailed routing took 35
minutes and ended with no violations: 488 mm of wire and 796,309 vias. On its own extraction the flow read -12.6 ps
of setup at SS and -8.1 ps of hold at FF.

The repair stage, in the form described above, then ran through:

.. code-block:: text

   buffer on port scan_in[2] ... (12 scan ports)
   [INFO RSZ-0094] Found 10 endpoints with setup violations.          (-12.589 to +5.857 on the routed parasitics)
   [INFO RSZ-0032] Inserted 268 hold buffers.                         (func)
   [INFO RSZ-0032] Inserted 25 hold buffers.                          (bist_mode free, 50 endpoints, worst +3.5)
   cells locked through legalization: 80401
   nets changed: 620
   wires removed: 82277 nets
   [INFO GRT-0096] Final congestion report: ... 20.95% ... 0 / 0 / 0
   router violations after the change: 0
   after the change slow setup worst slack -19.4 ps
   after the change fast hold worst slack 0.9 ps
   hold cells: 6651

The second hold pass, with ``bist_mode`` free, found 50 endpoints and none below zero: the tree and global-route
stages had already repaired the collar paths. The whole reroute took 36 minutes and left no violation, 490 mm of
wire and 799,564 vias. It cost setup: the repair met +5.9 ps on the detailed route's parasitics, and the rerouted
design read -19.4 ps (TNS -40.1 ps) on the evaluator's ``sum_x`` partial-product registers. Six pins of one net in
the evaluator's second product stayed at 320.6 ps of slew against 320.

A sign-off run on that database, stopped once these had shown, found the netlist's rtl check failing: a loop
through ``scan_out[5]`` and one collar register whose next state differed from the RTL. The stage had moved the
output port onto its new net and left the old net, named ``scan_out[5]`` and still loading a collar register's
slew buffer, inside the block; the netlist writer joined that net to the port. The stage now keeps each output port
on its own net and moves the driver and the other loads ahead of the buffer. It also repairs setup to a margin of
30 ps before the reroute, against the 25 ps that the reroute had cost.

Commit e898497 ran the stage again on the same detailed route:

.. code-block:: text

   [INFO RSZ-0094] Found 132 endpoints with setup violations.         (-12.589 to +29.033 at a 30 ps margin)
   [INFO RSZ-0051] Resized 121 instances: 9 up, 0 up match, 0 down, 112 VT
   [INFO RSZ-0032] Inserted 268 hold buffers.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   cells locked through legalization: 80286
   nets changed: 894
   router violations after the change: 0
   after the change slow setup worst slack -16.2 ps
   after the change fast hold worst slack -1.5 ps
   tns max -31.5
   SLVT share 0.7% (558 of 75642 cells)
   hold cells: 6651

The reroute took 35 minutes, with 489 mm of wire and 799,587 vias. The margin did not carry through it: the
partial-product paths moved by up to 45 ps against the parasitics that the repair read, and not by one amount.
Setup at SS and hold at FF both miss after this pass; a reroute of only the changed nets, with the kept wires
under new cells taken off too, is the next form to try, since it leaves the other paths' parasitics as they were.
