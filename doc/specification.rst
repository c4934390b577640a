Tessellator back end specification
==================================

The tessellator back end of a desktop GPU turns domain points into triangles that the rasterizer can use directly.
It takes domain points from the point generator and patch descriptors from the hull stage, and gives triangles,
with their edge equations set up, to the rasterizer. The GPU carries twelve instances, one for each geometry front
end. The block is implemented flat in ASAP7 as one level, ``tessellator_backend``, with 21 SRAM macros, about 45,000
standard cells, memory BIST and full scan.

Each point is first looked up in a vertex-reuse cache. A miss is evaluated from its patch's three corners, snapped to
the rasterizer's fixed point, written back to the cache and passed on. Triangle assembly joins each vertex with two
earlier vertices from a vertex window to form the triangle that the point completes. Edge setup computes the new
edges of that triangle and takes the others, negated, from the previous triangle or from the edge row buffer.

Ports, field formats, register map and the exact arithmetic of the output fields are given in *Tessellator back end
interface*. This document gives the design that implements them, and derives its main sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock (``clk``)
     - 943 ps (1.06 GHz) at SS, 0.63 V, 100 C
   * - Clock uncertainty
     - 30 ps for setup and 8 ps for hold
   * - Hold corners
     - SS and FF
   * - APB clock (``apb_clk``)
     - 10 ns, asynchronous to ``clk``
   * - Scan shift clock
     - 10 ns on both clocks
   * - Point interface delay outside the block
     - 375 ps, inputs and outputs
   * - Patch interface delay outside the block
     - 425 ps, inputs and outputs
   * - Triangle interface delay outside the block
     - 375 ps, inputs and outputs
   * - APB delay outside the block
     - 50% of the ``apb_clk`` period
   * - Latency
     - 18 cycles at most, as defined in *Tessellator back end interface*, section Latency and throughput
   * - Throughput
     - at least 0.98 triangles per cycle on a factor-16 stream
   * - BIST
     - March C- with four data backgrounds on all 21 macros in one pass, within 4,000 ``clk`` cycles
   * - Collar on a vertex-bank macro
     - at most one logic level on address and enable pins, none on read data
   * - Scan
     - 16 placement-ordered chains with lengths within 5% of each other, collar flops included
   * - Outline
     - aspect ratio 2:1 with the long side south, 52% starting utilization
   * - Routing
     - signals on M1 to M7, pins on M5 and M7, power on M8 and M9
   * - SLVT share
     - at most 35% of cells
   * - Static IR drop
     - at most 2.5% of the supply on each rail
   * - Edge setup units (``EDGE_UNITS``)
     - 2, with 1 to 3 legal

The limits are held in the sign-off configuration of the block, which defines the modes ``func``, ``bist`` and
``shift``. There is no hardened partition, so no timing across levels arises and the whole IR-drop limit belongs to
this level.

Pipeline
--------

A point passes the stages below after its transfer. Only ``triangle_ready`` can stall it after the input register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - P0
     - input register by the pins with a one-entry skid, hash of the domain key, patch table read on a FIRST point
   * - L1
     - bank and set address to the 16 vertex macros through the collar mux
   * - L2
     - tag compare, in-flight compare, hit select and allocation (the reuse loop)
   * - E1 to E3
     - evaluation of misses, while hits ride a delay line of the same length
   * - S1
     - viewport offset, rounding and saturation
   * - W1
     - record registered beside the banks and written, with T1 in the same cycle
   * - T1
     - vertex queue, vertex window, triangle assembly, bounding box and edge plan
   * - D1 to D3
     - edge setup units, row buffer read and write
   * - O
     - output register with a skid register

The ready outputs are flops, so a point can be transferred in the cycle in which P0 decides to hold. The skid entry of
P0 takes that point. The planned latency is about 14 cycles from the transfer of a triangle's EMIT point to the
transfer of the triangle. The margin to the bound of 18 is spent in the vertex queue, as derived in section Latency
and credits.

The record write has a stage of its own (W1) because the offset addition, rounding, saturation and the wire to 16
macros do not fit in S1 together with the collar and the macro's setup time.

Formats
-------

The formats of ``point_data`` (including its topology code), ``patch_data`` and ``triangle_data`` are given in
*Tessellator back end interface*, sections Point format, Patch format and Triangle format. Internally a vertex is
the snapped x, y and z (72 bits). A cache record adds the 32-bit key, so it uses 104 of the 128 bits of a bank pair. A
row-buffer entry holds one edge (A, B and C, 98 bits) in the 128 bits of a row-buffer pair. A patch table word holds
the 240 corner bits of a descriptor, and its upper 16 bits are written as zero.

Reuse cache
-----------

