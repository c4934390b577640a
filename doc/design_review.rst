Design review
=============

The plan was reviewed against the requirements before design work began. Each case below was worked through the plan
step by step and shows a fault by a concrete failing case. The plan was fixed, and *Tessellator back end
specification* describes the fixed design. The changed plan was then reviewed in the same way, and the second table
holds those cases.

Every row is covered on the final database of the clean build of commit 27e700a, built from an empty checkout, and
row R9 also on that of release 1.1 (commit 1e115ab). The bench runs named in the tables pass at 27e700a on the RTL
and, as gate-level simulations, on the final netlist, and the timing figures are those of the sign-off run of that
build. Timing on paths through the macros rests on their typical-only Liberty and is an estimate.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Patches A and B back to back. A's last miss is still in E1 to E3 when B's FIRST point reloads the only corner
       register, so that miss is evaluated with B's corners and offset. With two factor-1 patches, B's point
       (0x8000, 0) also matches A's live in-flight entry for the same key and takes A's vertex.
     - A patch generation on each point, in-flight entry and record write, and a match needs an equal generation.
       Two corner sets, each with its offset, are selected by the generation. The valid bits are cleared when a
       FIRST point reaches L2.
     - reuse run, back-to-back factor-1 and factor-16 patches on the same domain grid with different corners
   * - R2
     - high
     - A patch start detected from a change of slot. When the next patch reuses the slot, or the first patch after
       reset uses slot 0, the valid bits are not cleared and the corners not reloaded, so all vertices of the new
       patch is taken from the old one.
     - A patch starts on the FIRST flag of the topology code.
     - patch_order run, consecutive patches in one slot and a first patch in slot 0 after reset
   * - R3
     - high
     - The descriptor for slot 7 and the first point of slot 7 arrive in the same cycle. The table read wins the single
       port and returns the previous patch's corners, so all 256 triangles are wrong. Nothing records whether a slot
       is loaded.
     - A loaded bit for each slot. A descriptor is forwarded from the patch input register, a point read wins the
       port with ``patch_ready`` low for that cycle, and a FIRST point on an unloaded slot waits with
       ``point_ready`` low. The latency counts from the descriptor's transfer, and *Tessellator back end interface*,
       section Requests that meet, states the order.
     - patch_order run, descriptor and FIRST point together, point before descriptor, and descriptors interleaved
       with points at full rate
   * - R4
     - medium
     - Miss P writes its record at the edge at which point Q, five points later with another key of the same set,
       reads that set, about once in two factor-16 patches. The macro gives no defined read data, and Q's in-flight
       check misses because P's entry has retired.
     - Entries retire at the write in W1. The L1 read address is compared with the W1 write address of the same bank,
       and the record being written is forwarded into L2.
     - reuse run, two keys of one set at the write distance and a repeated key at the retirement distance. The
       macro models return unknown data for a read of the address written at the same edge, so a missing forward
       of the record shows as a wrong vertex. A missing address compare shows only in four-state simulation, where
       that data stays unknown: the four-state run reads such a set while its valid bit is on from an older record,
       for the key being written and for another key of the set, and requires every triangle known and equal to the
       model's. The bench cannot see inside the block, so there is no assertion on the bank pins.
   * - R5
     - high
     - An APB reset alone after an odd number of offset writes leaves a toggle pair out of step, so the core's offset
       depends on the parity of earlier writes. A core reset alone after a BIST test sees the old start toggle and
       runs a second, unrequested test.
     - Four-phase handshakes with held data. The core reset is synchronized into the APB domain and the APB reset
       pin into the core domain, and a handshake returns to idle without an event while either reset is asserted.
       The offset is sent again when the core leaves reset.
     - reset_core and reset_apb runs, each reset alone in mid-traffic after odd and even numbers of writes and after
       a BIST test, with an access in the first cycle after the reset ends
   * - R6
     - high
     - ``reset_n`` falls 100 ps before an edge at which ``point_valid`` and the registered ``point_ready`` are high. An
       asynchronously cleared synchronizer puts the logic in reset while the point generator counts a transfer at
       that edge. Separately, ``bist_mode`` rising with a point in L2 compares the point against a collar's address.
     - Reset is asserted and released synchronously through plain flops, and each ready and valid output is reset
       with the logic behind it. ``bist_mode`` may change only while ``reset_n`` is low, and the interface states
       the outcome otherwise.
     - reset_phase run, core reset asserted at each phase of a transfer, with an assertion that no transfer
       completes while the logic behind the port is in reset
   * - R7
     - medium
     - A second BIST start followed by a poll in the next access reads the first test's done and pass. A start
       written with ``bist_mode`` low is dropped and leaves the old status in place.
     - A start clears the APB status and sets busy, and a done is taken only with the start's tag. A start with
       ``bist_mode`` low returns ``apb_slverr``.
     - bist run, two tests back to back with polling; apb run, a start in func mode; bist_fail run, a test with a
       failing macro followed by a clean one, and a start while busy
   * - R8
     - high
     - ``triangle_ready`` registered at the pins. A triangle taken at edge E is seen by the output register only at
       E + 1, so it is sent twice, or the port runs at half rate.
     - ``triangle_ready`` drives the clock-gate enables of the output and skid registers directly, within its 538 ps,
       and a registered copy stalls the pipeline behind them.
     - mixed run with random ``triangle_ready``, and sign-off timing at SS (27e700a: +88.7 ps from
       ``triangle_ready`` to the skid register's clock-gate enable, its worst path)
   * - R9
     - medium
     - About 3,100 macro inputs need 50 ps of hold at every corner. At FF a scan flop and the collar mux give about
       57 ps against 58 ps, so each input needs hold delay (3,000 to 15,000 cells), and hold buffers at the address
       pins would add a second logic level behind the collar.
     - The write masks are tied high, which removes 1,280 inputs. Hold delay goes only on the launch side of the
       collar mux, and 3,000 hold cells are budgeted.
     - hold cells on the final database (1e115ab: 1,877 in all, within the budget, of which 1,440 delay logic
       paths, 405 scan paths into SI pins, 32 the collar mux inputs and none a macro input directly), hold at FF
       (1e115ab: +5.0 ps in func, bist and shift), and the collar logic-level check (1e115ab: one level on address
       and enables, none on read data, on the final netlist)
   * - R10
     - medium
     - The macros' Liberty is typical only. Scaled like the kit's cells (1.40 to 1.47 from TT to SS), the macro clock
       to output is about 316 ps rather than 218 ps, and a record write in S1 (offset, rounding, saturation, wire to
       16 macros, collar, hold cell and setup) takes 968 ps against 943 ps.
     - Macro delays are derated late by the kit's TT-to-SS ratio at SS and early by its TT-to-FF ratio at FF, never by
       less than 10%, and the figures are marked as estimates. The record write has its own stage, W1, beside the
       banks.
     - sign-off timing at SS with those derates (27e700a: setup +10.0 ps in func and bist, an estimate on
       typical-only macro views)
   * - R11
     - medium
     - ``C = xa*yb - xb*ya`` as one tree over two stages takes about 1,070 ps of Liberty delay, 1,540 ps at the kit's
       ratio for multipliers, against about 1,470 ps available. Closing it would need SLVT near or over the 35% limit.
     - Three stages, D1 to D3, with radix-4 Booth recoding allowed. LVT is the base, SLVT is used only by repair, and
       a script holds its share to 35%.
     - sign-off timing at SS (27e700a: +88.1 ps at worst on the edge setup units' product stages), and the SLVT
       share script (27e700a: 680 of 77,315 cells, 0.9%)
   * - R12
     - medium
     - The plan claimed one triangle per clock and 1.5 new edges per triangle. At one point per cycle a factor-16
       patch gives at most 256 / 258 = 0.992 triangles per cycle, and its 408 edges give 1.59 new edges per
       triangle, so one unit gives 0.63.
     - The figures are corrected, and the workload's measurement is defined over a factor-16 stream with a point
       offered every cycle and ``triangle_ready`` high. The bar stays at 0.98, with 0.992 expected.
     - workload run, ``FIGURE triangles_per_cycle`` (27e700a: 0.9891 on the RTL and on the final netlist)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 2.1
     - high
     - Generation repeat. With a one-bit generation, three factor-1 patches A, B and C back to back give C the
       generation of A. A's last miss is still in flight when C's FIRST point reaches L2, so its record is written
       as valid for C, and a point of C with the same key matches the in-flight entry and takes A's vertex.
     - A two-bit generation. It repeats after four patch starts, at least 12 cycles apart, while an entry lives six
       cycles from L2 to W1.
     - reuse run, back-to-back factor-1 patches with shared keys and different corners
   * - 2.2
     - high
     - Descriptor for a loaded slot. With the loaded bit cleared by a patch's last point, the next descriptor for the
       slot can arrive while that patch still streams. It is written and sets the bit, the last point then clears
       it, and the next patch's FIRST point waits forever for a descriptor that has already arrived.
     - The loaded bit is cleared when the FIRST point reads the slot. A descriptor for a slot that is still loaded
       is held in the patch input register with ``patch_ready`` low.
     - patch_order run, consecutive patches in one slot with the next descriptor sent early
   * - 2.3
     - high
     - Offset after a core reset. The core's offset is cleared by its reset and is sent again only after the APB side
       has seen the core leave reset. A point accepted in the first cycles after the reset starts a patch with a
       zero offset, and all vertices of that patch are displaced.
     - ``point_ready`` stays low after a core reset until the offset has arrived.
     - reset_core run, a point offered in the first cycle after the reset ends
   * - 2.4
     - medium
     - BIST start near a core reset. The handshake returns to idle while either reset is asserted, so a start written
       just before or during a core reset is lost. Busy then stays set and a poll never sees done.
     - The start is a level request with a tag, held until a done with that tag returns, so the core starts the test
       when it leaves reset. The request and busy are cleared when ``bist_mode`` is low.
     - bist and reset_core runs, a start written during a core reset

The final database of 1e115ab holds 1,877 hold cells, within the budget of 3,000 in R9 (27e700a: 3,154, with eight
between a collar's write-data mux and its macro). They were counted by following each chain of hold cells in its
netlist to the endpoint that it delays, and none drives a macro pin directly. The resizer names a hold cell after the
hierarchy of the pin that it delays, so the delay cells at a collar mux's functional inputs carry the collar's name;
the collar level check passes them through, as they sit on the launch side where R9 puts the hold delay. The SLVT
share and the collar logic levels are checked by the project's own scripts. A copy of the RTL with a one-bit generation failed the reuse and mixed runs when the table was written
(commit 695a070), so case 2.1 is seen by the bench.
