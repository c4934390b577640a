Hold slack moved by the routed repair's reroute
===============================================

The routed repair stage (``flow/scripts/eco.tcl``) repairs hold at the fast corner to a 10 ps margin, on
parasitics that take the routed extraction for the nets that the repair leaves alone and placement estimates
for those that it changes. It then removes every signal and clock wire and routes the design again. The stage
writes each endpoint's fast-corner hold slack, as the repair left it, to ``hold_before_reroute.tsv`` among its
reports, and ``make hold-reroute`` times the same endpoints on the stage's database and extraction, as the
routed timing repair reads them (``tools/hold_reroute.tcl``). ``tools/hold_reroute.py`` joins the two.

Both files hold every endpoint within 50 ps, in the two modes that the stage times: func, and bist as the
stage times it, with ``bist_mode`` left free over the functional constraints, so that the bist set includes
the func paths. The stage never reads the shift constraints, so shift hold has no figure here. Shift hold is
checked at sign-off.

Release 1.1
-----------

The routed repair of release 1.1 was run again, with the dump added, from the release build's routed
database and extraction, on ten threads as in the release build, and stopped once the dump was written. The
repair repeated exactly. Its log matches the release build's line for line from the routed figures up to the
legalization, with the same 672 and 21 hold buffers:

.. code-block:: text

   routed fast hold worst slack -11.5 ps
   [INFO RSZ-0046] Found 703 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 672 hold buffers.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cells locked through legalization: 75208

The slack after the reroute was taken from the release build's own ``6_1_eco`` database and extraction.

.. list-table:: Fast-corner hold slack of release 1.1, before and after the reroute, ps
   :header-rows: 1

   * -
     - func
     - bist
   * - endpoints timed
     - 20,869
     - 20,350
   * - worst slack before
     - 10.01
     - 7.28
   * - worst slack after
     - -2.05
     - -2.05
   * - endpoints within 50 ps on both sides
     - 14,896
     - 15,533
   * - change, 1st percentile
     - -6.77
     - -6.83
   * - change, 5th percentile
     - -2.82
     - -2.88
   * - change, median
     - 0.01
     - 0.03
   * - change, 95th percentile
     - 2.94
     - 3.95
   * - change, 99th percentile
     - 7.84
     - 8.63
   * - largest fall and rise
     - -19.04, +28.86
     - -19.04, +28.86
   * - endpoints below 0, 5 and 10 ps before
     - 0, 0, 0
     - 0, 0, 39
   * - endpoints below 0, 5 and 10 ps after
     - 3, 13, 170
     - 3, 13, 172

In func mode 12,600 of the 14,896 endpoints moved by less than 2 ps either way, and the mean change is
+0.08 ps. 264 endpoints fell by more than 5 ps and 326 rose by as much, and 35 fell by more than 10 ps. All 170
endpoints under 10 ps after the reroute had met the repair's margin before it. 145 endpoints came within 50 ps
from above, the lowest at 33.6 ps. The bist worst before the reroute, 7.28 ps,
is the repair's own end figure, which it left under its margin (``RSZ-0064`` above).

The reroute cost the macro inputs most. Of the 142 patch table write-data pins within 50 ps, 25 fell by more
than 5 ps, and the six lowest endpoints after the reroute are all among them (``wd_in[100]`` from 14.75 to
-2.05 ps, ``wd_in[76]`` from 10.39 to -1.53 ps, ``wd_in[113]`` from 15.18 to -0.30 ps). The largest fall,
``wd_in[154]``, went from 24.46 to 5.42 ps. Scan inputs moved least (8,385 endpoints, 1st percentile -2.85 ps).

Report excerpt::

  func: 20869 endpoints before the reroute, 20869 after; 15116 and 15041 within 50 ps
    worst hold slack: 10.01 ps before, -2.05 ps after
    change of slack (after less before) over the 14896 endpoints within 50 ps on both sides, mean 0.08 ps:
      p0  p1  p5  p10  p25  p50  p75  p90  p95  p99  p100
      -19.04  -6.77  -2.82  -1.40  -0.33  0.01  0.39  1.59  2.94  7.84  28.86
    endpoints below 0 ps: 0 before, 3 after
    endpoints below 5 ps: 0 before, 13 after
    endpoints below 10 ps: 0 before, 170 after

What was not run
----------------

The rerun stopped after the dump, so its reroute was not repeated and the slack after the reroute is the
release build's. The endpoints that crossed 50 ps either way are counted but not in the distribution, and the
dump keeps no slow-corner or setup figure.

Release 1.2
-----------

The first clean build with spares (of 7632c6f) repaired hold to 10 ps before the reroute, and the reroute took the
patch table's write data pins down by up to 24.4 ps (``wd_in[84]`` from 12.8 to -11.5 ps), while no other macro pin
lost more than 16 ps. Its sign-off run missed FF hold by 1.1 ps there. Commit e8a3d51 repairs the patch table's
inputs once more to 25 ps before the reroute. The clean build of e8a3d51 then gave, from its own dump and
``make hold-reroute``:

.. list-table:: Fast-corner hold slack of release 1.2 (e8a3d51), before and after the reroute, ps
   :header-rows: 1

   * -
     - func
     - bist
   * - worst slack before
     - 10.02
     - -20.44
   * - worst slack after
     - -0.97
     - -12.94
   * - change, 1st percentile
     - -6.41
     - -6.18
   * - change, median
     - -0.01
     - 0.00
   * - change, 99th percentile
     - 9.01
     - 10.46
   * - largest fall and rise
     - -19.12, +19.91
     - -19.12, +21.39
   * - endpoints below 0, 5 and 10 ps after
     - 1, 2, 85
     - 29, 30, 119

The bist column times bist as the stage does, with ``bist_mode`` free, and its misses before the reroute are the
row buffer's collar inputs, which the repair could not mend in that mode (RSZ-0064). Sign-off times bist with
``bist_mode`` held high and found FF hold met there (+0.5 ps in every mode). The func worst after the reroute,
-0.97 ps on ``back/part_stage_3/out_data[54]``, was brought to +0.5 ps by the routed timing repair's threshold swaps.

In both releases 1% of the endpoints lose 6 to 7 ps in the reroute, and the largest falls are 19 to 24 ps on a few
endpoints, mostly the patch table's write data pins. A 10 ps margin therefore covers all but about 1% of the
endpoints, which the threshold swaps after the reroute then meet. A smaller margin would leave more to the swaps,
which have run out on some of these pins in both releases.
