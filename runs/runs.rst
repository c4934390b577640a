Runs
====

Each row is a run that decided something. Times are in ps. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - before 9552c14
     - bench, run ``edges``
     - -
     - -
     - -
     - -
     - -
     - -
     - Latency on triangles with three new edges
   * - 9552c14
     - bench, all eleven runs
     - -
     - -
     - -
     - -
     - -
     - -
     - Latency on triangles with three new edges; Bench, coverage and mutants
   * - 9552c14
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,697 um2 cells, 6,106 um2 macros, 75,086 cells
     - First synthesis and the size parameter
   * - before 9552c14
     - detailed placement
     - -173.7 (func SS)
     - -
     - -6.9 (FF)
     - -
     - -
     - -
     - Placed timing at 943 ps
   * - 54c0901
     - detailed placement, placed timing
     - +1.1 (func and bist SS)
     - 0
     - -9.5 (FF, before the tree)
     - 0 (global route at placement)
     - -
     - 54% utilization of a 250.02 x 122.85 um core
     - Placed timing at 943 ps
   * - 9c5b09a
     - clock tree and global route
     - -51.4 (func SS, after repair)
     - -970
     - -7.5 (FF)
     - 0
     - -
     - 56% utilization, 6,663 hold cells
     - First clock tree and global route
