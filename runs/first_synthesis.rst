First synthesis and the size parameter
======================================

The first synthesis of the full RTL (commit 9552c14, ``EDGE_UNITS`` = 2) used the flow's own settings: slow-corner
LVT libraries, no adder map and ``-noabc`` mapping, with the module hierarchy kept. Yosys reported the following.

.. code-block:: text

   75086 1.58E+04 cells
   Chip area for top module '\tessellator_backend': 15803.425540
     of which used for sequential elements: 2521.465200 (15.96%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - Cells, all
     - about 45,500
     - 75,086
   * - Cells without buffers and ties
     -
     - 64,098
   * - Flops
     - about 6,500
     - 8,647
   * - Standard-cell area (um2)
     - about 6,300
     - 9,697
   * - Macro area (um2)
     - 6,240
     - 6,106

The count is well over the planned 50,000. ``EDGE_UNITS`` = 3 adds a third edge unit of about 4,900 cells and moves
the count further away, and 1 cannot reach the throughput, so the size parameter stays at 2. The excess comes from
function that the plan priced low, not from padding.

* The evaluator's six multipliers are exact 17 by 29 bit Booth products, because the specification keeps full
  precision up to one rounding. They take about 3,500 cells per coordinate, against a plan of 10,000 cells for the
  whole evaluator.
* The back end holds a vertex queue of 12 entries between the front and triangle assembly (1,205 flops), which the plan's
  budget table did not list. It absorbs the front's points when ``triangle_ready`` is low.
* About 11,000 buffers and ties come with ``-noabc`` mapping and the constant write masks. Placement removes the
  synthesis buffers before timing-driven placement.

The corrected planned size is about 65,000 logic cells and 9,700 um2 of standard cells. The specification's limit
file keeps its own figure, and the core is sized from the synthesized area, as the floorplan requires.
