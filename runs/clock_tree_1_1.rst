Clock tree and hold repair for release 1.1
===========================================

The trace of release 1.0 (*Clock and hold-cell trace of release 1.0*) found the skew between
the clock gates' branches, not within them, and found every hold cell to be a ``BUFx2`` in RVT.
The runs below each started from the placed database of release 1.0, which the changes do not
touch, and were judged at the clock tree and global route stages at 6 threads. The flow's own
measure is used throughout: the rising arrival at the registers' clock pins at the slow corner,
on placement estimates at the clock tree and on global-route estimates at global route. On that
measure the 1.0 tree clocked its registers from 289.1 to 393.2 ps (skew 104.1 ps, mean 340.6 ps)
at the clock tree stage.

Runs
----

.. list-table:: Designed runs from the 1.0 placement
   :header-rows: 1

   * - run
     - change
     - gate branches, worst from target
     - register skew, mean (tree)
     - hold cells (tree, global route)
     - setup at SS after global route
   * - 1.0
     - none
     - 107 ps apart
     - 104.1, 340.6 ps
     - 2,603, 2,776
     - -4.4 ps
   * - a
     - delay cells for hold; gates moved along their levels or given a stage, target following
       the mean
     - 34.8 ps, the target drifting from 340.6 to 361.4 ps
     - not measured
     - 1,674, 1,798
     - -7.9 ps
   * - b
     - as a, target fixed at the initial mean
     - 37.6 ps, then stuck
     - 70.4, 346.5 ps
     - 1,446, 1,508
     - -6.9 ps
   * - c
     - levels with none, one or two stages, target 10 ps before the mean, every gate moved in
       each round
     - 51.8 ps after four rounds, swinging
     - stopped
     - stopped
     - stopped
   * - d
     - as c, the first stage beside the level's driver
     - 62.5 ps after four rounds, swinging
     - stopped
     - stopped
     - stopped
   * - e
     - as d, one gate at a time, measured again after each move
     - 46.5 ps after four rounds, 15 s a move
     - stopped
     - stopped
     - stopped
   * - f
     - as d, only the furthest gate on each feeding net moves in a round, eight rounds
     - 39.5 ps
     - 47.4, 334.1 ps
     - 1,776, 1,946
     - -7.6 ps
   * - g
     - as f, with the wire from the level's driver to the gate estimated at 0.4 ps/um
     - 42.9 ps
     - stopped
     - stopped
     - stopped
   * - h
     - as f, a delay cell whose net breaks the slew target becomes a BUFx2, slew repaired after
       hold
     - 39.5 ps
     - 47.4, 334.1 ps
     - 1,776, 1,946
     - -7.6 ps
   * - i
     - as h, hold margin 0 at the tree and 5 ps at global route (10 ps kept in the routed
       repair)
     - 39.5 ps
     - 47.4, 334.1 ps
     - 724, 1,182
     - -11.1 ps

Run i is release 1.1's flow up to global route (commit 00651e9); the routed clock balance below follows it. Runs f and h gave the same tree line for line, so
the stage repeats at a fixed thread count.

Causes and fixes
----------------

The delay cells took the hold cells at global route from 2,776 to about 1,800. The resizer chose
``HB4xp67`` in RVT for 1,941 of the 1,946 cells of run f. A delay cell drives as weakly as the
smallest buffer, and one ahead of seven gates and a ``BUFx16f`` left 606.0 ps of slew at the end
of the clock tree stage (run f, ``net17146``). Run h gives such cells a buffer's drive and
repairs slew after the hold repair, and the stage then ends at 285.3 ps.

A gate moved from one buffer level to another changes the load of both nets, and so the arrival
of every gate below them. Moving all gates from one measurement (runs c and d) made whole groups,
such as the reuse cache's eight valid-bit banks on ``delaynet_21_clk``, swing from 30 ps late to
30 ps early between rounds. Measuring after each move (run e) cost 15 s a move. Moving one gate on
each feeding net per round (run f) converged in eight rounds, and the register skew at the tree
fell from 104.1 to 47.4 ps, with the mean 6.5 ps earlier. A wire term in the prediction (run g)
did not help and was dropped.

