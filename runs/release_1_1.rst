Release 1.1
===========

Release 1.1 is built from a clean clone of commit 1e115ab into an empty build folder by one ``make signoff
SIGNOFF_FLAGS=--record``, at the pinned thread counts, and ``signoff run --release`` is then run on that database
from the main checkout. The stage inputs of 1e115ab are those of 00651e9 (the clock tree and hold repair), with the
routed timing repair of 3fd73e3, the collar level check of 5809471 and the routed clock balance of 1e115ab.

Builds on the way
-----------------

The first clean build, of 7e17a46, stopped in the routed timing repair:

.. code-block:: text

   scan hop pass: Error: timing_eco.tcl, 298 invalid command name "NULL"

The timer names a bracketed launching instance (``front/patch_input/loaded[60]$_SDFF_PP0_``) without the database's
escapes, so ``findInst`` missed it. Commit 3fd73e3 takes the instance from the database and lists the hops before any
swap. With the routed timing repair rebuilt in the same folder, the sign-off command then failed one check:

.. code-block:: text

   ERROR faults       7 of 8 items passed, 77 s
           error collar_extra_level: the command fails without the fault: FAIL
   collar_levels: vertex_bank[4].memory/high_half/raddr_in[1]: 2 logic levels between the collar and the pin

The hold repair had put ``vertex_bank[4].memory/pin_select/hold16021`` (``HB4xp67``) on the functional input of the
``raddr_in[1]`` collar mux. The resizer names a new cell after the hierarchy of the pin that it delays, and the check
counted every cell named inside the collar as collar logic. The cell delays the launch side of the mux, where the
plan puts hold delay, so commit 5809471 passes such cells through; a buffer between the mux and the pin, the planted
fault, still fails the check. Every other check of that run passed, and ``signoff run --only faults`` then passed 8 of
8. A third clean build, of 5809471, from a new clone and an empty folder, then gave SIGNOFF PASS (28 checks; the lock
is compared only in the main checkout), the own checks and the views' read-back passed, and every figure equalled
those of the build before it, in 2 hours 0 minutes with a second build beside it. Its clock skew at SS, 75.5 ps,
missed the 60 ps target, and its trace (below) put the extremes on whole gate branches of the routed clock. Commit
1e115ab adds the routed clock balance (*Clock tree and hold repair for release 1.1*, *Routed clock balance*). None
of these three builds is the release build; the build below is.

Release build
-------------

A clone of 1e115ab in a new folder, with ``build/`` linked to an empty folder, and one ``make signoff
SIGNOFF_FLAGS=--record`` at the default thread counts (6, with 10 for detailed routing and the routed repair). It
took 2 hours 0 minutes on 15 cores, with the clean build of 5809471 running beside it. Every step passed:

.. code-block:: text

   layout to final stream passed
   hand-off views passed
   sign-off command gave SIGNOFF PASS tessellator_backend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   own checks passed

The sign-off run's own lines for the checks that this release touches:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 342 s
   PASS  clocks       24 of 24 items passed, 667 s
   PASS  power        4 of 4 items passed, 558 s
   PASS  faults       8 of 8 items passed, 64 s
   figures: ... cell_area_um2=10578 wire_length_um=4.9307e+05 power_mw=189.34 period_ns=0.943 setup_slack_ns=0.010197 hold_slack_ns=0.005027 ...

The own checks gave ``BIST_NETLIST PASS`` (2,579 cycles), ``FOUR_STATE PASS``, 16 chains shifting with none failing,
collar levels 1, and ``slvt_share: 749 SLVT cells of 76078 standard cells``. The views' read-back ended
``read-back: 0 faults``. The build wrote ``runs/signoff.csv`` and ``doc/scan_chains.rst``, which the release commit
holds, and ``make pictures`` gave ``runs/routed.png`` and ``runs/congestion.png``.

Release run
-----------

From the main checkout, with ``build/`` linked to the release build's folder and the records of that build
(``runs/signoff.csv``, ``doc/scan_chains.rst``) in place, ``signoff run signoff/tessellator_backend.toml --release
-j 8 --out build/signoff_release`` took 17 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 410 s
   PASS  clocks       24 of 24 items passed, 681 s
   PASS  faults       10 of 10 items passed, 173 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tessellator_backend: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock compared the bench and its cases byte for byte, the two faults planted only at a release were caught, and
the recorded figures were compared. ``signoff/pending`` is empty.

Before and after
----------------

