Tessellator back end interface
==============================

The block has two input streams and one output stream on ``clk``, an APB3 register interface on ``apb_clk``, and static
test pins. Domain points arrive from the point generator, patch descriptors from the hull stage, and triangles leave
for the rasterizer. The streams use valid and ready handshakes. The design behind these ports is given in
*Tessellator back end specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``reset_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asynchronous at the pin and synchronized inside
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk`` in func and bist
   * - ``apb_reset_n``
     - in
     - 1
     - ``apb_clk``
     - APB reset, active low, asynchronous at the pin and synchronized inside
   * - ``point_valid``
     - in
     - 1
     - ``clk``
     - a domain point is offered
   * - ``point_ready``
     - out
     - 1
     - ``clk``
     - the block takes a point, driven from a flop
   * - ``point_data``
     - in
     - 64
     - ``clk``
     - domain point, section Point format
   * - ``patch_valid``
     - in
     - 1
     - ``clk``
     - a patch descriptor is offered
   * - ``patch_ready``
     - out
     - 1
     - ``clk``
     - the block takes a descriptor, driven from a flop
   * - ``patch_data``
     - in
     - 256
     - ``clk``
     - patch descriptor, section Patch format
   * - ``triangle_valid``
     - out
     - 1
     - ``clk``
     - a triangle is offered, driven from a flop
   * - ``triangle_ready``
     - in
     - 1
     - ``clk``
     - the rasterizer takes a triangle
   * - ``triangle_data``
     - out
     - 512
     - ``clk``
     - triangle, section Triangle format, driven from flops
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_ready``
     - out
     - 1
     - ``apb_clk``
     - transfer completes
   * - ``apb_slverr``
     - out
     - 1
     - ``apb_clk``
     - transfer failed
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift, static low in func and bist
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, static
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - chain inputs, used in shift only
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - chain outputs, defined in shift only
   * - ``bist_mode``
     - in
     - 1
     -
     - hands the macros to BIST, static, changed only while ``reset_n`` is low
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - the last test in the core has completed, driven from a flop
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - the last test in the core found a fault, driven from a flop

The top module has one parameter, ``EDGE_UNITS``, with the default 2 and the legal values 1 to 3. It changes no port.

Handshakes
----------

A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high. The ready and valid outputs
of the three streams are driven from flops, so none of them depends on an input in the same cycle. The block takes input
data only at a transfer, so an input's valid may fall and its data may change between transfers. Once ``triangle_valid``
is high, it stays high and ``triangle_data`` stays unchanged until the transfer. ``triangle_ready`` may change at any
edge. Triangles leave in the order of their EMIT points, and none is lost or repeated.

``point_ready`` is low only for the reasons below. Because it is a flop, it can stay low for one cycle after its
reason has ended.

* the core is in reset
* ``bist_mode`` is high
* the core has left reset and the viewport offset has not yet arrived from the APB domain
* a FIRST point waits in the input register for its slot to be loaded
* the issue cycles counted for accepted points leave no room for another point. Each point is counted at its
  transfer as the edge setup cycles of its triangle, at most M (3, 2 or 1 with 1, 2 or 3 units), as *Tessellator back
  end specification*, section Latency and credits, defines them. ``point_ready`` is low while the cycles counted and
  not yet taken from the queue by edge setup exceed 12 - M, which follows from ``triangle_ready`` low or from
  triangles that need more edges than the units give in one cycle. It is also low while a backlog that adds each
  point's cycles at its transfer and falls by one at every edge at which it is above zero exceeds 8 - M, which
  follows from a burst of such triangles after idle. Together the two hold the latency bound for any topology.

``patch_ready`` is low only for the reasons below, with the same allowance of one cycle.

* the core is in reset
* ``bist_mode`` is high
* a FIRST point reads the patch table in the cycle in which it leaves the input register: the cycle after its
  transfer, or after its descriptor has been written if it waits, or after the point ahead of it has left. The read
  delays the write of a waiting descriptor by one cycle.
* the descriptor held in the patch input register is for a slot that is still loaded
* a descriptor was transferred at the previous edge, so descriptors are taken at most every second cycle. A
  patch has at least three points, so this never limits the point rate.

