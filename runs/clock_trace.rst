Clock and hold-cell trace of release 1.0
=========================================

The trace was taken on the final database of release 1.0 (commit 6837204, stage inputs of
27e700a) before any change for release 1.1. ``make clock-trace`` runs ``tools/clock_trace.tcl``
once for each mode and corner (func at SS, TT and FF, bist and shift at FF), each in a session
of its own, on the parasitics and register libraries of the sign-off run. It writes every
clock pin's branch and arrival, and for every hold cell the worst hold path through it.
``tools/clock_trace_report.py`` sums them up, with the hold cells' kinds from
``tools/hold_cells.tcl``.

Clock arrivals
--------------

At SS in func mode the 8,457 registers of ``clk`` are clocked from 287.4 to 403.8 ps (late
arrivals, derated), with a mean of 334.2 ps. Sign-off's own figures for the same database are a
skew of 107.5 ps and a mean insertion of 312.7 ps. Within a branch the spread is small, 16 ps or
less for all but three branches. The skew lies between the branches.

.. list-table:: ``clk`` arrivals by branch, func mode, ps
   :header-rows: 1

   * - branch
     - pins
     - SS min
     - SS mean
     - SS max
     - FF mean
   * - registers behind the 71 clock gates
     - 8,185
     - 287.4
     - 334.3
     - 403.8
     - 200.1
   * - port-balance stages
     - 26
     - 313.4
     - 338.6
     - 371.4
     - 201.8
   * - ungated registers
     - 246
     - 314.6
     - 330.7
     - 340.7
     - 198.0
   * - lockup latches
     - 2
     - 331.6
     - 332.5
     - 333.5
     - 199.2
   * - macro clock pins (feeders)
     - 41
     - 323.7
     - 349.8
     - 371.4
     - 211.0

The earliest branches are the evaluator's ``sum_gate`` (292.9 ps at SS, 83 registers), the reuse
cache's ``l1_gate`` and the twelfth queue entry (both 307.1 ps). The latest are the collars of
vertex banks 1, 5 and 2 (393.2 to 399.9 ps), the reuse cache's ``banks[1].valid_gate``
(385.6 ps) and ``e2_gate`` (378.2 ps). The means of the earliest and latest gated branches are
107 ps apart, and the macro clock pins sit 16 ps after the registers' mean.

What the tree builder does
--------------------------

* ``-balance_levels`` is obsolete in the installed OpenROAD (``[WARNING CTS-0132]``) and changes
  nothing. The stage run without it from the 1.0 placement printed the same delay buffers, delay
  chains and macro feeder arrivals, line for line, up to the first step that release 1.1 changes.
* The builder splits the clock into a tree for the 68 clock gates (``Clock net "clk" for macros
  has 68 sinks``) and one for the 248 ungated registers (``clk_regs``), builds a subtree under each
  gated net, and then evens the latencies with delay buffers (``Balancing latency for clock clk``,
  ``inserted 28 delay buffers``). Those buffers go ahead of whole clusters of gates, up to four
  gates within 94 um, whatever the size of each gate's subtree. The collar gate of vertex bank 1
  (19 registers) is fed through ``delaybuf_22``, ``delaybuf_21``, ``clkbuf_leaf_4`` and
  ``delaybuf_16``. Its clock pin sits at 317 ps at SS, where ``sum_gate`` sits at 167 ps straight
  from a leaf buffer.
* The flow's own chain shortening and macro feeder balance act on the ungated tree and the macro
  pins only, and nothing in release 1.0 moved a clock gate.

Hold cells
----------

All 3,154 hold cells are ``BUFx2_ASAP7_75t_R`` (one ``BUFx6f``), at 11 to 16 ps each at FF. The
resizer takes the buffer with the most delay for its area, and the kit's delay cells (``HB1xp67``
to ``HB4xp67``) were offered only in LVT. A cell is counted as needed when the worst path through
it, less the delay of the hold cells on that path, would miss hold in one of the five traced
modes and corners. Its branch pair is that of the path in the mode and corner that binds.

.. list-table:: Hold cells by kind and cause
   :header-rows: 1

   * - cause
     - logic path
     - scan SI
     - collar mux input
     - macro input
   * - input port, its minimum delay counted from the mean arrival
     - 899
     - 45
     - 0
     - 0
   * - clock skew, the capturing branch later than the launching one by the need or more
     - 834
     - 89
     - 1
     - 0
   * - clock skew for a part of the need
     - 297
     - 63
     - 81
     - 8
   * - a short path with no skew (library hold time and uncertainty)
     - 46
     - 33
     - 26
     - 0
   * - kept by the repair's 10 ps margin (needed within 0 to 10 ps)
     - 401
     - 241
     - 1
     - 0
   * - not needed at sign-off (more than 10 ps to spare without them)
     - 64
     - 16
     - 0
     - 0
   * - no timed path in any mode
     - 9
     - 0
     - 0
     - 0
   * - total
     - 2,550
     - 487
     - 109
     - 8

The 900 cells on input ports sit behind ``patch_data`` (731) and ``point_data`` (169), about three
for each bit, and 868 of them bind at SS. An input's minimum delay of 0 counts from the mean
clock arrival, and the capturing register's clock is derated late by 5% of about 335 ps, so each
needs 23 ps on average. Of the other logic-path cells, 760 lie between two clock-gate branches
(FF skew 19.4 ps on average, up to 44.6 ps, every needed one explained by it), 726 between a
clock-gate branch and a macro (11.3 ps on average, 366 of them on ``wdata_in`` pins), where the
macro's own hold time is 50 ps, and 108 between the ungated registers and clock-gate branches
(33.4 ps on average). The logic-path cells bind in func mode at FF (1,276), at SS (1,014), in bist
mode (242) and at TT (9).

So the skew explains 1,131 of the 2,550 logic-path cells in full or in part, the input ports
899, the margin 401, and 73 are not needed at sign-off or have no timed path. The rise from
about 1,950 cells at df0c41f to 2,550 is not traced further, since that database is not kept.
The trace points at three fixes, which release 1.1 takes together: delay cells offered to the
hold repair ahead of buffers, the gated branches balanced by measured arrival, and the macro
clock pins balanced again after them. A removal of hold cells on the routed database was tried
on the 1.0 routed repair's input: at a 15 ps margin it would take out 4 of the 1,744 cells that
lie off the scan inputs and input ports, so it is not part of the flow.

Report excerpt::

  func SS, clk: 8457 registers from 287.4 to 403.8 ps, skew 116.3 ps, mean 334.2 ps
  logic-path hold cells by launching and capturing branch, with the FF skew (capture less launch)
    launch           capture           cells  skew mean  skew max  needed  by skew
    port             clock gate          900       -8.8      -4.3     898        0
    clock gate       clock gate          760       19.4      44.6     548      548
    clock gate       macro feeder        726       11.3      29.7     505      168
    ungated          clock gate          108       33.4      41.1     107      107