The domain key is ``{V, U}`` (32 bits). The cache holds only the current patch's points, so the slot is not part of
the key. A 9-bit XOR hash of the key selects the bank (bits 2 to 0) and the set (bits 8 to 3)::

    hash = U[15:7] ^ {V[10:7], V[15:11]} ^ {2'b00, U[6:0]} ^ {V[6:0], 2'b00}

Each of the 8 banks is a pair of ``fakeregfile_64x64`` macros (64 sets of 128 bits). The 512 valid bits, one for each
set, are flops. The write mask pins are tied high, because records and BIST always write whole words.

A patch starts at the point whose topology code has the FIRST flag, never at a change of slot, because the next patch
can reuse the slot. When a FIRST point reaches L2 it clears all 512 valid bits and increments a 2-bit patch
generation, and the FIRST point itself always misses. Each point carries the generation of its patch. In-flight
entries and record writes carry it too. A match needs an equal generation, and a record write of another generation
is dropped, leaving its valid bit clear.

The generation has two bits because one bit repeats too soon. The smallest patch (factor 1) has three points, so a
generation value returns after four patch starts, at least 12 cycles apart at full rate. An in-flight entry lives
from L2 to W1, six cycles, so no entry of an older patch can carry the current generation. With one bit, the value
returns after 6 cycles and a miss of the patch before last would be taken as current.

The reuse loop closes in one cycle, because consecutive points can land in the same bank. In L2 the key is compared
with the record read from the bank and with each entry of the in-flight table. The table holds the keys of misses
that have not yet been written, one entry for each stage from L2 to W1, allocated by a circular pointer. The youngest
in-flight match wins over the macro. A point that matches an in-flight entry is a hit whose vertex is taken from the
snapper when that entry's point leaves S1. An entry retires when its record is written in W1.

The macro defines no result for a read and a write of the same address in one cycle. The L1 read address is therefore
compared with the W1 write address of the same bank, and on a match the record being written replaces the macro data
in L2, provided that its generation is current. Two keys that hash to one set replace each other's record, and a
later point of the evicted key misses and is evaluated again. Since evaluation is exact, a reused vertex and a
re-evaluated vertex are identical, and the cache is invisible at the ports.

Patch table
-----------

The patch table is one ``fakeram7_64x256`` single-port macro, one word for each of the 64 slots. Each slot has a
loaded bit in a flop. The bit is set when a descriptor is written to the slot and cleared when a FIRST point reads the
slot. A FIRST point whose slot is not loaded waits in the input register with ``point_ready`` low. A descriptor for a
slot that is still loaded waits in the patch input register with ``patch_ready`` low until the slot's FIRST point has
read the earlier descriptor. The table therefore pairs the nth FIRST point of a slot with the nth descriptor for that
slot.

A point read wins the single port, and ``patch_ready`` is low for that cycle. A descriptor and a FIRST point for the
same unloaded slot that arrive together are ordered with the descriptor first. The descriptor is written, or
forwarded from the patch input register, and the point then reads it. The outcomes of all such meetings are listed
in *Tessellator back end interface*, section Requests that meet.

Evaluator and snapper
---------------------

The evaluator computes ``W*C0 + U*C1 + V*C2`` for x, y and z from the corners of the point's patch, with ``W = 0x8000 -
U - V``. Products and sums are kept exactly, and the only rounding is the snapper's, to nearest even. A point whose
barycentric W, U or V is zero lies on a patch edge, and it is evaluated from that edge's two endpoints taken in
canonical order (the endpoint with the smaller y first, then the smaller x, then the smaller z, and the lower corner
index for equal corners), with its parameter mirrored to match. Both forms give the same exact integer, so neighbouring
patches produce bit-identical vertices on their shared edges and no crack can open.

The magnitudes of W, U and V add up to at most 229,372, below 2^18, so the exact sums fit in 46 signed bits for x and
y, offset included, and in 43 signed bits for z. The evaluator uses two multipliers for each coordinate, six in all,
spread over E1 to E3. It is clock-gated on misses.

The evaluator holds two corner sets, selected by bit 0 of the generation. A set is read when a point enters E1, and
the point carries its corners and offset from then on. A patch's last misses are therefore evaluated with their own
corners while the next patch loads the other set. Two sets are enough because a patch has at least three points, so
the last point of one patch has entered E1 before the patch after next loads its corners.

The snapper adds the viewport offset before rounding. It rounds x and y to 16.8 fixed point and z to a 24-bit unorm,
to nearest even, and saturates at the ends of each range. The rounding and saturation rules are given exactly in
*Tessellator back end interface*, section Vertex arithmetic. A FIRST point takes the offset that the core holds at
the point's transfer, so an offset that reaches the core at that edge or later applies from the next FIRST point. A
register beside P0 keeps the offset until the point loads its corners, which can be many cycles later for a point
that waits for its descriptor, and the offset is then held with that patch's corner set. The next FIRST point is
transferred only after that load, because a patch has at least three points.