.. list-table:: Release 1.0 (27e700a), the gate balance alone (5809471) and release 1.1 (1e115ab), sign-off figures of clean builds
   :header-rows: 1

   * - figure
     - 1.0
     - 5809471
     - 1.1
   * - ``clk`` skew over the registers, func, SS / TT / FF
     - 107.5 / 78.9 / 63.7 ps
     - 75.5 / 57.0 / 46.8 ps
     - 54.7 / 40.9 / 39.1 ps
   * - ``clk`` mean insertion, SS / TT / FF
     - 312.7 / 232.7 / 187.6 ps
     - 304.7 / 226.0 / 181.8 ps
     - 304.6 / 226.0 / 181.8 ps
   * - ``apb_clk`` mean insertion and skew, SS
     - not recorded
     - 79.0 ps, 9.5 ps
     - 79.0 ps, 9.5 ps
   * - macro clock pins at SS, late arrival (trace)
     - 323.7 to 371.4 ps, mean 349.8 ps
     - 317.1 to 364.6 ps, mean 346.7 ps
     - 317.1 to 364.6 ps, mean 346.7 ps
   * - hold cells: logic, scan SI, collar mux inputs, macro inputs
     - 3,154: 2,550, 487, 109, 8
     - 1,877: 1,440, 405, 32, 0
     - 1,877: 1,440, 405, 32, 0
   * - setup at SS
     - +10.0 ps
     - +10.4 ps
     - +10.2 ps
   * - hold at FF, func / bist / shift
     - +5.1 / +5.1 / +5.1 ps
     - +5.0 / +5.0 / +5.0 ps
     - +5.0 / +5.0 / +5.0 ps
   * - hold at TT and SS, func
     - +12.6 ps, +20.3 ps
     - +12.1 ps, +17.6 ps
     - +11.9 ps, +18.2 ps
   * - placed cells, SLVT cells
     - 77,315, 680
     - 76,078, 741
     - 76,078, 749
   * - standard-cell area
     - 10,615.1 um2
     - 10,578.4 um2
     - 10,578.4 um2
   * - power at TT, clock network
     - 189.346 mW, 6.40 mW
     - 189.333 mW, 6.49 mW
     - 189.338 mW, 6.50 mW
   * - wire length
     - 495,569 um
     - 493,070 um
     - 493,070 um
   * - worst data slew, clock pin slew
     - 281.6 ps, 40.5 ps
     - 279.9 ps, 34.6 ps
     - 279.9 ps, 34.6 ps
   * - port registers from the mean arrival
     - 29.3 ps
     - 22.2 ps
     - 22.1 ps
   * - static IR drop
     - 1.94%
     - 1.94%
     - 1.94%

The power figures rest on the macros' typical-only Liberty and are estimates. The macros draw 164.7 mW of the 189.3
mW in each build.

Trace of the 5809471 database
-----------------------------

``make clock-trace`` on the database of 5809471 (gate balance only) gives the registers of ``clk`` at SS from 293.3 to 376.3 ps (late
arrivals), against 287.4 to 403.8 ps in 1.0. The earliest gated branch is BIST sequencer 1 (294.7 ps), the latest
the collar of vertex bank 2 (371.9 ps, 17 registers). The gates are balanced at the clock tree stage on placement
estimates, where the flow measured a register skew of 47.4 ps, and 53.8 ps at global route, and nothing in 5809471
moves a gate on the routed clock, which the sign-off run measured at 75.5 ps. Commit 1e115ab balances the routed
branches by threshold swaps.

.. code-block:: text

   hold cells by kind and cause
     logic path: 1440
       kept by the 10 ps margin                516
       needed, input port against the mean     303
       needed, skew explains it                257
       needed, skew explains part              140
       no timed path in any mode                 8
       not needed at sign-off                  216
     scan SI: 405
       kept by the 10 ps margin                290
       needed, input port against the mean      15
       needed, no logic on the path             16
       needed, skew explains it                 34
       needed, skew explains part               38
       not needed at sign-off                   12

The delay cells took the input ports from 900 cells to 303, about one per bit, and the smaller skew took the
cells between clock-gate branches from 760 to 542. Of the 1,877 cells, 806 are needed only by the routed repair's
10 ps margin and 229 are not needed at sign-off. That margin, which leaves the final hold at FF at +5.0 ps, now sets
the count, and the hold cell target of 1,500 is missed.

Trace of the 1.1 database
-------------------------

``make clock-trace`` on the release database gives the registers of ``clk`` at SS from 300.4 to 349.6 ps (late
arrivals, skew 49.2 ps, mean 325.8 ps), against 293.3 to 376.3 ps for 5809471. The collar of vertex bank 2 moved
from 371.9 to 347.0 ps and BIST sequencer 1 from 294.7 to 302.1 ps. The latest branches are now a group within
2 ps of each other (the reuse cache's valid-bit banks 3 and 4, the queue's entries 0 and 8 and that collar), and the
earliest those of BIST sequencer 1 and the point input's head (303.8 ps). There the pass stopped: no swap of a
clock cell above the latest or the earliest register lowered the spread within the margins. The macro clock pins stay from 317.1 to 364.6 ps (mean 346.7 ps), since no swapped cell
drives a macro.

.. code-block:: text

   hold cells by kind and cause
     collar mux input: 32
     logic path: 1440
       kept by the 10 ps margin                515
       needed, input port against the mean     303
       needed, skew explains it                256
       needed, skew explains part              140
       no timed path in any mode                 8
       not needed at sign-off                  218
     scan SI: 405
       kept by the 10 ps margin                294
       needed, input port against the mean      12
       needed, no logic on the path             15
       needed, skew explains it                 32
       needed, skew explains part               39
       not needed at sign-off                   13

The clock swaps come after the hold repair, so the same 1,877 cells stand; 809 are now needed only by the 10 ps
margin and 232 not at all at sign-off. Taking them out would reroute the design, which the routed repair's margin
exists to absorb, and removal on the routed release 1.0 database found 4 of 1,744 cells removable at a 15 ps margin.
The hold cell target of 1,500 stays missed at 1,877.