Point format
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - U
     - barycentric u, unsigned, 0x8000 is 1.0
   * - 31:16
     - V
     - barycentric v, unsigned, 0x8000 is 1.0
   * - 37:32
     - SLOT
     - patch table slot, read on a FIRST point and ignored on other points
   * - 38
     - FIRST
     - first point of a patch, which starts the patch
   * - 39
     - LAST
     - last point of a patch, copied to the LAST flag of the triangle that it completes
   * - 40
     - EMIT
     - the point completes a triangle. It is 0 on a patch's first two points. A later point with EMIT clear enters the
       vertex window and completes no triangle.
   * - 43:41
     - REF0
     - window entry of vertex V0, by age (0 is the vertex of the point just before this one)
   * - 46:44
     - REF1
     - window entry of vertex V1, by age
   * - 48:47
     - SHARED
     - edge j (0 to 2) of the previous triangle whose negation is this triangle's edge e0, 3 for none
   * - 50:49
     - ROW_OP
     - row buffer operation, 0 none, 1 write, 2 read, 3 reserved and taken as none
   * - 52:51
     - ROW_EDGE
     - edge k (0 to 2) of this triangle that the row operation concerns, 3 for no operation
   * - 58:53
     - COLUMN
     - row buffer entry
   * - 59
     - HALF
     - row buffer half
   * - 63:60
     -
     - reserved, ignored

On a point with EMIT clear, LAST and bits 59:41 are ignored. Bits 63 to 38 form the topology code. The points after a patch's FIRST point belong to that patch until the next
FIRST point.

Patch format
------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 27:0
     - X0
     - corner 0 x, two's complement, 12 fraction bits
   * - 55:28
     - Y0
     - corner 0 y, two's complement, 12 fraction bits
   * - 79:56
     - Z0
     - corner 0 z, unsigned 24-bit unorm
   * - 107:80
     - X1
     - corner 1 x
   * - 135:108
     - Y1
     - corner 1 y
   * - 159:136
     - Z1
     - corner 1 z
   * - 187:160
     - X2
     - corner 2 x
   * - 215:188
     - Y2
     - corner 2 y
   * - 239:216
     - Z2
     - corner 2 z
   * - 245:240
     - SLOT
     - patch table slot
   * - 255:246
     -
     - reserved, ignored

Triangle format
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 24:0, 49:25, 97:50
     - A0, B0, C0
     - edge e0, from V0 to V1
   * - 122:98, 147:123, 195:148
     - A1, B1, C1
     - edge e1, from V1 to V2
   * - 220:196, 245:221, 293:246
     - A2, B2, C2
     - edge e2, from V2 to V0
   * - 317:294, 341:318, 365:342
     - Z0, Z1, Z2
     - depths of V0, V1 and V2, unsigned 24-bit unorm
   * - 389:366, 413:390
     - XMIN, XMAX
     - bounding box in x, two's complement 16.8
   * - 437:414, 461:438
     - YMIN, YMAX
     - bounding box in y, two's complement 16.8
   * - 467:462
     - SLOT
     - slot of the patch, from its FIRST point
   * - 468
     - FIRST
     - completed by the patch's first EMIT point
   * - 469
     - LAST
     - completed by a point with LAST set
   * - 511:470
     -
     - zero

A and B are two's complement 25-bit values with 8 fraction bits. C is a two's complement 48-bit value with 16
fraction bits.

Vertex arithmetic
-----------------

Each vertex is computed from its point's U and V and from the corners of its patch, whose coordinates are taken as
signed integers (X and Y) and unsigned integers (Z). All arithmetic below is on exact integers.

::

    W   = 0x8000 - U - V                    (signed, 18 bits)
    S_c = W * C0 + U * C1 + V * C2          for c in x, y, z, with C0 to C2 the corners' values
    T_x = S_x + (OFFSET_X << 19)
    T_y = S_y + (OFFSET_Y << 19)
    x   = saturate(rne(T_x, 19), -2^23, 2^23 - 1)
    y   = saturate(rne(T_y, 19), -2^23, 2^23 - 1)
    z   = saturate(rne(S_z, 15), 0, 2^24 - 1)

``rne(T, k)`` rounds to nearest even. With ``q = floor(T / 2^k)`` and ``r = T - q * 2^k``, it gives ``q + 1`` if
``r > 2^(k-1)``, or if ``r = 2^(k-1)`` and q is odd, and ``q`` otherwise. S_x and S_y have 27 fraction bits, so x and
y come out in 16.8. OFFSET_X and OFFSET_Y are the viewport offset of the patch, as defined in section Registers.