Triangle assembly
-----------------

The vertex window holds the vertices of the last 8 points, hits and misses alike. The point generator sends each band
of a patch as a serpentine strip, and every point after a patch's first two completes one triangle from its own
vertex and two window entries. The topology code names those entries, the previous triangle's edge that this
triangle shares, the row-boundary edge to write or read with its column and buffer half, and the FIRST and LAST
points of the patch. A factor-N patch takes N*N + 2 points for its N*N triangles. The bounding box is the minimum and
maximum of the three snapped x and y values.

Edge setup and row buffer
-------------------------

Each edge setup unit computes one edge per cycle, ``A = ya - yb``, ``B = xb - xa`` and ``C = xa*yb - xb*ya`` (48
bits), over the three stages D1 to D3. The two 24 by 24 products may use radix-4 Booth recoding. An edge that the
triangle shares with the previous triangle, or reads from the row buffer, is negated and not computed again. Each unit
is clock-gated on having an edge.

The edge row buffer has two halves of 64 entries. Each half is a pair of ``fakeregfile_64x64`` macros. Band k writes its
top edges to half k mod 2, and band k + 1 reads them from that half as its bottom edges while it writes its own top
edges to the other half. Each edge on a band boundary is therefore set up once. The read is placed late in D3. A read of
an entry that is being written in the same cycle, or whose write is still in D1 to D3, is forwarded from the write.

Vertex queue and backpressure
-----------------------------

The front pipeline (P0 to W1) never stalls. Its vertices enter a fall-through vertex queue at T1, and the back end
takes them out as edge setup accepts their triangles. The front charges each point, at its transfer, the number of
edge setup cycles that its triangle can need (one, or more when it has more new edges than there are units) and
holds the sum of the charges not yet returned. The back end returns a vertex's charge when it takes the vertex out of
the queue, computed by the same logic from the same topology bits, so the two counts cannot drift apart.
``point_ready`` is low unless the sum leaves room for the costliest next point within the limit of 12. Because every
vertex is charged at least one cycle, the queue of 12 entries never overflows. Section Latency and credits defines
the charge and a second count that holds the latency bound.

``triangle_ready`` cannot be registered without breaking the handshake, because a triangle taken at one edge would be
seen by the output register only one edge later. It therefore drives the enables of the output register and of the
skid register directly, through their clock gates. A registered copy stalls edge setup and the queue behind them,
and the skid register holds the one triangle that leaves D3 during the cycle of delay.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macro
     - Count
     - Use
     - Collar limit
   * - ``fakeram7_64x256``, single port, 33.25 x 46.8 um
     - 1
     - patch table
     - none stated
   * - ``fakeregfile_64x64``, one read and one write port, 8.36 x 28.0 um
     - 16
     - vertex-reuse cache, 8 banks of 2
     - one logic level on address and enables, none on read data
   * - ``fakeregfile_64x64``
     - 4
     - edge row buffer, 2 halves of 2
     - none stated

Each macro sits behind a wrapper together with its collar. The kit's simulation models of these macros are missing
or have other pin names, so the project provides its own models with the pin names of the LEF. The macros' Liberty is
typical only. The kit's standard cells slow down by about 1.45 from TT to SS, so the constraints derate macro delays
and the macros' setup checks late by that ratio at SS, and macro delays early by the cells' TT-to-FF ratio at FF,
never by less than 10% either way. Any
figure that rests on a macro path is an estimate. Read data of a register file is valid in the cycle after its read
address, and a read and a write of one address in the same cycle give no defined read data.

BIST
----

Three controllers test all 21 macros at once. Controller 0 serves the 16 vertex macros, controller 1 the 4 row-buffer
macros and controller 2 the patch table. Each runs March C- with four data backgrounds (solid, checkerboard, row
stripe and column stripe)::

    up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

Each controller issues one operation per cycle and broadcasts it to its collars through pipeline registers. A collar
consists of a mux on address and enables selected by ``bist_mode`` (one logic level), a mux on write data, and a
comparator that taps the read data without adding logic to its path, with a sticky fail flop. The controllers are
clock-gated and run only during a test.

A test starts from the APB register BIST_CTRL and runs only while ``bist_mode`` is high. Each controller returns done
and fail for each of its macros, and the 21 pairs return to the APB domain together. The bit assigned to each macro
and the start and polling rules are given in *Tessellator back end interface*, section Registers. The ``bist_done``
and ``bist_fail`` pins give the summary of the last test in the core. A test destroys the macro contents, so the core
is reset after BIST before traffic resumes.

All 21 macros have 64 words, so the three controllers take the same number of cycles. March C- makes 10 operations
on each word, so one background takes 10 x 64 = 640 cycles and four take 2,560. The limit of 4,000 cycles leaves
1,440 cycles for the 24 element changes (6 elements in each of 4 backgrounds), the start and the status return, which
is 60 cycles for each element change. About 10 cycles are planned for each change, about 2,800 cycles in all, which
is 2.6 us at 943 ps. The bist run of the testbench reports the count as ``FIGURE bist_cycles``.

