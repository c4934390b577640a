Bench, coverage and mutants
===========================

The bench has eleven runs (``workload``, ``mixed``, ``crack``, ``reset_core``, ``reset_apb``, ``reset_phase``,
``bist``, ``reuse``, ``patch_order``, ``apb`` and ``edges``). ``signoff run --only lock,design,bench,coverage,mutants``
at commit 9552c14, with the design file list completed afterwards, gave the following.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 173 s
   figures: bench_triangles_per_cycle=0.9891 bench_bist_cycles=2579

Nine mutants survived. The bars were met, but each survivor is listed with what a test would need to see it.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why no run fails
   * - 1
     - one bit of a vertex-bank collar's address register inverted
     - The register drives both the read and the write address of that macro, so the words are only stored at other
       addresses. No port shows where a record lives.
   * - 27
     - clear of bank 6's valid bits stuck at 1
     - Every point of that bank misses and is evaluated again, which gives the same vertex. Only the hit rate, and so
       the power, changes. The bench has no view of the hit rate.
   * - 29
     - one select of a vertex-bank collar mux inverted
     - The pin takes the BIST controller's value in func mode. When it is a write enable, the bank stores nothing and
       every point misses, with the same result at the ports.
   * - 30
     - test-mode bypass of an APB-domain synchronizer's reset stuck
     - It acts only with ``test_mode`` high, which the bench does not drive during traffic.
   * - 95
     - the value that the offset crossing's acknowledge takes in reset stuck at 0
     - The value is 0 already, so the mutant changes nothing. The prover did not decide it within its time.
   * - 96
     - a row-buffer collar clock-gate enable stuck at 1
     - The collar's registers are clocked every cycle. Only power changes.
   * - 100
     - the reset value of BIST controller 2's ending flag inverted
     - After a core reset the controller gives one spurious finish, which sets the patch table collar's done flag.
       The next start clears it, and ``bist_done`` needs all 21 flags, so no port shows it.
   * - 101
     - the key compare of the read-during-write forwarding stuck at 0
     - A missed forward is a miss, and the point is evaluated again with the same result.
   * - 105
     - the start pulse that clears BIST controller 0's collars stuck at 0
     - The collars' done and fail flags are not cleared at a start. They were cleared by the reset before, and no run
       of the bench fails a macro, so nothing is left to clear. A run after a failing run would show it, but the
       bench cannot make a macro fail.

Survivors 1, 27, 29, 96, 100 and 101 change nothing that the ports can show, so no bench run can catch them. A count
of hits, or of macro writes, at a debug port would, but the block has none. Survivor 95 changes nothing at all.
Survivor 105 needs a BIST run with a failing macro, which the macro models used by the bench cannot give. That test
is open.
