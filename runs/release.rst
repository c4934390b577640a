Release run
===========

``signoff run signoff/tessellator_backend.toml --release -j 8`` ran on the final database of the clean build of
27e700a (*Clean builds*), from a checkout whose stage inputs are those of 27e700a. It took 20 minutes. A release run
compares the locked limits, plants every fault, the two release-only ones included (the BIST and scan shift
simulations of the final netlist), and compares the recorded figures of ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 355 s
   PASS  clocks       24 of 24 items passed, 687 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 636 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 771 s
   PASS  faults       10 of 10 items passed, 172 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tessellator_backend: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in the recorded sign-off. The four checks that do not apply are a frozen list (none is
configured), antenna rules (the kit has none), rebuilt views and hardened-block levels (the block has neither).

The figures compared against the record are those of ``runs/signoff.csv``: setup slack +10.0 ps and hold slack
+5.1 ps, 189.3 mW, 495,569 um of wire, 10,615 um2 of standard cells, 74,848 cells at synthesis, 0.9891 triangles per
cycle and 2,579 BIST cycles. Power and every path through a macro rest on the macros' typical-only Liberty and are
estimates.

Commit 5549ca2, the release commit's parent, passed the continuous integration script (``bash .ci/run``) in a fresh
clone with an empty home folder, in 11 minutes: ``4 passed, 0 failed``. The release commit adds only this record.
