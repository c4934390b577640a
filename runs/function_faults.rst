Function faults mended in release 1.2
=====================================

Five faults broke rules of *Tessellator back end interface* with legal input. Each was mended at its cause in commit
4831628, and the bench checks of commit a7da9e9 fail on the RTL before it (commit 49c1083) and pass after it. The
failure lines below are from those checks on the earlier RTL. Two sign-off settings were also weaker than the
specification states, and were corrected in commit 49c1083. The mend of the BIST acknowledge broke the rerun after a
short core reset, which commit ba9030c mends.

Both resets and the offset
--------------------------

The core saw an APB reset only through a synchronizer of the APB side's own synchronized reset, and the core reset
cleared that synchronizer. When both resets fell together, the core reset could end before the APB side's
synchronizer had acted (up to two ``apb_clk`` edges). The core then took the APB side's request, still high from a
write in flight or random at power-up, loaded the held offset and raised ``point_ready`` while ``apb_reset_n`` was
low. After the APB reset nothing was sent again, because the core already held an offset.

The core now synchronizes the ``apb_reset_n`` pin on ``clk`` with a synchronizer of its own, which the core reset does
not clear, and ignores the offset and BIST requests while it is asserted. The APB side drops its requests within its
reset, so nothing sent before it can reach the core. The mend follows the pin on the running ``clk``, so it also
covers an ``apb_clk`` that starts late. The integration notes state that ``clk`` must run while ``apb_reset_n`` is low.

.. code-block:: text

   [19000] ERROR point_ready high at cycle 21 after both resets, before the APB reset has ended
   [5604000] ERROR triangle 618 at cycle 5937 differs: ... XMIN expected 000000039971 got 0000000e564f ...

In the ``reset_apb`` run, all seven steps with a write in flight failed, each displaced by exactly 0x0ABCDE in x. With
Verilator's random initialisation (``+verilator+rand+reset+2``, outside sign-off), three of eight power-ups drew the
first patch at a random offset. A sweep outside the bench counted 27 of 497 random power-ups, and 129 of 498 with
``apb_clk`` starting 100 ``clk`` cycles late, as faulty before the mend and none after it.

Offset of a waiting FIRST point
-------------------------------

The offset was loaded with the corners, one cycle after the FIRST point left the input register. A FIRST point that
waited for its descriptor therefore took the offset current when the descriptor arrived. A register now takes the
offset at the FIRST point's transfer and holds it until the corners load.

.. code-block:: text

   [3615000] ERROR triangle 123 at cycle 3830 differs: ... XMIN expected 00000000131f got 00000000521f

Latency with one edge setup unit
--------------------------------

The outstanding count bounded the work in the queue, but the proof assumed that 8 of the charges ahead of a point
are worked off while it passes the front. After idle, those charges belong to points still in the front, so with one
unit a burst of triangles with three new edges left 19 and 20 cycles after its last point. A second count, the
backlog, adds each charge at the transfer and falls by one at every edge, and ``point_ready`` also needs it within
8 - M. The charge now returns the opening edge, so it equals the issue cycles exactly and the two-unit throughput
stays at its figure. *Tessellator back end specification*, section Latency and credits, gives the rule and the
bound.

.. code-block:: text

   [1369000] ERROR triangle 519 took 19 cycles from its point (limit 18)

.. list-table::
   :header-rows: 1

   * - Edge setup units
     - Before: triangles per cycle, longest latency
     - After: triangles per cycle, longest latency
   * - 1
     - 0.5944, 17 (19 in the new bursts)
     - 0.5957, 17
   * - 2
     - 0.9891, 16
     - 0.9891, 16
   * - 3
     - 0.9891, 15
     - 0.9891, 15

The figures are from the 12 bench runs with the cases before the new bursts, for one and three units on copies of
the RTL with that default. Outside the bench, all 4,096 sequences of six EMIT points after idle took up to 20 cycles
with one unit before the mend and at most 18 after it. ``make bench-edge-units`` now runs every bench run with one
and with three units.

