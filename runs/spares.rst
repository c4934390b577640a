Spare cells of release 1.2
==========================

The spare stage (``flow/scripts/spares.tcl`` with ``flow/scripts/spare_plan.py``) placed 78 groups on the database of
the clean build of e8a3d51 before global placement. ``make check-spares`` (``tools/spare_report.py``) measured them on
that build's final database against the spare stage's database, as one of the own checks of ``make signoff``:

.. code-block:: text

   kind   master                cells  area um2  farthest um  site at x, y um
   inv    INVx2_ASAP7_75t_L       312    18.196        18.66  102.735, 86.535
   nand2  NAND2x1_ASAP7_75t_L     156    13.647        18.66  103.383, 86.265
   nor2   NOR2x1_ASAP7_75t_L      156    13.647        18.66  104.031, 86.265
   ao21   AO21x1_ASAP7_75t_L       78     6.823        18.82  104.517, 86.265
   oa21   OA21x2_ASAP7_75t_L       78     7.961        18.79  104.895, 86.265
   xnor2  XNOR2x1_ASAP7_75t_L      78    13.647        18.66  105.381, 86.265
   mux    AO22x1_ASAP7_75t_L       78    10.235        18.74  103.329, 86.535
   buf    BUFx4f_ASAP7_75t_L       78     9.098        18.77  103.761, 86.535
   dff    SDFHx1_ASAP7_75t_L      156    56.862        17.95  105.543, 87.075
   tiehi  TIEHIx1_ASAP7_75t_L      78     3.412        18.90  102.573, 86.535
   tielo  TIELOx1_ASAP7_75t_L      78     3.412        18.90  102.573, 86.265
   total                         1326   156.939
   spare_report: 156.94 um2 of spares is 1.48% of 10594.98 um2 of standard cells (logic, buffer, clock, hold and tie cells other than spares, without macros, taps, fill and decaps)
   spare_report: distances from the centres of 1,580,840 sites in 1760 rows to the nearest point of the nearest spare of each kind, in Manhattan measure
   FIGURE spares_changed 0
   FIGURE revision_pairs_failing 0
   SPARES PASS

Every site is within 18.9 um of a spare of every kind, against the 20 um target, and the spare area is 1.48% of the
standard-cell area, within 1 to 2%. The farthest sites lie in the channel between the vertex banks and the patch table,
which is kept free of spares. No spare changed from its placement to the final database, so none was sized, buffered,
moved or removed. The eight metal revision pairs stand side by side at 154.7 um, 116.0 um, each bit's tie-low with its
one load and its tie-high unloaded.

The planted fault ``spare_group_removed`` removes the group nearest the core centre from the final database. On a
scratch database the report then failed:

.. code-block:: text

   spare_report: group 26 (17 spares) is missing from the final database
   spare_report: tielo is too far: the site at 127.629, 59.805 is 32.18 um from the nearest spare tielo, over the limit of 20 um
   FIGURE spares_changed 17
   SPARES FAIL

The fault is planted only by ``signoff run --release``, which has not been run on 1.2.