APB block and crossings
-----------------------

The APB block is a 32-bit APB3 slave on ``apb_clk`` with zero wait states. It holds the ID, the viewport offset in x
and y, BIST control and the per-macro BIST status. The register map is given in *Tessellator back end interface*,
section Registers.

The offset crosses to ``clk``, the BIST start crosses to ``clk`` and the BIST status returns, each as held data
qualified by a four-phase request and acknowledge handshake. Toggle pairs are not used, because a toggle pair gets
out of step when one side alone is reset. Each request and acknowledge passes a two-stage synchronizer behind a
wrapper. While either side's reset is asserted, the handshake returns to idle without an event. The core ignores both
requests while its own view of the APB reset, taken from the pin (section Resets), is asserted. The core reset does
not clear that view, and the APB side has dropped its requests before the pin is released, so the core takes nothing
that the APB side sent before its reset, even when the core reset ends first.

The APB side sends the current offset, x and y together, after each write of OFFSET_X or OFFSET_Y and whenever the
core leaves reset. The core takes it when the transfer completes. The BIST start is a level request that carries a
4-bit tag. It stays high until a done with that tag returns, so a core that leaves reset while the request is high
starts the test again. The APB side drops the request and clears busy when it sees ``bist_mode`` low. The core
acknowledges a test only while the request is high and only if its own view of the APB reset has not been asserted
since the test started. A test during which that view is asserted ends without an acknowledge, and a request that is
high by then starts a new test, so a start made after an APB reset never takes the status of a test started before
it. A core reset that ends before the APB side sees it lets the core restart the test from the request that is still
high. The APB side then drops and raises the request for that reset, and the restarted test answers the raised
request, so the core runs one test after the reset.

Read data and ``apb_slverr`` are registered in each cycle of a transfer before its last. A write takes effect only when
that registered ``apb_slverr`` is low, so the response and the write follow the same decision even when busy or the
synchronized ``bist_mode`` changes at the edge between the setup and access phases.

The low byte of ID is the metal revision. Each of its eight bits has a tie-high and a tie-low cell side by side in
one row beside the APB block, and the bit's load is joined to the tie-low in the base. A metal-only revision moves
the load of each bit that must change to the tie-high beside it, by a connection in M1 and above, and raises the
revision by one. The cells are instantiated in the RTL, placed with the spare cells before global placement, and
marked dont_touch, so synthesis and every repair keep them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 943 ps in func and bist, 10 ns in shift
     - core, macros, BIST controllers
   * - ``apb_clk``
     - 10 ns in every mode
     - APB block, asynchronous to ``clk`` in func and bist

In shift mode the tester drives both clocks at 10 ns in phase, and the shift constraints time them as one related
pair. The clock enters at the north center. The macros' clock pins hang on the register tree, and the vertex macros
and the lookup registers are balanced together because the reuse loop runs between them. The port registers sit by
their pins on balanced branches, within the skew limit of the sign-off configuration.

The crossings between ``clk`` and ``apb_clk`` are bounded in the constraints by a maximum delay that ignores clock
latency, with the hold check removed, rather than by a false path. The held data then settles before the request that
qualifies it has passed its synchronizer.

Resets
------

``reset_n`` belongs to ``clk`` and ``apb_reset_n`` to ``apb_clk``. Each passes a two-stage synchronizer built of plain
flops, so reset is asserted and released synchronously. Registers take the synchronized reset as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. Each port's ready or valid output is reset by the same
synchronized reset as the logic behind it, so it is low at every edge at which that logic is in reset and no port
accepts a transfer then. The core's synchronized reset is also synchronized into the APB domain for the crossings,
and ``apb_reset_n`` has a second synchronizer of the same kind on ``clk``, which gives the core its view of the APB
reset. In ``test_mode`` each synchronizer output is replaced by its pin, so that the tester controls reset.

A core reset alone empties the pipeline and the vertex queue, returns all credits, clears the valid bits, the loaded
bits, the generation and the ``bist_done`` and ``bist_fail`` flops, and stops a BIST test. Points, descriptors and
triangles in flight are lost. The APB registers keep their values. When the core leaves reset it waits for the offset,
which the APB side sends again, and ``point_ready`` stays low until the offset has arrived. A BIST request that is still
high starts its test again if ``bist_mode`` is high.

An APB reset alone clears the APB registers (offset, busy, tag and status) and leaves the core running with the
offset it holds. The core keeps that offset until the next write of OFFSET_X or OFFSET_Y.

