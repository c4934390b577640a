Integration notes
=================

The block is one flat macro of 253.80 x 126.90 um with its long side on the south edge, where it abuts the point
generator, the hull stage and the rasterizer. The outline is frozen with the RTL at commit 54345cc. These notes give
what the chip level needs to place, connect, time, power and test the block. Every measured figure names the commit
of the run that gave it. The release database is release 1.1, the clean build of commit 1e115ab, built from an empty
checkout (run record *Release 1.1*), and its figures come from that build's sign-off run and from the project's own
checks on the same database.

Pins
----

Signal pins are on M5 and M7. The south edge holds the three streams and the north edge everything else. On both
edges the bit index ascends from west to east. The spans are those of the final database of 1e115ab.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Edge
     - Ports, from west to east
     - Span in x
   * - south, west end
     - ``point_valid``, ``point_ready``, ``point_data[63:0]``
     - 2.17 to 13.84 um
   * - south, center
     - ``patch_valid``, ``patch_ready``, ``patch_data[255:0]``
     - 103.69 to 149.97 um
   * - south, east end
     - ``triangle_valid``, ``triangle_ready``, ``triangle_data[511:0]``
     - 159.32 to 251.66 um
   * - north
     - ``clk``, ``reset_n``, ``apb_clk``, ``apb_reset_n``, the APB ports, ``test_mode``, ``scan_enable``,
       ``scan_in[15:0]``, ``scan_out[15:0]``, ``bist_mode``, ``bist_done``, ``bist_fail``
     - 144.25 to 202.32 um

On that database the 838 south pins stand at a pitch of 0.180 um and alternate between M5 and M7, so pins on one layer
are 0.36 um apart, and the 122 north pins stand at 0.48 um between the patch table and the row-buffer macros. The
reference for the position and layer of each pin is the view ``tessellator_backend.pins.csv`` (section Views), which
is written from the final database.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 943 ps in func and bist, 10 ns in shift
     - asynchronous to ``apb_clk`` in func and bist
   * - ``apb_clk``
     - 10 ns
     - in phase with ``clk`` in shift, where the tester drives both

``reset_n`` and ``apb_reset_n`` are asynchronous at the pins. ``reset_n`` is synchronized to ``clk`` by two plain
flops, and ``apb_reset_n`` by two plain flops on each clock, so that the core sees an APB reset while the pin is low.
Each must stay low for at least four cycles of its own clock with that clock running, and ``clk`` must also run while
``apb_reset_n`` is low. Either reset may be
applied alone. What each does is given in *Tessellator back end interface*, section Resets.

The stream ports are timed against the mean clock arrival at the block's registers. The budgets outside the block are
375 ps for points and triangles and 425 ps for patches, in both directions, and half the period for the APB and test
pins. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 4 fF in the block's constraints. The handshake
outputs come from flops, and ``triangle_ready`` reaches only clock-gate enables and the skid logic.

The block's own clock trees start at the ``clk`` and ``apb_clk`` pins. The table gives the insertion delay from the
pin to the register clock pins and the skew between the earliest and the latest register, as the sign-off run of
1e115ab computes them in func mode with propagated clocks and extracted parasitics. The macros' clock pins are not
among these registers. The bist mode gives the same figures. The shift mode times 8,240 of the 8,459 registers on
``clk``, with a mean within 1 ps of func and a skew of 54.7, 40.9 and 39.1 ps at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Earliest register
     - Latest register
     - Skew
   * - ``clk``
     - SS
     - 304.6 ps
     - 281.7 ps
     - 336.4 ps
     - 54.7 ps
   * - ``clk``
     - TT
     - 226.0 ps
     - 204.6 ps
     - 245.5 ps
     - 40.9 ps
   * - ``clk``
     - FF
     - 181.8 ps
     - 161.8 ps
     - 200.9 ps
     - 39.1 ps
   * - ``apb_clk``
     - SS
     - 79.0 ps
     - 76.3 ps
     - 85.8 ps
     - 9.5 ps
   * - ``apb_clk``
     - TT
     - 58.3 ps
     - 55.9 ps
     - 62.3 ps
     - 6.4 ps
   * - ``apb_clk``
     - FF
     - 46.7 ps
     - 44.3 ps
     - 49.5 ps
     - 5.2 ps

The 879 port registers on ``clk`` stay within 22.1 ps of the mean arrival of ``clk`` at SS, 18.5 ps at TT
and 17.2 ps at FF (1e115ab), against the specification's limit of 47.15 ps. The timing models carry these insertion
delays in their arcs, so the chip level balances the pins against its other sinks by the models, not by these
figures.

Power
-----

