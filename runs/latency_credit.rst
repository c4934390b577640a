Latency on triangles with three new edges
=========================================

The bench run ``edges`` sends triangles whose three edges are all new (no shared edge and no row-buffer read). With
two edge units each such triangle issues over two cycles, so the back end takes 0.5 triangles per cycle. At the
commit before 9552c14 the front admitted points against a credit of 12 vertices, and the run failed.

.. code-block:: text

   [358000] ERROR triangle 7 took 19 cycles from its point (limit 18)
   BENCH FAIL

The credit bounded the queue but not the work in it. Twelve points of two issue cycles each, behind a front of eight
stages, put up to 22 cycles of edge setup ahead of a new point, and the latency rose to 26 cycles with
``triangle_ready`` high throughout.

The fix charges each point, at its transfer, the issue cycles that its triangle needs at most (module
``issue_cycles``, from the point's topology code and ``EDGE_UNITS``). The back end returns the same count, computed
by the same module from the same bits, when it takes the vertex from its queue, so the two ends of the credit loop
cannot drift apart. ``point_ready`` stays high only while the outstanding cycles leave room for the costliest next
point. The opening edge that the back end sets up for a patch's first triangle is not credited, so the charge is an
upper bound.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After (9552c14)
   * - ``edges``, longest latency
     - 26 cycles, BENCH FAIL
     - 16 cycles, BENCH PASS
   * - ``workload``, triangles per cycle
     - 0.9891
     - 0.9891
   * - other nine runs
     - pass
     - pass

The bench checks the bound in every run. The bench does not override parameters, so ``EDGE_UNITS`` of 1 and 3 were
run on a copy of the RTL whose top had its default changed (commit 3411a00, runs ``workload``, ``mixed``, ``edges``,
``crack`` and ``reuse``). Every triangle was right in both. With three units the longest latency was 12 cycles and
the workload gave 0.9891. With one unit the longest latency was 17 cycles and the workload gave 0.5944, below the bar
of 0.98, as the specification expects of a single unit.

The bound above assumed that the charges ahead of a point are worked off while it passes the front. After idle they
belong to points still in the front, and with one unit a burst took 19 and 20 cycles. Commit 4831628 adds the backlog
count (*Function faults mended in release 1.2*).