What is seen at the ports and registers during and after each reset is given in *Tessellator back end interface*,
section Resets.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 20 20

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - ``bist_mode``
     - ``clk`` period
     - ``apb_clk`` period
   * - func
     - 0
     - 0
     - 0
     - 943 ps
     - 10 ns
   * - bist
     - 0
     - 0
     - 1
     - 943 ps
     - 10 ns
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns

``bist_mode`` is a static test pin and may change only while ``reset_n`` is asserted. While it is high each macro
belongs to its collar, and ``point_ready`` and ``patch_ready`` are low.

Scan
----

All flops are replaced by ``SDFH`` scan flops after synthesis and stitched into 16 chains, ordered by placement after
global placement. The collar flops are included. ``SDFH`` cells have only an inverted output, so each stage of a chain
inverts, and the chain list records the polarity of each chain. A chain crosses from
one clock domain to the other only through a lockup latch. The stages of the three reset synchronizers are not
scanned, because their outputs are replaced by the pins in ``test_mode``. They are listed in the chain list.

The budget has about 6,300 flops, which gives chains of about 396 flops. The 5% limit then allows about 19 flops of
difference between the longest and the shortest chain. One load takes about 400 shift cycles, 4 us at 10 ns.

The scan ports stand in the RTL from the start with ``scan_out`` tied low until insertion, so the pin placement never
changes.

Clock gating
------------

Clock gates are the kit's integrated clock-gating cells behind a wrapper, with ``scan_enable`` on the test enable.
The evaluator is enabled on misses, each edge setup unit when it has an edge, the output register and the skid
register by ``triangle_ready`` and their valid state, the input registers by their transfers, and the BIST controllers
only while they run.

Floorplan
---------

The outline is 2:1 with the long side south, and it is sized after the first synthesis for 52% utilization, counting
standard cells and macros over the core. At the planned size it is about 220 x 110 um, as derived in section Outline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West, x below about 95 um
     - 8 vertex banks in two rows of four against the north edge. Each bank is a pair of macros, MY and R0, facing a
       7 um channel that holds its collar, tag compare and read mux. The hash, in-flight table and lookup logic lie
       below them, and the point input registers by the south-west pins.
   * - Center
     - patch table against the north edge with its pins facing west. The APB block, BIST controllers, reset and scan
       logic lie under the north pins, the evaluator and snapper below them, and the patch input registers by the
       south pins.
   * - East
     - row-buffer macros in two facing pairs against the north edge. Triangle assembly and the edge setup units lie in
       the middle, and the output and skid registers in a band along the south-east pins.

The macros' signal pins are on M4 along their west side in orientation R0. Only R0 and MY are used, so all pins
face a channel or the logic beside the macro. The four vertex bank pairs in a row span 4 x (8.36 + 7 + 8.36) = 95 um,
and two rows of 28 um leave about 54 um of height below them. Macros keep at least 12 um from the south edge for pin
escape and the port registers. Along the north edge the banks, the patch table and the row-buffer pairs take 95 +
33 + 47 = 175 um of the 220 um.

Pins
~~~~

The south edge carries 838 signal pins. The point interface (66 pins) lies at the west end, the patch interface (258
pins) in the center and the triangle interface (514 pins) at the east end. The north edge carries the 122 pins of APB,
clocks, resets, scan and BIST. On both edges the bit index ascends from west to east, which the neighbours on the south
edge require.

Pins alternate between M5 and M7. At an average pitch of 0.192 um each layer has one pin every 0.384 um, which is
eight M5 tracks or six M7 tracks. The three south groups then take 13, 50 and 99 um, 161 um of the 220 um edge, which
leaves gaps between the groups and at the corners.

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

Standard-cell rows have M1 and M2 rails. Straps connect the rails and the macros' M4 supply pins to a mesh on M8 and
M9, and the block's supply pins are on M9. Each macro gets straps of its own over its area, so that its current
reaches the mesh without passing through the cell rails.

Spare cells
~~~~~~~~~~~

Spare cells let a function fix be made in metal alone once the base layers are built. They stand in groups, and every
group holds the same cells, chosen from the design's own cell use and from the logic that a fix in the register
decode, an enable, a select or a few state bits most often needs.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Kind
     - Cell
     - Each group
     - Use
   * - inv
     - INVx2
     - 4
     - inversion, inverter pairs for delay, the select's complement for the mux
   * - nand2
     - NAND2x1
     - 2
     - decode and enables, AND with an inverter
   * - nor2
     - NOR2x1
     - 2
     - decode and enables, OR with an inverter
   * - ao21
     - AO21x1
     - 1
     - AND-OR, the design's most used complex gate
   * - oa21
     - OA21x2
     - 1
     - OR-AND
   * - xnor2
     - XNOR2x1
     - 1
     - compare and parity
   * - mux
     - AO22x1
     - 1
     - 2:1 mux with a spare inverter on the select. The kit has no mux cell, and the collar muxes are built the same
       way.
   * - buf
     - BUFx4f
     - 1
     - a longer ECO net, or a load split off a critical net
   * - dff
     - SDFHx1
     - 2
     - state bits, in the design's own scan flop
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - 1 each
     - the group's constants

