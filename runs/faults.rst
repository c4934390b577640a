Planted faults
==============

The ``[[fault]]`` entries of the sign-off configuration plant deliberate bugs in a throw-away copy of the project and
its build. A fault counts as caught when the named check, or the project's own check given as a command, passes on a
clean copy and fails on the damaged one. The RTL faults are patches under ``tests/faults``. The damaged databases are
made by Tcl scripts there, which edit the copy's final database (``6_final.odb``) or its detailed-placed database and
refuse to run where the build folder is a link, so that the working build is never touched. The figures of the RTL
faults come from this change on top of 8d043ef, which holds the bench changes of *Mutant 30 and the reset in test
mode* and of section Descriptor for a loaded slot below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Fault
     - Damage
     - Check
     - Result
   * - ``inflight_generation``
     - the in-flight compare against the miss in E1 leaves out bit 0 of the patch generation
     - bench, run ``reuse``
     - caught: ``ERROR triangle 2916 at cycle 3367 differs: A0 expected 0000000109e0 got 000001ffa400 ...``
   * - ``forward_data_dropped``
     - a hit on the record being written takes the macro's read-during-write data instead of that record
     - bench, run ``reuse``
     - caught: ``ERROR triangle 601 at cycle 1001 differs: A1 expected 000000005202 got 000000688b19 ...``
   * - ``loaded_cleared_at_last``
     - a slot's loaded bit is cleared by its patch's LAST point, not by the FIRST point's table read
     - bench, run ``patch_order``
     - caught: ``ERROR patch_ready still low at cycle 416, 3 cycles after cycle 413 (FIRST point that frees slot
       12)``
   * - ``bist_start_while_busy``
     - a BIST start written while busy is accepted
     - bench, run ``bist_fail``
     - caught: ``ERROR BIST start while busy: access to 00c gave no apb_slverr``
   * - ``bist_done_unreset``
     - ``bist_done`` loses its reset in the RTL
     - ``tools/four_state_sim.py``
     - caught: ``FOUR_STATE FAIL: 93 unknown samples``
   * - ``forward_block_removed``
     - the address compare of the read-during-write forwarding removed, so ``forward_block`` has no driver
     - ``tools/four_state_sim.py``
     - caught: ``FOUR_STATE FAIL: 104 unknown samples, 208 of 208 triangles out, 12 known ones differ`` (RTL of
       cf98608)
   * - ``slvt_over_limit``
     - two standard cells in five swapped to their SLVT twins
     - ``tools/slvt_share.py``
     - caught: ``slvt_share: 40.43% is over the limit of 35%``
   * - ``collar_extra_level``
     - a buffer between the collar mux and ``raddr_in[2]`` of the low macro of vertex bank 3
     - ``tools/collar_levels.py``
     - caught: ``vertex_bank[3].memory/low_half/raddr_in[2]: 2 logic levels between the collar and the pin``
   * - ``macro_rotated``
     - the patch table turned to R180 in place, in the detailed-placed database
     - ``tools/check_floorplan.py``
     - caught: ``FAIL macro_orientation: not R0 or MY: patch_table/table_macro R180``
   * - ``bist_read_bit_low``
     - read data bit 7 of the high macro of vertex bank 5 (macro 11) tied low
     - ``tools/bist_netlist_sim.py``
     - caught: ``BIST_ERROR read of 014 gave 00000800 (slverr 0), expected 00000000``
   * - ``scan_chain_cut``
     - the SI pin of the 270th cell of chain 5 tied low
     - ``tools/scan_shift_sim.py``
     - caught: ``chain 5: 31 of 64 bits wrong, ... scan_out does not follow scan_in`` and
       ``FIGURE scan_chains_failing 1``

The last two simulate the whole final netlist, about one and two minutes on the clean copy and again on the damaged
one, so they are planted only at a release. ``signoff run signoff/tessellator_backend.toml --only faults -j 6`` on
commit e40cdc8, before the check of ``patch_ready``, gave:

.. code-block:: text

   FAIL  faults       7 of 8 items passed, 139 s
           fail loaded_cleared_at_last: no item of bench went from pass to fail
           note: 2 faults are planted only at a release
           note: the project is over 3 GB, so its copies lack 336 built files of over 1 MB; a fault's needs = [paths] adds some

The faults check plants every entry and takes no selection of them, and the checkout of 8d043ef holds no built
database, so the three database faults of that run were not repeated. The five RTL faults were planted again by the
same check, with four threads, on a copy of the project whose configuration held only their entries:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 92 s
           pass loaded_cleared_at_last: caught by bench:run/test=patch_order: BENCH FAIL, after: [392000] ERROR patch_ready still low at cycle 416, 3 cycles after cycle 413 (FIRST point that frees slot 12)
           pass bist_done_unreset: the command exited with 1 and printed 'FOUR_STATE FAIL'