VDD and VSS form a mesh on M8 and M9 with 1.6 um straps every 10.8 um, and the block's supply pins are the M9 straps.
Below them M7 straps (0.544 um every 10.8 um) and M5 and M6 straps (every 5.4 um) reach the M1 and M2 rails, and the
macros get M5 straps tied to their M4 supply pins. The chip level connects to the M9 straps.

The sign-off command computes the power at TT (0.7 V) from the workload run on the final netlist, which was a
factor-16 stream of 4,428 ns with ``clk`` at 0.944 ns in the run of 1e115ab. To each macro's own power from its
Liberty model it adds the specification's figure for that macro, 2 mW for a register file and 5 mW for the patch
table. The macro models are the kit's typical-only ``fakeregfile_64x64`` and ``fakeram7_64x256`` views, so every
figure that contains the macros' power is an estimate. On the final database of 1e115ab the power is made up as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - Power
     - Source
   * - 20 register files, own model
     - 116.7 mW
     - typical-only Liberty, 5.83 to 5.84 mW each, nearly all of it the clock-pin energy that the model charges
       on every edge of the ungated macro clocks, estimate
   * - patch table, own model
     - 3.0 mW
     - typical-only Liberty, estimate
   * - the specification's per-macro figures
     - 45.0 mW
     - 20 x 2 mW + 5 mW, added by the sign-off command
   * - standard cells
     - 24.6 mW
     - workload activity with extracted parasitics (clock network 6.5 mW, sequential cells 7.2 mW, combinational
       cells 11.0 mW)
   * - total
     - 189.3 mW
     - estimate, of which the macros 164.7 mW (119.7 mW of Liberty power and 45.0 mW of the specification's figures)

Of the 2.8 mW of leakage in that total, 2.7 mW is the macros' Liberty leakage and 0.1 mW the standard cells'. Glitch
power is not counted, because the activity comes from a simulation without cell delays.

The specification's limit of 2.5% static drop belongs wholly to this level, since no hierarchy shares it. On the final
database of 1e115ab the worst static drop is 1.94% on VDD (13.6 mV, at ``vertex_bank[7].memory/high_half``)
and 1.94% on VSS (13.5 mV, at ``vertex_bank[1].memory/low_half``). It is an estimate and assumes the following:

* every register file draws 7.83 to 7.84 mW and the patch table 7.98 mW, its Liberty power and the specification's
  figure together, and the standard cells draw their workload power, all as static current at 0.7 V
* each supply is ideal at its 23 M9 strap pins, so the chip grid's own drop to those pins comes on top
* the resistances are the kit's for each layer and via

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - ``bist_mode``
     - ``clk``
     - ``apb_clk``
   * - func
     - 0
     - 0
     - 0
     - 943 ps
     - 10 ns, asynchronous
   * - bist
     - 0
     - 0
     - 1
     - 943 ps
     - 10 ns, asynchronous
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns, in phase with ``clk``

The three test pins are static in each mode. ``bist_mode`` changes only while ``reset_n`` is low. While it is high
``point_ready``, ``patch_ready`` and ``triangle_valid`` are low.

Memory BIST
-----------

Three controllers run March C- with four data backgrounds on all 21 macros at once: controller 0 on the 16 vertex
macros, controller 1 on the 4 row-buffer macros and controller 2 on the patch table. A test destroys the contents of
the macros. It runs as follows.

#. Hold ``reset_n`` low, set ``bist_mode`` high, keep ``test_mode`` and ``scan_enable`` low, and release
   ``reset_n``.
#. Begin the start's setup phase at least four ``apb_clk`` cycles after ``bist_mode`` has changed and after
   ``apb_reset_n`` has been released, because the APB side sees ``bist_mode`` through a synchronizer.
#. Write 1 to BIST_CTRL. The start sets busy, clears done, fail and both status registers, and increments the tag.
#. Poll BIST_CTRL until busy reads 0 with done set and the tag of the start. Waiting for ``bist_done`` to rise
   serves only where no APB reset has come during a test, since a test under way at an APB reset also raises it.
#. Read BIST_FAIL, and BIST_DONE if the macros are to be checked one by one.
#. Hold ``reset_n`` low, set ``bist_mode`` low and release ``reset_n`` before traffic resumes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - Offset
     - Register
     - Access
     - Contents
   * - 0x00C
     - BIST_CTRL
     - RW
     - write [0] = 1 starts a test. Read [0] is 0, [1] busy, [2] done (the last start's test has completed), [3] fail
       (a macro failed in that test), [7:4] tag of the last start, modulo 16
   * - 0x010
     - BIST_DONE
     - RO
     - [20:0] done for each macro, in the order of the BIST map
   * - 0x014
     - BIST_FAIL
     - RO
     - [20:0] fail for each macro, in the order of the BIST map

A start fails with ``apb_slverr`` and starts nothing while ``bist_mode`` is low or while busy is set. During a test
BIST_DONE and BIST_FAIL read zero. The ``bist_done`` and ``bist_fail`` pins are flops on ``clk``. ``bist_done`` rises
when the test has completed on all 21 macros, ``bist_fail`` rises with it if any macro failed, and both are low during
a test and after a core reset. The full register map and the outcomes of a reset during a test are given in
*Tessellator back end interface*, sections Registers and Requests that meet.

A passing test leaves BIST_CTRL at 0x14 after the first start (tag 1, done), BIST_DONE at 0x1FFFFF and BIST_FAIL at
zero. A failing macro completes like the others, so BIST_DONE still reads 0x1FFFFF, and its bit is set in BIST_FAIL,
fail is set in BIST_CTRL and ``bist_fail`` is high. For example, faults injected into the high macros of vertex bank 1
and row-buffer half 1 give BIST_FAIL 0x080008 and BIST_CTRL 0x1C (the bist_fail run of the testbench, which passes at
27e700a on the RTL and on the final netlists of 27e700a and 1e115ab).

The test takes 2,579 ``clk`` cycles, 2.43 us at 943 ps, from the ``apb_clk`` edge that completes the start to the rise
of ``bist_done``, on the RTL and in the BIST simulation of the final netlists of 27e700a and 1e115ab, within the 4,000 cycles of the
specification. Of these, 10 x 64 x 4 = 2,560 are the March C- operations, and the rest is the start's crossing from
``apb_clk`` and the pipeline to the pins. Busy clears about three ``apb_clk`` cycles after ``bist_done`` rises, once
the status has crossed back.

BIST map
~~~~~~~~

Each register file of a vertex bank or row-buffer half holds 64 bits of the 128-bit word (low macro bits 63:0, high
macro bits 127:64). The two macros of a pair share one collar, so their done bits are set together, while each has a
fail bit of its own.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Macro instance
     - Controller
   * - 2b (b = 0 to 7)
     - ``vertex_bank[b].memory/low_half``
     - 0
   * - 2b + 1
     - ``vertex_bank[b].memory/high_half``
     - 0
   * - 16 + 2h (h = 0, 1)
     - ``row_half[h].memory/low_half``
     - 1
   * - 17 + 2h
     - ``row_half[h].memory/high_half``
     - 1
   * - 20
     - ``patch_table/table_macro``
     - 2

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. They are balanced within the specification's 5% and
include the collar flops. *Scan chains* lists each chain with its length, clock domains, lockup latches, polarity and
first and last cell, and the flops that are not scanned (the reset synchronizers' stages and the first stages of the
other synchronizers). It is generated from the chain list of the build by ``make scan-chain-list``. The chain order
step reorders the chains by clock leaf after the clock tree, so the per-chain figures are taken from that list, never
from a copy. On the clean build of 27e700a the chains hold 8,636 scan cells (539 or 540 each) and 4 lockup latches,
with 21.3 mm of chain wire as stitched and 27.4 mm after the chain order step.

Every scan cell is an ``SDFHx1`` with only an inverted output, so each cell inverts the bit that it shifts. The lockup
latches and the buffers on the scan paths do not invert. A bit applied to ``scan_in[i]`` therefore leaves
``scan_out[i]`` after as many shift clocks as the chain has scan cells, inverted when that count is odd and true when
it is even. The scan shift simulation of the final netlists of 27e700a and 1e115ab passes on every chain by this rule.

Shifting needs these settings:

* ``test_mode`` and ``scan_enable`` high and ``bist_mode`` low. ``scan_enable`` also holds every clock gate open.
* ``reset_n`` and ``apb_reset_n`` high. In ``test_mode`` each reset pin bypasses its synchronizer and drives the reset
  of its domain directly.
* ``clk`` and ``apb_clk`` driven by the tester at 10 ns, in phase, from one source. The shift constraints time them
  as one pair.
* ``scan_in`` and ``scan_out`` with half the period outside the block, against the mean clock arrival, so ``scan_in``
  is driven in the first half of the period after a rising edge and ``scan_out`` is strobed in the second half.

A chain that passes from one clock domain to the other does so through a lockup latch (``DLLx1``, open while its
clock is low), clocked by the domain of the cell before it. The latch holds the launching cell's bit for half a period
and so absorbs the difference between the two trees, which is 226 ps at SS (1e115ab; 234 ps at 27e700a). The shift mode is timed at SS,
TT and FF with the other modes.

Capture, with ``test_mode`` high and ``scan_enable`` low, has no constraints of its own, and neither its timing nor a
capture simulation has been run. The shift simulation has no delays.

Spare cells and metal revisions
-------------------------------

The base layers hold 78 groups of spare cells (1,326 cells, 156.9 um2) and the metal revision pairs of the ID
register, as the specification gives them in section Spare cells and in section APB block and crossings. Every
standard-cell site is within 18.9 um (Manhattan) of a spare of every kind. ``make views`` writes the spare list,
``tessellator_backend.spares.csv``, with one line for each spare and each revision cell: its instance, group, kind,
cell, lower-left corner in um, orientation and the nets on its pins. A spare whose input is on its group's
``spare_gNN_tie_low`` net and whose outputs are open is free.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 12

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 312
     - 18.2
   * - nand2
     - ``NAND2x1_ASAP7_75t_L``
     - 156
     - 13.6
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - 156
     - 13.6
   * - ao21
     - ``AO21x1_ASAP7_75t_L``
     - 78
     - 6.8
   * - oa21
     - ``OA21x2_ASAP7_75t_L``
     - 78
     - 8.0
   * - xnor2
     - ``XNOR2x1_ASAP7_75t_L``
     - 78
     - 13.6
   * - mux
     - ``AO22x1_ASAP7_75t_L``
     - 78
     - 10.2
   * - buf
     - ``BUFx4f_ASAP7_75t_L``
     - 78
     - 9.1
   * - dff
     - ``SDFHx1_ASAP7_75t_L``
     - 156
     - 56.9
   * - tiehi, tielo
     - ``TIEHIx1``, ``TIELOx1``
     - 78 each
     - 6.8

A function fix in metal alone is made on the block's final database and handed back as new views. The fix is written
as a change description in ``eco/`` with the commands ``take`` (a spare), ``break_tie`` (a spare input off its tie
net), ``disconnect``, ``connect`` and ``net_of``, and a rule in ``flow/eco.mk`` names it. ``make eco-NAME`` builds
the base from the checkout if it is not built, checks that the start database equals the base (the digest of its
DEF), applies the change, rewires the loads of any changed net that misses slew, capacitance, setup or hold behind
the nearest free spare buffer, routes only the changed nets, and writes the database, the stream and the views into
``build/eco/NAME``. The stage refuses a change that adds, removes, moves or resizes a cell. Its sign-off configuration
holds the base layers, the pins and the outline to the base in its ``[frozen]`` table, so the fix is known to need
new masks for metal and via layers only.

A taken flop needs its clock pin on a leaf net of the clock domain that it serves (``clk`` or ``apb_clk``), since the
spare flops are off the tree, and its scan enable on ``scan_enable`` or its tie. It is not scan-tested unless the
change also puts it on a chain. Each fix raises the metal revision: the load of each ID bit that changes moves from the
tie-low of its pair to the tie-high beside it, ``registers/metal_revision/revision_bit[N].tie_high``.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/tessellator_backend/views/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``tessellator_backend.gds``
     - the routed stream; the macros' cells are empty, since the kit has no layout for them
   * - ``tessellator_backend.lef``
     - abstract with the pins on M5 and M7 and every layer that holds a shape blocked over its span
   * - ``tessellator_backend.pins.csv``
     - every pin shape, the supply straps included, with its direction, edge, layer, center and size in um; the
       reference for pin positions
   * - ``tessellator_backend_ss.lib``, ``_ff.lib``
     - timing models at SS and FF, each written in a session with only that corner's libraries loaded, from the
       extracted parasitics and the functional constraints without drivers on the inputs
   * - ``tessellator_backend.v``
     - the final netlist without taps, fillers and decaps
   * - ``tessellator_backend_slow.spef``, ``_fast.spef``
     - extracted parasitics; the kit has one set of extraction rules, so both files carry the same values
   * - ``tessellator_backend_func_ss.sdc``, ``_func_ff.sdc``, and likewise for ``bist`` and ``shift``
     - the constraints of each mode at each corner as the timer reads them after the clock tree, each written with
       only that corner's libraries, so the port budgets' reference register and the macro derates are that
       corner's

The timing models are written from the functional constraints without ``set_driving_cell`` and ``set_load``, so the
chip level's own drivers and loads apply to them. ``write_timing_model`` sets the derates aside, so the arcs carry
neither the 5% variation nor the macro derates of the block's constraints, and the chip level must derate the
block's arcs as it derates its own cells (up to 23.5 ps at SS and 13.6 ps at FF on the arcs set beside the block in
the read-back). Each output has one arc, built from its latest path, so the earliest arrival on an output is later
in the model than in the block (17.5 ps at SS and 9.1 ps at FF on ``triangle_data[0]``), and chip-level hold on the
block's outputs needs that margin. Paths through the macros rest on the typical-only macro views and are estimates.
``make views-read-back`` loads each view back and compares it with the database; its record is *Hand-off views of
the final database*.