Each group is two rows high and 4.2 um wide. The groups lie on a staggered grid of 17 um, which keeps a site within
17 um of a grid point, and further groups are added where the grid leaves any site more than 19 um from a cell of
some kind, mostly beside the macros. Every standard-cell site is then within 20 um (Manhattan, to the nearest edge of
the cell) of a cell of every kind. No group stands in a macro halo or in the crowded channel mouths: below each
regfile pair's pin channel, from 12 um below to 10 um above the macros' south edge and 4 um to either side, and in the
channel between the vertex banks and the patch table, from 12 um below the table to 20 um below its top. The spare
area is 1 to 2% of the standard-cell area.

Every input of a group is tied to the group's own tie-low, never straight to a rail, so an ECO breaks a tie in metal.
The tie-high is unloaded until an ECO needs a 1. Outputs are open. The spares are named ``spare_gNN_KIND`` (for
example ``spare_g07_nand2_1``), placed FIRM after scan replacement and before global placement, so the placer flows
around them, and marked dont_touch with their tie nets, so no repair sizes, buffers or removes them.

The spare flops have their clock, data, scan-in and scan-enable pins on the tie-low. They are off the clock tree and
off the scan chains. The tree and the 16 chains are therefore those of a base without spares, with no clock power
for the spares and no change to the chain lengths. On the tree, the spares would add about 150 sinks to a tree whose
mean insertion has 8 ps of margin. The cost falls on an ECO that takes a flop: it routes a short clock branch from
the nearest leaf net of the domain that it needs (``clk`` or ``apb_clk``), and the taken flop is not scan-tested
unless the ECO also joins it to a chain.

Budgets and margins
-------------------

All figures below are planned and are replaced by measured figures after synthesis and placement.

Cells and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Flops
     - Cells
   * - point input, hash, lookup, in-flight table, valid bits
     - 1,100
     - 7,000
   * - patch table control, corner registers
     - 550
     - 1,800
   * - evaluator (six multipliers and sums)
     - 900
     - 10,000
   * - snapper and offset
     - 250
     - 1,200
   * - vertex queue, window and assembly
     - 900
     - 4,000
   * - edge setup, two units of two 24 x 24 multipliers each
     - 600
     - 9,000
   * - row buffer control
     - 150
     - 800
   * - output and skid registers
     - 1,030
     - 2,500
   * - BIST controllers and 21 collars
     - 600
     - 5,000
   * - APB block, crossings, resets
     - 250
     - 1,000
   * - hold delay on macro inputs
     -
     - 3,000
   * - total, before setup repair
     - 6,330
     - 45,300

The 6,330 flops are ``SDFHx1`` cells of 0.365 um2, 2,310 um2 in all. The other 38,970 cells average about 0.10 um2,
between an inverter (0.044 um2) and a full adder (0.204 um2), which adds about 3,900 um2. With clock gates and tap
cells the standard cells take about 6,300 um2.

Outline
~~~~~~~

The 20 register files take 20 x 8.36 x 28.0 = 4,682 um2 and the patch table 33.25 x 46.8 = 1,556 um2, 6,238 um2 of
macros. At 52% utilization the core needs (6,300 + 6,238) / 0.52 = 24,110 um2. With a 2:1 outline the height is the
square root of 24,110 / 2, 110 um, and the width 220 um. This outline is to be replaced by one sized from the first
synthesis.

Reuse loop
~~~~~~~~~~

The loop runs from the vertex macros' read clock through the compare and select to the allocation pointer and the L2
registers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Delay at SS
   * - macro clock to read data, 218 ps typical x 1.45
     - 316 ps
   * - wire from the macro to the compare
     - 25 ps
   * - 32-bit key compare with valid and generation
     - 110 ps
   * - hit select over macro, forwarded record and in-flight entries
     - 70 ps
   * - allocation pointer and setup
     - 80 ps
   * - sum
     - 601 ps
   * - 5% derate on the 285 ps of cells and wire
     - 14 ps
   * - setup uncertainty
     - 30 ps
   * - total
     - 645 ps

Against 943 ps this leaves about 300 ps, which covers a macro slower than the 1.45 scaling assumes.

Port paths
~~~~~~~~~~

Inputs are registered by their pins and outputs leave from flops by their pins. A point input with 375 ps
outside leaves 943 - 375 = 568 ps inside, and a patch input with 425 ps outside leaves 518 ps. After the 30 ps of
uncertainty and the flop's setup time, more than 450 ps remain for the wire from the pin to the input register. The
outputs have the same 568 ps (triangles and ``point_ready``) and 518 ps (``patch_ready``) for the clock arrival, the
flop's clock-to-output delay and the wire to the pin. The APB ports have 5 ns outside and 5 ns inside.

