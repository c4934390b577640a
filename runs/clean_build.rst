Clean build of 8d043ef
======================

The design was built from an empty build folder in a fresh clone at commit 8d043ef with ``make -j 4 eco`` and then
``make signoff SIGNOFF_FLAGS=--record``. Every stage ran at its pinned thread count (6, and 10 for detailed routing
and the routed repair). The layout reached the final stream and the hand-off views were written, but the design is
not signed off.

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 518 s
           fail port_skew/func/SS/clk: 0.0578 ns (at most 0.04715), vertex_bank[1].memory/collar/finish$_SDFF_PP0_/CLK at 0.3627, mean 0.3049; 2 of 882 port registers over
   FAIL  gatesim      12 of 24 items passed, 577 s
           fail final/test=workload: ... ERROR triangle 0 at cycle 366 differs ...
   FAIL  equiv        5 of 6 items passed, 590 s
           fail registers: 4 of 8647 registers' next states differ from the synthesised netlist: front.evaluator.evaluate_stage[0], front.reuse_cache.e1_miss, front.reuse_cache.l2_key[0], vertex_bank[2].memory.collar.compare
   SIGNOFF FAIL tessellator_backend (not signed off): 23 passed; failed: gatesim, equiv, rtl, clocks

The own checks failed as well, with the BIST simulation of the final netlist reading unknown values
(``BIST_NETLIST FAIL: 3 errors``).

Cause
-----

The chain order step, which runs in the clock tree stage after the tree is built, traced each chain's tail from its
``scan_out`` port back through buffers to the last cell, and then moved the input of the first buffer on that path to
the new last cell. Where repair had put a buffer on the last cell's output that also drives logic, the logic was
moved with it, so four registers received another register's value. The walk now stops at a net that also feeds
logic and moves only the scan path (commit e4ecdd5). The build has not been repeated with the fix, so the fix is
unproven and the four items stand in the pending list.

The port skew miss is separate. With mirroring removed and the repair margins in place, the collar register that
finishes a BIST pass on vertex bank 1 is clocked 57.8 ps after the mean of the port registers at SS, against the
specification's 47.15 ps. The port registers are not balanced as a group by the flow.

Repeatability
-------------

A second build from an empty folder at the same commit gave identical synthesis, floorplan, power grid, scan
replacement and global placement databases, but its scan stitch database (``3_2_scan_stitch.odb``) differed, so
the two clock tree databases differ as well (average sink wire 48.51 um against 48.46 um). The clock tree stage was
therefore not run twice from one input in this build. The scan stitch difference has not been traced.

Figures of the clean build (SS, 8d043ef)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst data slew after the routed repair
     - 277.4 ps, against 320 ps
   * - data nets within 20 ps of the slew limit after detailed placement
     - 0 (worst 282.8 ps, largest data fanout 94)
   * - scan chains
     - 16 chains, 8,636 cells, 4 lockup latches, 11 unscanned flip-flops
   * - chain wire after the chain order step
     - 26.8 mm, against 21.3 mm as stitched

Setup, hold by mode, hold cells by kind, power, IR drop and clock figures of this build were not extracted into this
record, because the build fails function and is to be repeated.