The trace counted 642 hold cells of release 1.0 that the 10 ps margin kept without sign-off
needing them. Run i repairs hold at the tree only where the placement estimate misses it and with
5 ps at global route, and keeps the 10 ps margin in the routed repair, where the parasitics are
extracted. Setup at SS after global route is 6.7 ps worse than in 1.0, within what the routed
repair recovered in 1.0 (-4.4 to +10.0 ps).

Tool lines (run i)::

  gate round 8: target 330.6 ps, worst gate branch 39.5 ps from it, 6 moved
  clock clk: 8459 registers from 310.2 to 357.6 ps, skew 47.4 ps, mean 334.1 ps
  clock clk: 41 macro clock pins from 329.5 to 367.0 ps
  hold cells: 724
  clock tree: 0 nets within 20 ps of the 320 ps slew limit, worst data slew 285.3 ps on front/evaluator/_0991_
  Total          4019640        846096           21.05%             0 /  0 /  0
  repaired slow setup worst slack -11.1 ps
  clock clk: 8459 registers from 320.8 to 374.7 ps, skew 53.8 ps, mean 346.6 ps
  hold cells: 1182

Routed clock balance
--------------------

Run i balances the gates on placement estimates only. A clean build of its flow (commit 5809471) signed off with
the registers of ``clk`` from 275.2 to 350.8 ps at SS (skew 75.5 ps), where the tree stage had measured 47.4 ps: on
the routed and extracted clock the collar of vertex bank 2 came latest and the branch of BIST sequencer 1 earliest
(*Release 1.1*, trace of the 5809471 database). Moving a gate on the routed database would route the clock again.
The kit's L, R and SL variants of a clock buffer or clock gate share every pin and obstruction shape, so a
threshold swap changes a branch's delay with no wire moved. Commit 1e115ab therefore opens the routed timing repair
with a clock pass (``flow/scripts/clock_balance.tcl``): the clock cells above the latest register take faster
variants, and those above the earliest slower ones, a cell at a time. A swap stays only when the spread of the
registers falls, setup at SS and hold at FF keep their margins (10 and 5 ps, or their slack before where it was
already lower), and a slower cell's output slew stays under 55 ps at SS. The pass stops when no cell above either
extreme lowers the spread on those terms.

Tool lines (clean build of 1e115ab, routed timing repair, flow measure with the late derate)::

  clock clk: 8459 registers, skew 83.1 ps, mean 326.0 ps before the balance
  clock swap clkbuf_1_0__f_vertex_bank\[2\].memory\/collar\/gated_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: skew 83.1 -> 78.9 ps, mean 326.0 ps
  clock swap clkbuf_0_vertex_bank\[2\].memory\/collar\/gated_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: skew 78.9 -> 73.6 ps, mean 326.0 ps
  clock swap vertex_bank\[2\].memory/collar/gate/integrated_gate ICGx2_ASAP7_75t_L -> ICGx2_ASAP7_75t_SL: skew 73.6 -> 65.0 ps, mean 325.9 ps
  clock swap clkbuf_branch_8 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL: skew 65.0 -> 60.0 ps, mean 325.9 ps
  ...
  clock swap clkbuf_1_1__f_bist\[1\].sequencer\/gated_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R: skew 54.8 -> 49.8 ps, mean 325.8 ps
  clock swap clkbuf_leaf_23_front\/evaluator\/product_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R: skew 49.8 -> 49.2 ps, mean 325.8 ps
  clock clk: skew 49.2 ps, mean 325.8 ps after 13 clock swaps
  after the clock swaps slow setup worst slack -10.5 ps
  after the clock swaps fast hold worst slack -2.0 ps

Ten cells went to SL (the vertex bank 2 collar's gate and buffers, the reuse cache's and queue's gated buffers and
the collar of vertex bank 6) and three to R (BIST sequencer 1 and one evaluator leaf). The worst setup and hold
slacks before the data swaps of the same stage were those without the pass (-10.5 and -2.0 ps), and the stage then
ended as before. At sign-off the skew at SS fell from 75.5 to 54.7 ps with the mean insertion at 304.6 ps, setup at
SS from +10.4 to +10.2 ps, and hold at FF stayed +5.0 ps. The hold cells are placed before this pass, so their count
(1,877) is unchanged.