triangle_ready
~~~~~~~~~~~~~~

``triangle_ready`` has 943 - 375 - 30 = 538 ps to reach the enables of about 1,025 flops, the two 512-bit registers
of the output stage and their valid bits. It drives only clock-gate enables. With 32 flops on each clock gate it
reaches 33 enable pins through three levels of fanout-4 buffers and one gate that combines it with the valid state.
The clock gate sees the clock earlier than its flops do, by the delay of the gated branch, and that delay is counted
against the 538 ps.

Macro hold
~~~~~~~~~~

Each macro input needs about 50 ps of hold at all corners, since the Liberty is typical only. A register file has
78 timed inputs once its 64 write mask pins are tied (6 read address, 6 write address, 2 enables and 64 write data),
and the patch table has 264 (6 address, 2 enables and 256 write data). The 21 macros therefore have 20 x 78 + 264 =
1,824 timed inputs, against 3,104 with the masks driven. At FF a scan flop and the collar mux give about 57 ps
against the 58 ps needed with the hold uncertainty, so nearly every functional input needs one delay cell. The BIST
side of each collar mux is fed by broadcast registers that drive many collars, so its delay cells are shared. The
budget allows 3,000 hold cells.

Hold delay goes on the launch side of the collar mux and never between the collar and the macro, so the collar stays
at one logic level on the vertex macros' address and enable pins.

Throughput
~~~~~~~~~~

A factor-16 patch has 256 triangles and takes 258 points, so one point per cycle gives at most 256 / 258 = 0.992
triangles per cycle. Its 3 x 16 x 17 / 2 = 408 edges give 408 / 256 = 1.59 new edges per triangle, 1.5 in the
interior. Two edge setup units therefore give 1.25 triangles per cycle, more than the input can supply. One unit
takes 409 issue cycles for the patch, one for each edge and one for the FIRST point, so it could give at most 256 /
409 = 0.626 triangles per cycle. The workload run measures 0.5957 with one unit (commit 4831628, *Function faults mended in release 1.2*). The outstanding count of section
Latency and credits also holds the charges of the points in the front, so little work waits in the queue, and edge
setup is idle in about 5% of the cycles.

The figure is measured over a stream of M patches with latency L as 256 M / (258 M + L). At the planned L of 14 it
exceeds the bar of 0.98 from M = 5 (0.982), and a stream of 64 patches gives 0.991 even at L = 18.

Latency and credits
~~~~~~~~~~~~~~~~~~~

The front never stalls after P0, so a point transferred at edge n that does not wait in P0 reaches T1 in the cycle that
ends at edge n + 8. If the last issue cycle of its triangle ends at edge e, the triangle is transferred at edge e + 4
while ``triangle_ready`` is high. The bound of 18 therefore holds when e is at most n + 14, which allows 7 issue cycles
from the vertex's arrival at T1, its own and those that it waits for. A triangle that does not wait leaves 11 cycles
after its point plus its own issue cycles, 12 at full rate with two units.

Each point is charged, at its transfer, the issue cycles of its triangle. A point without EMIT is charged one cycle. An
EMIT point is charged its new edges divided by the number of units, rounded up, and at least one cycle. Its new edges
are the edges that it takes neither from SHARED, nor from a row read, nor as an opening edge. A point with neither FIRST
nor EMIT sets up the edge from the point before it to itself, which is the patch's opening edge when it is the second
point. A triangle takes that edge as e0 when its point directly follows such a point, REF0 and REF1 name ages 0 and 1 in
either order, and e0 is neither shared nor read. The charge is then exactly the cycles that edge setup takes. The
costliest charge M is 3 with one unit, 2 with two and 1 with three.

P0 keeps two sums of these charges. The outstanding count adds each charge at the transfer and subtracts it when the
back end takes the vertex out of the queue. The back end computes the charge again from the same topology bits, with
the opening state of the vertex before, so the two ends cannot drift apart. The backlog adds each charge at the
transfer and falls by one at every edge at which it is above zero. It is the issue cycles that edge setup would still
owe if each vertex reached T1 at its point's transfer.

``point_ready`` is high at an edge only if, after the edge before, the outstanding count is at most 12 - M and the
backlog is at most 8 - M, in addition to the conditions listed in *Tessellator back end interface*, section
Handshakes. A point transferred at edge n therefore brings the outstanding count to at most 12 and, since the backlog
loses one at edge n, the backlog to at most 7, both with its own charge.

Take an EMIT point transferred at edge n with ``triangle_ready`` high from edge n on. The skid register of the output
stage is empty after edge n, so edge setup issues in every later cycle in which T1 holds a vertex. Every content of
the front and the queue falls into one of two cases.

