The project's own checks on the placed design
=============================================

The checks that the sign-off command does not make run from ``make own-checks``. They were run on the detailed-placed
database of commit 54c0901, because no routed netlist exists yet, in 3 minutes 53 seconds. Each was first seen to
fail on a bad copy.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Check
     - Result on the placed design
     - Bad input that made it fail
   * - BIST on the netlist
     - pass, ``FIGURE bist_cycles 2579``, all 21 macros
     - read bit 7 of macro 10 tied low: ``bist_fail`` high and BIST_FAIL reads 0x400
   * - scan shift through every chain
     - pass, 16 chains (12 of 540 cells, 4 of 539, with their polarities)
     - a cut in chain 5 (its SI tied to 0): "scan_out does not follow scan_in"
   * - four-state simulation of the RTL
     - pass, no control output unknown after reset (544 core and 48 APB edges checked)
     - ``bist_done`` left without reset: 93 unknown samples
   * - SLVT share
     - pass, 0 of 73,072 cells
     - a netlist with 43.09% SLVT cells
   * - collar logic levels
     - pass, one level on every vertex-bank address and enable pin, nothing in series on read data
     - a buffer between the collar mux and ``raddr_in[2]`` of vertex bank 3, and a buffer in series on
       ``rdata_out[5]``

The collar check counts the cells that the collar puts in series on the functional path to each address and enable
pin, and any cell between the collar and the pin. Cells ahead of the mux on the functional side are not counted,
because the specification places hold delay there. On the placed netlist the deepest path from a launching register to
an address pin has four cells (the scan flop, an inverter after its inverted output, a placement buffer and the
collar mux), of which the collar adds one.

The simulations have no delays. The scan check covers shift only, not capture. In the runs recorded here the
four-state run held no point or patch traffic; it now also sends the case ``four_state`` and checks every triangle
(*Planted faults*, section Other weaknesses found). These checks must run again on the final netlist, which is open.

On the routed database
----------------------

``make -k own-checks CHECK_DESIGN=build/tessellator_backend/5_2_detail_route.odb`` at commit f02a86f, on the detailed
route that stands in for the final database, passed every check:

.. code-block:: text

   FOUR_STATE PASS: 544 core and 48 APB edges checked
   FIGURE slvt_share 0.0261
   FIGURE collar_levels 1
   FIGURE scan_chains_failing 0
   FIGURE bist_cycles 2579
   BIST_NETLIST PASS

The SLVT share is 2,117 of 81,150 standard cells. The same checks passed on the global route of commit 3db8483.

On the final database
---------------------

``make own-checks CHECK_DESIGN=build/tessellator_backend/6_final.odb`` at commit e898497, on the routed repair
stage's database, passed every check:

.. code-block:: text

   FOUR_STATE PASS: 544 core and 48 APB edges checked
   slvt_share: 558 SLVT cells of 80713 standard cells
   FIGURE slvt_share 0.0069
   collar_levels: 16 macros, 224 address and enable pins, 1024 read data pins
   FIGURE collar_levels 1
   FIGURE scan_chains_failing 0
   FIGURE bist_cycles 2579
   BIST_NETLIST PASS

All sixteen chains shift through the scan port buffers that the repair stage added. The deepest path from a
register to a vertex-bank address pin is now nine cells, hold delay ahead of the collar mux included; the collar
itself still adds one.

On the final database after the routed timing repair
----------------------------------------------------

``make signoff`` at commit f6db0ff ran ``make own-checks CHECK_DESIGN=build/tessellator_backend/6_final.odb`` on
the database of the routed timing repair (43 threshold-voltage swaps, ``runs/routing.rst``), and every check
passed. At commit df0c41f, whose repair adds one swap for data slew, ``make signoff`` ran them again on the new
database and every check passed with the same figures but the SLVT count, 578 cells (share 0.0072). The run of
f6db0ff gave:

.. code-block:: text

   FOUR_STATE PASS: 544 core and 48 APB edges checked
   slvt_share: 577 SLVT cells of 80713 standard cells
   FIGURE slvt_share 0.0071
   collar_levels: deepest path from a register, functional or BIST, is 9 cells to vertex_bank[4].memory/low_half/waddr_in[4]
   FIGURE collar_levels 1
   FIGURE scan_chains_failing 0
   FIGURE bist_cycles 2579
   BIST_NETLIST PASS