A release run plants every check, so ``--release`` with ``--only faults`` is refused (``SIGNOFF ERROR: a release runs
every check: drop --only``). The two release faults were planted instead by the same check on a copy of the project
whose configuration held only those two entries, without ``release = true``:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 347 s

They have not yet run in a release run of the project itself.

Descriptor for a loaded slot
----------------------------

With the loaded bit cleared at a patch's end, a descriptor for a slot that is still in use waits in the patch input
register until the LAST point of the patch before it, instead of until that patch's FIRST point has read the table.
Every triangle stays right and no latency reaches the bound, so the fault shows only in ``patch_ready`` and in the
cycle count (13,821 against 13,667 in the run ``mixed``).

The interface document lists the reasons for which ``patch_ready`` may be low, each with one cycle of allowance,
and the specification places a FIRST point's table read in P0, the cycle after the point's transfer. The bench now
counts the descriptors and FIRST points of each slot at the ports. A descriptor whose slot still waits for the FIRST
point of its earlier patch may hold ``patch_ready`` low for as long as that point does not come. Once that point is
transferred at edge n, ``patch_ready`` must be high at some edge up to n + 3. After a descriptor for a free slot,
transferred at edge m, the limit is m + 4, because a FIRST point's read can fall between. A core reset and BIST mode
clear the counts.

On the clean RTL the bound n + 3 is met exactly in all nine held cases (four in ``reuse``, two each in ``mixed``
and ``patch_order``, one in ``reset_phase``), and ``patch_ready`` rises at m + 2 or m + 3 after the 123
descriptors for a free slot. With the fault, five runs fail:

.. list-table::
   :header-rows: 1

   * - Run
     - Clean RTL
     - With the fault
   * - ``patch_order``
     - pass
     - ``ERROR patch_ready still low at cycle 416, 3 cycles after cycle 413 (FIRST point that frees slot 12)``
   * - ``reuse``
     - pass
     - ``ERROR patch_ready still low at cycle 380, 3 cycles after cycle 377 (FIRST point that frees slot 8)``
   * - ``mixed``
     - pass
     - ``ERROR patch_ready still low at cycle 396, 3 cycles after cycle 393 (FIRST point that frees slot 7)``
   * - ``reset_phase``
     - pass
     - ``ERROR patch_ready still low at cycle 886, 3 cycles after cycle 883 (FIRST point that frees slot 9)``
   * - ``bist``
     - pass
     - ``ERROR patch_ready still low at cycle 12783, 4 cycles after cycle 12779 (descriptor for a free slot)``
   * - other seven runs
     - pass
     - pass

The configuration names ``patch_order``, the run of case 2.2 of the design review. The bench check took 29 s on the
clean tree with four threads.

Other weaknesses found
----------------------

Read-during-write forwarding has two parts: the address compare, which keeps the macro's undefined data out of the
tag compare, and the key compare, which takes the record being written. The fault ``forward_data_dropped`` drops the
data path of the second; ``forward_block_removed`` drops the first.

Without the address compare, the bench passes every run. Its simulator is two-state: the undriven ``forward_block``
reads 0, and the model's unknown read word becomes a drawn value (in a traced run of ``reuse``, the key field
0xcecab11c at every such read), with which the key is compared. The point then misses and is evaluated again with
the same vertex, and only a key equal to the drawn value would show a wrong vertex. A
macro that returns the old or the new word on such a read gives the right vertex too. The fault is therefore caught
in the four-state simulation (``tools/four_state_sim.py``), which keeps the read word unknown. After its control
checks it sends the case ``four_state`` of ``tests/cases``: a factor-4 grid, a factor-2 grid, and a strip in which
a key is read in the cycle of a write of its set while the set's valid bit is on from an older record, both when the
key is the one written (a forwarded hit) and when it is another key of the set (a miss). It requires every triangle
to be known and equal to the reference model's. On the RTL of cf98608 it passes (208 triangles). With the line removed,
104 samples at the ports are unknown and 12 known triangles differ. With ``forward_block`` tied to 0 instead, 6
samples are unknown. ``make ci`` runs this simulation.

While the generation fault was chosen, the same change was tried at each distance of the in-flight compare. Dropping
bit 0 of the generation at distances 2 to 5 fails the runs ``reuse`` and ``patch_order`` (and ``mixed`` at distance
4). At distance 1, the point just ahead, no run fails, because no case has a patch's last point and the next patch's
first point on the same (u, v).