BIST status after an APB reset
------------------------------

An APB reset restarts the tag at 0, and the core runs a test on through it. At the end of that test the core
acknowledged the new request with the old test's tag, so the first start after the reset, tag 1, took the old status.
The core now acknowledges a test only while the request that started it is still high. A test whose request falls
during it ends without an acknowledge, and the new start gets a test of its own.

.. code-block:: text

   [14759000] ERROR BIST_CTRL reads 00000014 with done set 1398 cycles after its start, before a test of its own

BIST rerun after a short core reset
-----------------------------------

The mend above cleared the core's mark of a requested test on every fall of the request. A core reset shorter than
about two ``apb_clk`` cycles ends before the APB side sees it, so the core took the request that was still high and
restarted the test with the mark set. The APB side then dropped its request for the core reset and raised it again,
and that fall cleared the mark. The restarted test ended without an acknowledge, and the raised request started a
second one, so ``bist_done`` rose, fell six cycles later with no start or reset, and BIST_CTRL read busy until the
second test ended.

Commit ba9030c clears the mark only while the core's own view of the APB reset is asserted, the case that the mend
was made for. The ``bist`` run of commit 46e29ea cuts a test with a core reset 1,000 cycles after its start (5 edges)
and 15 cycles after the start's write (6 edges), and fails on the RTL before ba9030c:

.. code-block:: text

   [12512000] ERROR bist_done fell again after rising 2571 cycles after a core reset, with no start or reset
   [12512000] ERROR BIST_CTRL busy until 5201 cycles after a core reset during a test, limit 4000
   [18763000] ERROR bist_done fell again after rising 2571 cycles after a core reset, with no start or reset
   [18763000] ERROR BIST_CTRL busy until 5200 cycles after a core reset during a test, limit 4000

After the mend ``bist_done`` rises once, 2,571 cycles after ``reset_n`` rises, and BIST_CTRL reads done at the next
poll (2,627 and 2,626 cycles). ``signoff run --only design,bench,coverage,mutants`` on commit 32e0ec6 passed all
four: the bench (16 items, ``bench_bist_cycles`` 2,579 and ``bench_triangles_per_cycle`` 0.9891), coverage, and
mutants with the same seven survivors.

Refused start
-------------

``apb_slverr`` was registered from the setup phase's error, and the write committed on the access phase's. When busy
cleared or the synchronized ``bist_mode`` rose at the edge between the phases, a start was refused and still started
a test. The write now commits on the registered ``apb_slverr``.

.. code-block:: text

   [13989000] ERROR start refused at APB edge 4 after bist_done rose took effect: BIST_CTRL 00000062, bist_done fell
   [36179000] ERROR start refused at APB edge 5 after an APB reset took effect: BIST_CTRL 00000012, bist_done fell

Sign-off settings
-----------------

The macros' delays were derated with ``-cell_delay`` alone, which leaves their setup checks at the typical figure. An
OpenSTA case at the slow corner showed the setup time of ``fakeregfile_64x64`` at 50 ps without the check derate and
76.1 ps with it (50 x 1.5225). Every mode now derates the macros' setup checks by the same late ratio as their delays.

The structure allowances named reserved bits by patterns such as ``point_data[6*]``, which also matched 13
functional bits (a bit of U, X0, SLOT, B0 and C0). They now name ``point_data[60]`` to ``[63]``, ``patch_data[246]``
to ``[255]`` and ``triangle_data[470]`` to ``[511]`` one by one.

Function checks
---------------

``signoff run --only design,bench,coverage,mutants`` on commit a7da9e9's tree passed all four: the bench (16 items),
coverage, and mutants with the same seven survivors as before (*Verification*). All 12 runs take about 2.5 s
together. ``make bench-edge-units`` passed every run with one unit (workload 0.5957) and with three.