For example, with U = 0x8000, V = 0 and a zero offset, a corner x of 0x0000028 (2.5 / 256) gives x = 0x000002, and a
corner x of 0x0000038 (3.5 / 256) gives x = 0x000004. With an offset of 0x000100 (1.0) the first gives 0x000102.

Edges and bounding box
----------------------

The vertex window holds the vertices of the last 8 points, in order, whatever their patch and whether or not they
emitted a triangle. Age 0 is the vertex of the point just before the current one. A point with EMIT set completes a
triangle from V0 = window[REF0], V1 = window[REF1] and V2, its own vertex. Its edges are e0 from V0 to V1, e1 from V1
to V2 and e2 from V2 to V0.

An edge from vertex a to vertex b is computed from the snapped values as ``A = ya - yb``, ``B = xb - xa`` and ``C =
xa * yb - xb * ya``. The negation of an edge is (-A, -B, -C). The three edges are found by these rules:

* With SHARED = j, not 3, e0 is the negation of edge e_j of the previous triangle, the one completed by the previous
  EMIT point.
* With ROW_OP = read and ROW_EDGE = k, not 3, e_k is the negation of row buffer entry [HALF][COLUMN]. When SHARED and
  the read both name e0, SHARED decides.
* With ROW_OP = write and ROW_EDGE = k, not 3, e_k, computed or taken, is stored unnegated in entry [HALF][COLUMN].
  A later read of the entry returns the edge of the latest earlier triangle, in EMIT order, that wrote it.
* The remaining edges are computed from their vertices.

Z0 to Z2 are the snapped z of V0 to V2. XMIN and XMAX are the least and greatest of the three snapped x, and YMIN and
YMAX likewise for y. SHARED must be 3 on a patch's first EMIT point, and a read must name an entry written since the
last core reset, because the edge is otherwise unspecified.

Latency and throughput
----------------------

If the EMIT point of a triangle is transferred at edge n and ``triangle_ready`` is high from edge n on, the triangle
is transferred no later than edge n + 18. For a patch whose FIRST point waited for its descriptor, n is the edge of
the descriptor's transfer if that is later. The planned latency is about 14 cycles.

Throughput is measured on a stream of factor-16 patches (258 points for 256 triangles) whose descriptors are loaded
ahead of their points, with a point offered in each cycle and ``triangle_ready`` high. It is the number of triangles
out divided by the cycles from the first accepted point to the last triangle out. It is at least 0.98 with
``EDGE_UNITS`` 2 and 3. With one unit it is 0.5957, as measured by the bench's workload run at commit 4831628.

Registers
---------

