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

Clock cells by threshold variant, release 1.1
---------------------------------------------

The routed clock balance of release 1.1 swaps clock buffers and gates between their L, R and SL variants, and
the trace now lists every cell that drives a clock net with its master family, its variant and the branches
below it. The report gives the count of each variant, the branches that hold the R and SL cells with the mean
arrival below each at SS, TT and FF (less the registers' mean at that corner), the same figures for the earliest
and latest branches of L cells only, and the skew and mean insertion of the registers of ``clk`` at each corner.

``make clock-trace`` ran on the release 1.1 database with the parasitics and register libraries of its
sign-off run. Its arrival and hold-cell sections are the release trace's, line for line. For the figures before
the balance it ran on the routed repair's database, which the balance changes only by threshold swaps, and on the
final database, both with the flow's own extraction at all three corners, because the sign-off parasitics name
the nets otherwise than the routed repair's database (``STA-1650``, which stops the trace). On the final database
the flow's extraction gave the same arrivals as the sign-off parasitics.

Of the 1,370 clock cells, 13 are not LVT.

.. list-table:: Clock cells of release 1.1 by master family and variant
   :header-rows: 1

   * - family
     - L
     - R
     - SL
   * - ``BUFx12``
     - 601
     - 2
     - 8
   * - ``BUFx8``
     - 625
     - 1
     - 0
   * - ``BUFx4``
     - 64
     - 0
     - 1
   * - ``ICGx2``
     - 67
     - 0
     - 1

The R cells slow the two earliest branches: the two buffers below the gate of BIST sequencer 1 and one leaf
buffer of the evaluator's ``product_gate``. The SL cells speed up seven late branches: the collar of vertex bank 2 (its gate,
both buffers below it and ``clkbuf_branch_8`` above it), the collar of vertex bank 6, valid-bit banks 5 and 6 and
the ``e3`` and ``s1`` gates of the reuse cache, and entry 0 of the queue.

.. list-table:: ``clk`` registers in func mode, before and after the routed clock balance, ps
   :header-rows: 1

   * - corner
     - skew before
     - skew after
     - mean insertion before
     - mean insertion after
   * - SS
     - 83.1
     - 49.2
     - 326.0
     - 325.8
   * - TT
     - 62.2
     - 43.6
     - 241.5
     - 241.4
   * - FF
     - 50.8
     - 41.6
     - 194.0
     - 194.0

The balance chose its swaps on the slow corner's spread, and each swap buys less at the faster corners. The
collar of vertex bank 2 moved from 45.9 to 21.1 ps after the registers' mean at SS, but only from 22.8 to 14.9 ps
at FF. BIST sequencer 1 moved from 31.3 to 23.7 ps before the mean at SS, and from 22.9 to 20.5 ps at FF. The skew
therefore fell by 33.9 ps at SS and by 9.2 ps at FF, and no corner lost. The mean insertion is unchanged at every
corner. At FF the earliest and the latest branch are still those two, the ones that the balance changed most,
while the five branches of L cells alone that are latest at SS sit 6.2 to 8.4 ps after the mean at FF.

Report excerpt (release 1.1 database, sign-off parasitics)::

  clk skew and mean insertion of the registers, func mode
    corner       skew     mean
    SS           49.2    325.8
    TT           43.6    241.4
    FF           41.6    194.0
  R and SL clock cells, with the mean arrival of the branches below each less the registers' mean,
  func mode, ps
    clkbuf_1_0__f_bist\[1\].sequencer/gated_clk              BUFx12_ASAP7_75t_R   bist\[1\].sequencer/gate/integrated_gate                          27  -23.7  -22.1  -20.5
    clkbuf_0_vertex_bank\[2\].memory/collar/gated_clk        BUFx12_ASAP7_75t_SL  vertex_bank\[2\].memory/collar/gate/integrated_gate               17   21.1   16.4   14.9
    clkbuf_0_vertex_bank\[6\].memory/collar/gated_clk        BUFx12_ASAP7_75t_SL  vertex_bank\[6\].memory/collar/gate/integrated_gate               20   19.0   11.8    7.5

The figures before the balance come from the routed repair's database, not from a database that the balance
left, and the branch figures of the ``e3``, ``s1`` and ``product_gate`` branches before it are not reported. A
leaf buffer's figures are those of its whole branch. Hold and setup at each corner are not part of the trace.
