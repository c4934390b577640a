Bench, coverage and mutants
===========================

The bench has twelve runs (``workload``, ``mixed``, ``crack``, ``reset_core``, ``reset_apb``, ``reset_phase``,
``bist``, ``reuse``, ``patch_order``, ``apb``, ``edges`` and ``bist_fail``). The ``bist_fail`` run makes two macros
fail a first test, the high macros of vertex bank 1 (controller 0, status bit 3) and of row buffer half 1 (controller
1, bit 19), and then needs a second test to pass every macro. Its plusargs ``+macro_fault`` and
``+macro_fault_writes`` hold bit 0 of the named macros' read data at 1 for their first 640 writes, half of a test's.
The macro models behave as before without them. The run also writes a start while the first test is busy, which must
return ``apb_slverr`` and leave the tag and the test as they were.

``signoff run signoff/tessellator_backend.toml -j 4 --only lock,design,bench,coverage,mutants``, on the RTL and
bench of commit 54345cc, gave the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 393 s
   figures: bench_triangles_per_cycle=0.9891 bench_bist_cycles=2579

Coverage reached 100% of lines (657 of 657) and of branches (308 of 308). Of the mutants, 26 of 30 were caught in
the draw over all modules (one more was proved equivalent and replaced) and 16 of 20 in control logic, against bars
of 85% and 70%.

The RTL has not changed since. With this change on top of 8d043ef, whose bench adds a reset in test mode to the
``reset_apb`` run and a check of when ``patch_ready`` rises after a FIRST point frees its slot, ``signoff run
signoff/tessellator_backend.toml -j 4`` with ``--only bench``, ``--only lock,design,coverage`` and ``--only
mutants``, one after the other, gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 157 s
           pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Mutant 30 is now caught by the ``reset_apb`` run, and coverage stays at 100% of lines and branches.

Before the ``bist_fail`` run, mutant 105 (the start pulse that clears BIST controller 0's collars stuck at 0)
survived, because no run failed a macro. It is now caught, since the collar flags of the first test stay set and
the second test reports the macro of bit 3 as failing. A copy of the RTL with ``bist_clear`` of the vertex-bank
collars tied to 0 fails the run in the same way (BIST_FAIL reads 0x0000_0008 after the second test). A copy without
the busy check of a BIST start fails it at the refused start, while the other eleven runs pass on that copy.

Seven mutants survive on this run. The bars are met, but each survivor was looked at again for a case at the
ports, and is listed with what a test would need to see it.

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

Survivors 1, 27, 29, 96, 100 and 101 change nothing that the ports can show, so no bench run can catch them. A count
of hits, or of macro writes, at a debug port would, but the block has none. Survivor 95 changes nothing at all.
