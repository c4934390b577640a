Mutant 30 and the reset in test mode
====================================

Mutant 30 holds the test-mode input of the APB reset synchronizer at 0 (``test_mode ? !reset_n : second_stage``
becomes ``test_mode ? 1'b0 : second_stage``), so with ``test_mode`` high the APB block is never reset. It survived
because ``test_mode`` rose only in the ``reset_core`` run, with ``apb_reset_n`` high throughout.

The effect shows at the ports. The specification replaces each synchronizer output by its pin in ``test_mode``, and
the interface document has ``apb_ready`` low in every cycle of an APB reset, clears OFFSET_X and OFFSET_Y with that
reset, and completes an access held through the reset in the first cycle after it, at the reset values. The
``reset_apb`` run now takes such a reset in the middle of segment 3, within its factor-16 patch. It writes OFFSET_X
and OFFSET_Y with the offset that the core already holds, so no triangle changes, raises ``test_mode``, holds
``apb_reset_n`` low for four APB cycles with a read of OFFSET_X in flight, and reads OFFSET_X again after
``test_mode`` falls. Both reads must return zero. In test mode the bench checks ``apb_ready`` at every edge that
sees the pin low, and no longer requires it to move only at clock edges, because it then follows the pin. The run
stays one of the twelve.

With the mutant, the run fails at the first read (from the mutant's log):

.. code-block:: text

   [1179000] ERROR offset x read through an APB reset in test mode: read 00fffdc0 from 004, expected 00000000
   [1179000] ERROR apb_ready high at 1179000 while the APB block is in reset

The figures below come from this change on top of 8d043ef, whose RTL is that of e40cdc8. The bench there also
holds the check of ``patch_ready`` described in *Planted faults*, section Descriptor for a loaded slot.
``signoff run signoff/tessellator_backend.toml -j 4`` with ``--only bench`` and then ``--only mutants`` gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 157 s
           pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   30,all,caught,test=reset_apb,"rtl/reset_sync.sv:18: '!reset_n' stuck at 0 in 'test_mode ? !reset_n : second_stage', ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e40cdc8, six threads)
     - After (8d043ef with this change, four threads)
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - mutants caught, control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - bench check time
     - 56 s, 40 s
     - 29 s
   * - mutants check time
     - 210 s, 170 s
     - 157 s
   * - ``workload``, triangles per cycle
     - 0.9891
     - 0.9891

Other jobs ran on the machine at the same time, and the two runs of the unchanged bench differ by 40 seconds, so the change
costs no time that can be measured. Almost all of the bench check's time is the Verilator build. The ``reset_apb``
run takes 201 more core cycles (5,240 against 5,039). ``signoff run --only lock,design,coverage -j 4`` on the
same tree passed, with 100% of lines and branches.

Survivors
---------

The other seven survivors were each looked at again on this run for a case at the ports. None has one, so they stay
listed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port shows it
   * - 1
     - bit 1 of the address register in the collar of vertex bank 2 inverted
     - The register addresses both the BIST writes and the BIST reads of that bank, so every word is written and read
       at the same other address, with the same data. The macro models have no fault that depends on the address.
   * - 27
     - clear of bank 6's valid bits stuck at 1
     - Every point of that bank misses and is evaluated again, which gives the same vertex at the same latency.
   * - 29
     - the functional select of the write enable pin of vertex bank 3 inverted
     - In func mode the pin takes the collar's write, which is low, so the bank stores nothing and every point misses,
       with the same result. In BIST mode the functional write is low and the collar's write passes as before.
   * - 95
     - the value that the offset crossing's acknowledge takes in reset stuck at 0
     - The value is 0 already. The prover did not decide it within its time.
   * - 96
     - clock-gate enable of the collar of row buffer half 0 stuck at 1
     - The collar registers take the idle controller's commands in func mode, which leave every flag as it was.
       Only power changes.
   * - 100
     - reset value of BIST controller 2's ending flag inverted
     - After a core reset the controller finishes once. In func mode the collar does not take it. In BIST mode it
       sets the patch table's done flag, which the next start clears. ``bist_done`` needs all 21 flags, and the APB
       copy takes status only with a start's tag.
   * - 101
     - key compare of the read-during-write forward stuck at 0
     - A point that should take the record being written misses instead and is evaluated again, with the same
       vertex. The macro data of that cycle stays blocked.

A debug count of hits or of macro writes would show 27, 29 and 101, but the block has no such port.