* Edge setup issues in every cycle from edge n to edge e. All of those cycles belong to the points counted in the
  outstanding count at edge n, so e is at most n + 12 and the triangle leaves by edge n + 16. This is the case after
  ``triangle_ready`` has been low and the queue holds the work.
* Edge setup is idle in some cycle between edge n and edge e. Let vertex j be the first that edge setup takes after
  the last such cycle. Its point was transferred at an edge t no later than n, since it is this point or one ahead
  of it. Vertex j reached T1 in the cycle that ends at edge t + 8, and from there edge setup issues without a gap up
  to edge e, so e is at most t + 7 + C, where C is the sum of the charges from vertex j to this point. Between edges
  t and n the backlog gained C and lost at most n - t, so it is at least C - (n - t) at edge n. Hence e is at most
  n + 7 plus the backlog, at most n + 14, and the triangle leaves by edge n + 18. This is the case of a burst after
  idle, in which the charges ahead belong to points that are still in the front.

A FIRST point that waits in P0 for its descriptor, and the point held behind it in the skid, reach T1 later than 8
cycles after their transfers. Each is charged one cycle, and the next point is transferred at least two edges after
the FIRST point leaves P0. When a run of issue cycles begins with one of the two, both have been issued before the
next point arrives, so vertex j is taken as the first vertex of the run that did not wait.

At full rate on a factor-16 stream with two or three units each triangle is charged one cycle. The backlog stays at
one and the outstanding count near the 9 or 10 points between the input and the queue, so ``point_ready`` stays high.
With one unit the outstanding count limits the rate, as section Throughput gives.

IR drop
~~~~~~~

The 20 register files draw 2 mW each and the patch table 5 mW, 45 mW in all, which is 64 mA at the nominal 0.7 V. The
limit of 2.5% is 17.5 mV on VDD and 17.5 mV on VSS. The densest load is the two rows of vertex banks, 32 mW or 46 mA
within about 95 x 56 um in the north-west corner, so the straps over those macros and the mesh above them are sized
for it. The standard cells' share comes from the workload run's activity on the final netlist. The sign-off command
adds the 2 mW and 5 mW to each macro's own power from its typical-only Liberty model, so the measured power and drop
count both and are estimates. No hierarchy shares the limit, so the whole 2.5% is this level's.

Verification
------------

A bit-exact reference model implements the arithmetic and assembly rules of *Tessellator back end interface* and
generates the directed cases. The self-checking testbench compares each triangle with the model and checks the
handshake, latency and reset rules at the ports. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - factor-16 stream with a point offered every cycle and ``triangle_ready`` high, reporting
       ``FIGURE triangles_per_cycle`` as triangles out over the cycles from the first accepted point to the last
       triangle out, and giving the activity for power
   * - mixed
     - random factors, random gaps on the inputs and random ``triangle_ready``, with a seed
   * - crack
     - neighbouring patches whose shared edges are given in opposite corner orders
   * - reset_core
     - core reset alone in mid-traffic, after odd and even numbers of offset writes and after a BIST test, and an
       access in the first cycle after it ends
   * - reset_apb
     - APB reset alone in mid-traffic, and an access in the first cycle after it ends; both resets at power-up with
       the core released first, and both resets pulled 0.5 to 6 ns after an offset write, each followed by a patch
       that must be drawn at offset zero
   * - reset_phase
     - core reset asserted at each phase of a transfer
   * - bist
     - a full test in bist mode, two tests back to back with polling, reporting ``FIGURE bist_cycles``, and APB resets
       during a test followed by a new start, which must not read done before a test of its own
   * - reuse
     - back-to-back factor-1 and factor-16 patches on the same domain grid with different corners, and colliding keys
       at the write and retirement distances
   * - patch_order
     - descriptor and FIRST point together, point before descriptor, consecutive patches in one slot, a first patch
       in slot 0 after reset, and descriptors interleaved with points at full rate
   * - apb
     - every register, unmapped and read-only addresses, a BIST start in func mode, and offsets written while a FIRST
       point waits for its descriptor, which must take the offset held at its transfer
   * - edges
     - triangles with three new edges, and bursts of such triangles after 40 idle cycles, under the latency bound
   * - bist_fail
     - a stuck macro bit that the test must report, and starts swept over the ``apb_clk`` edges around the end of a
       test and of an APB reset, each either refused with ``apb_slverr`` and without effect or accepted

Every read of BIST_CTRL is checked against the last accepted start, and ``point_ready`` is checked low from the core
reset until the APB reset has ended whenever both are asserted. The bench overrides no parameter, so ``make
bench-edge-units`` builds it again from copies of the RTL whose top defaults to one and to three edge setup units, and
runs every run. With one unit the workload's bar is the recorded 0.5944 instead of 0.98.