All registers are 32 bits wide at byte offsets on the APB. Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x7E550100
     - [31:8] block identifier 0x7E5501, [7:0] metal revision (0 in the base layers)
   * - 0x004
     - OFFSET_X
     - RW
     - 0
     - [23:0] viewport offset in x, two's complement 16.8
   * - 0x008
     - OFFSET_Y
     - RW
     - 0
     - [23:0] viewport offset in y, two's complement 16.8
   * - 0x00C
     - BIST_CTRL
     - RW
     - 0
     - write [0] = 1 starts a test. Read [0] is 0, [1] busy, [2] done (the last start's test has completed),
       [3] fail (a macro failed in that test), [7:4] tag of the last start
   * - 0x010
     - BIST_DONE
     - RO
     - 0
     - [20:0] done for each macro
   * - 0x014
     - BIST_FAIL
     - RO
     - 0
     - [20:0] fail for each macro

The metal revision in ID[7:0] is 0 in the base layers and is raised by one with each revision made in metal alone,
so software can tell a revised part from the base. It is set in the wiring, not by a register, and reads the same
after every reset.

Each bit of BIST_DONE and BIST_FAIL stands for one macro.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Bit
     - Macro
     - Controller
   * - 2b + m, 0 to 15
     - vertex bank b (0 to 7), macro m (0 holds the low 64 bits of the record, 1 the high 64 bits)
     - 0
   * - 16 + 2h + m, 16 to 19
     - row buffer half h (0 or 1), macro m (0 low, 1 high)
     - 1
   * - 20
     - patch table
     - 2

The block answers with zero wait states. ``apb_ready`` is high in each access phase outside an APB
reset and low in every cycle of an APB reset. ``apb_slverr`` is high with ``apb_ready`` when a transfer fails, and a
failed transfer has no effect. A transfer fails in these cases:

* an address that is not in the table, including one whose two low bits are not zero, which also reads as zero
* a write to a read-only register
* a write of BIST_CTRL with bit 0 set while ``bist_mode`` is low
* a write of BIST_CTRL with bit 0 set while busy is set

A write of OFFSET_X or OFFSET_Y sends both values to the core. The core applies them from the first FIRST point that
it receives after their arrival, and they arrive within 20 ``apb_clk`` cycles of the write.

A start sets busy, clears done and fail and both status registers, and increments the tag (modulo 16). When the test
has run on all 21 macros, the status registers, done and fail are set from its result and busy is cleared. A status
that returns with another tag is ignored. When ``bist_mode`` is seen low while busy is set, busy is cleared and done
stays clear. ``bist_done`` is high once a test in the core has completed on all 21 macros, and ``bist_fail`` is high
with it if any macro failed. Both are low during a test and after a core reset.

Resets
------

``reset_n`` and ``apb_reset_n`` must be held low for at least four cycles of their own clock, with the clock running.
``point_ready``, ``patch_ready`` and ``triangle_valid`` are low from the fourth ``clk`` edge after ``reset_n`` falls,
and, with ``bist_mode`` low, ``patch_ready`` is high again from the fourth ``clk`` edge after it rises. ``apb_ready`` is
low from the third ``apb_clk`` edge after ``apb_reset_n`` falls, and an access completes from the third ``apb_clk``
edge after it rises. Points and descriptors transferred before the readies fall are lost with the reset, as are the triangles not
yet transferred.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - During a core reset
     - During an APB reset
   * - ``point_ready``, ``patch_ready``
     - low
     - unaffected
   * - ``triangle_valid``
     - low
     - unaffected
   * - ``bist_done``, ``bist_fail``
     - low
     - unaffected
   * - ``apb_ready``
     - unaffected
     - low, so no transfer completes
   * - register reads
     - held values
     - none complete

A core reset alone leaves the APB registers as they are, so reads during and after it return the held values. A write
during a core reset takes effect in the APB register. After the reset, ``patch_ready`` rises and the first descriptor
is accepted. ``point_ready`` stays low until the APB side has sent the current offset again, within 20 ``apb_clk`` cycles after
the core leaves reset, or after the APB reset ends if that is later, and the first point is accepted after that. A BIST test under way is stopped, and if busy is still set and ``bist_mode`` is high, the test
runs again from the start once the core has left reset.

An APB reset alone clears OFFSET_X, OFFSET_Y, busy, the tag, done, fail and both status registers. The core keeps
running with the offset that it holds until the next write of OFFSET_X or OFFSET_Y, so the offset registers can read
zero while the core uses an earlier value. A write of OFFSET_X or OFFSET_Y that completes less than 20 ``apb_clk``
cycles before ``apb_reset_n`` falls, or after it falls, may not reach the core. A test under way in the core runs to its end and shows its result on
``bist_done`` and ``bist_fail``, but the APB registers do not take its status. A start written after the reset gets a
test of its own, which runs once that test has ended. ``bist_done`` rises at the end of each of the two, and BIST_CTRL
shows done only after the second. An access whose access phase lasts into the end of the reset completes in the first
cycle after it, with the registers at their reset values.

When both resets are asserted, in either order and at power-up, ``point_ready`` rises only after the APB reset has
ended and the offset, now zero, has reached the core. From a few ``clk`` cycles after ``apb_reset_n`` falls until the
APB block has left reset, the core takes no offset and starts no test, whether or not the core reset has ended.

Modes and test pins
-------------------

``bist_mode``, ``test_mode`` and ``scan_enable`` are static. In func all three are low. For a BIST test the core is
held in reset, ``bist_mode`` is set high and the reset is released. The test is started and polled through
BIST_CTRL. The core is then held in reset again, ``bist_mode`` is set low and the reset is released before traffic
resumes, because the test has destroyed the contents of the macros. While ``bist_mode`` is high, ``point_ready``,
``patch_ready`` and ``triangle_valid`` are low from the second ``clk`` edge after it rises.

In shift mode ``test_mode`` and ``scan_enable`` are high and both clocks run at 10 ns in phase. ``reset_n`` and
``apb_reset_n`` are held high during shift. ``scan_in`` and ``scan_out`` carry the 16 chains, and the chain list gives
their order and the polarity of each chain.

Requests that meet
------------------

Requests can meet on one address or resource in the cases below. Each case has a stated outcome, unless its order
is free.

Patch table
~~~~~~~~~~~

* A FIRST point whose descriptor has not arrived waits with ``point_ready`` low, and reads the descriptor once it is
  written. The latency then counts from the descriptor's transfer.
* A descriptor and a FIRST point for the same unloaded slot transferred at the same edge are handled with the
  descriptor first. The point waits for the descriptor, which is written (or forwarded) before the point reads it.
* A descriptor for a slot that is still loaded is held in the patch input register with ``patch_ready`` low until the
  slot's FIRST point has read the earlier descriptor. It is then written. A descriptor transferred at the same edge
  as the FIRST point that reads the loaded slot is therefore written after that read.
* The nth FIRST point of a slot always uses the nth descriptor written for that slot, whatever the cycles in which
  they arrive.
* A held descriptor stops all later descriptors. When a slot is reused, its next descriptor must not be sent ahead of
  a descriptor that a waiting FIRST point needs, because the block then waits forever.
* A descriptor offered in the cycle of a FIRST point's table read waits one cycle.

Vertex cache and row buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A point whose key matches a miss still in flight, a record being written in the same cycle, or a record written
  earlier in the same patch takes that vertex. Two keys that share a set replace each other's record, and the later
  point is evaluated again. None of these is visible at the ports, because each vertex equals the arithmetic of
  section Vertex arithmetic for its own patch.
* A row buffer read of an entry that is written in the same cycle, or whose write is still in the pipeline, returns
  the edge being written, as section Edges and bounding box requires.

Registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~

* An offset write and a FIRST point are not ordered. A patch whose FIRST point is transferred within 20 ``apb_clk``
  cycles of the write can use the old or the new offset, and later patches use the new one.
* OFFSET_X and OFFSET_Y are written separately, so a patch can start between their arrivals and use the new x with
  the old y. When both must change together, they are written while no FIRST point is sent.
* During a test, BIST_CTRL reads busy set, done and fail clear and the current tag, and BIST_DONE and BIST_FAIL read
  zero. A start fails with ``apb_slverr``.
* A start is judged against busy and ``bist_mode`` as the APB block sees them in the cycle before the start completes,
  which is its setup phase. A start whose setup phase still sees busy set, or does not yet see ``bist_mode`` high,
  fails with ``apb_slverr`` and has no effect, even when busy clears or ``bist_mode`` is seen at the edge that begins
  its access phase.
* A start while ``bist_mode`` is low fails with ``apb_slverr`` and starts nothing. The APB side sees ``bist_mode``
  through a synchronizer, which reads low while the APB side is in reset, so a start must be one whose setup phase
  begins at least four ``apb_clk`` cycles after ``bist_mode`` has changed and after ``apb_reset_n`` has been released.
* A start during a core reset, or just before one, is kept. The test starts once the core leaves reset with
  ``bist_mode`` high, and busy stays set until it completes. If ``bist_mode`` is low by then, busy is cleared and done
  stays clear.
* A change of ``bist_mode`` while ``reset_n`` is high is not allowed, and its outcome is not specified. The APB block
  keeps working, a BIST start then fails as the current value of ``bist_mode`` requires, and a core reset restores
  the behaviour of this document. Nothing else is guaranteed. The contents of the macros, the loaded slots, the
  points, descriptors and triangles in flight, a test under way and its status can all be lost, and a transfer can
  complete in the cycle of the change.

Resets and handshakes
~~~~~~~~~~~~~~~~~~~~~

* At every edge at which the logic behind a port is in reset, that port's ready or valid output is low, so no
  transfer completes.
* ``triangle_ready`` held low for any time loses no point or triangle. The queue fills and ``point_ready`` falls.

Limits
------

* U + V above 0x8000 is accepted. W is then negative and the same arithmetic applies, with saturation.
* A vertex beyond the 16.8 range saturates to -32768.0 or 32767.99609375 in x and y, and to 0 or 2^24 - 1 in z. The
  edges and the bounding box are computed from the saturated values, and C always fits in 48 bits.
* The largest factor is 64. Its 4,098 points (N * N + 2) complete 4,096 triangles, and a band boundary has at most 63
  edges, which fit the 64 columns of a row buffer half.
