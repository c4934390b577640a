Placed timing at 943 ps
=======================

The flow at commit 54c0901 ran from synthesis to detailed placement with four threads in 19 minutes. The core is
250.02 x 122.85 um inside a die of 254.34 x 127.17 um (2:1, long side south), sized for 52% utilization from the
synthesized area. Utilization is 51.9% at the floorplan and 54% after placement, repair and scan stitching. Scan
replacement swapped 8,636 of 8,647 registers. The 11 plain flops are the reset synchronizers' stages and the first
stages of the other synchronizers. Stitching by placement gave 16 chains of 539 to 540 cells with 4 lockup latches.

Timing was taken at SS and FF in each mode, one session for each mode and corner, with the SDC's 5% OCV, the macro
derates (1.45 late at SS, 0.73 early at FF, at least 10% each way), uncertainty, drivers and loads, parasitics
estimated from placement and ideal clocks.

.. code-block:: text

   mode   corner    setup_wns    setup_tns     hold_wns     hold_tns    check_setup  warnings
   func   SS              1.1          0.0         -9.3        -14.1              0         0
   func   FF            244.1          0.0         -9.5        -32.6              0         0
   bist   SS              1.1          0.0         -9.3        -14.1              0         0
   bist   FF            244.1          0.0         -9.5        -36.4              0         0
   shift  SS           4455.6          0.0         -9.3        -14.1              0         0
   shift  FF           4657.0          0.0         -9.5        -32.1              0         0

The bar for this stage is a slow-corner WNS no worse than -47 ps (5% of the period) in func and bist, which is met
with 48 ps to spare. Hold is not repaired before the clock tree, and the misses are from ``scan_in`` pins with a zero
minimum input delay, which hold repair after the tree will take.

The worst setup paths at SS start at the vertex queue's occupancy flop and end in the queue's entries or in the first
register of the edge setup units, through the window select and the edge plan of triangle assembly (T1).

.. code-block:: text

   Startpoint: back/queue/occupied$_SDFF_PP0_
   Endpoint: back/queue/entries[704]$_DFF_P_
                                  1.1   slack (MET)

A global route of the placed database, for congestion only, found no overflow (M2 35%, M3 32%, 19.7% of all
resources).

Earlier placements
------------------

The first placement of the RTL, before commit 9552c14, missed by 174 ps at SS in func. Its worst path ran from a
row-buffer macro's read data, with the derated 332 ps clock-to-output, through the negation of the edge to the row
buffer's write data. The row buffer now stores the negated edge, written from the edge unit's result, so the late
read goes straight to the output register. The shift mode then showed a combinational path from ``apb_reset_n``
to ``apb_ready``, because in test mode the reset pin bypasses its synchronizer. The shift SDC now holds
``apb_reset_n`` released by case analysis, which is what the tester does during shift.

.. list-table::
   :header-rows: 1

   * - Placement
     - func SS WNS
     - shift SS WNS
   * - before 9552c14
     - -173.7 ps
     - -234 ps
   * - 54c0901
     - +1.1 ps
     - +4,455.6 ps

Not run yet: clock tree, hold repair, routing, extraction, and timing on extracted parasitics. The figures on macro
paths rest on the macros' typical-only Liberty and are estimates.
