Run 05: where the placed design overflows, and why
====================================================

Global routing of the placed design of run 04 (``make place-reports``) overflows on 5,407 tracks, 4,303 of
them on Metal2 and 4,867 on the vertical layers. The markers of the congestion report, summed by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Run 01
     - Run 04
   * - Rows 2 and 3, at the column gap
     - 3,264
     - 2,465
   * - Row 4 and the south strip, at the column gap
     - 1,963
     - 1,740
   * - Rows 2 and 3, elsewhere (row ends)
     - 425
     - 630
   * - Channels, row 1 and the rest of row 4
     - 641
     - 572
   * - Total
     - 6,293
     - 5,407

Nearly all of it is wiring from north to south past an SRAM row. Rows 2 and 3 stand back to back and form a
285 um wall across the core, and row 4 separates channel 2 from the south strip. Metal2 and Metal4, the
vertical layers, are closed over the SRAMs, so such a wire passes through the 60 um column gap or around
a row end. The gap holds about 150 vertical tracks after the global-route adjustments (Metal2 keeps 35% of
its tracks, Metal4 85%).

Nets across rows 2 and 3
------------------------

874 nets of run 04 have pins on both sides of rows 2 and 3. By the register or gate that drives them,
looking through buffers:

.. list-table::
   :header-rows: 1

   * - Source
     - Nets
   * - Lane difference bus (``lb_center_difference``), 104 bits each way
     - 231
   * - BIST write broadcast from ``bist_port`` (data, mask, address, enables)
     - 169
   * - Read words of banks 0 to 3 (``lr_a_data``, ``lr_b_data``) to units south of the rows
     - 159
   * - Lane logic placed on both sides (operand selects, ``lm2_product`` and other gates)
     - 268
   * - Other control, scan and clock
     - 47

The read words of banks 0 to 3 reach ``bist_port`` in the south strip and, through the central read select,
the FP32 operand registers, the sequencer and the divider, which the placer put south of the rows. Row 4 and
the south strip overflow at the gap because every wire between ``bist_port`` and the eight banks, in both
directions, passes there.

Test of the difference bus
--------------------------

Two placements measured what the difference bus contributes. They ran on copies of the RTL that are not
functional and were not committed: in one the lanes of each channel see only three bands of the other
channel (78 crossing bits, the most that a per-lane reordering of the covariance steps would need), in the
other none.

.. list-table::
   :header-rows: 1

   * - Crossing bits of the difference bus
     - 208 (run 04)
     - 78
     - 0
   * - Overflow
     - 5,407
     - 4,795
     - 5,312
   * - Rows 2 and 3 at the gap
     - 2,465
     - not summed
     - 1,891
   * - Rows 2 and 3 elsewhere
     - 630
     - not summed
     - 1,101

Even with no crossing at all, the overflow falls by less than it moved between runs 02 and 04 (5,805 and
5,407), whose wiring between the channels is the same. The overflow at the gap falls, and the wiring that it
frees there goes round the row ends instead. The difference bus is therefore not the cause, and its redesign into a
scheduled crossing (per-lane step tables, three 13-bit slots each way) was not made.

What would lower it
-------------------

- Keep the BIST traffic out of the gap: register the BIST requests and select the read words per SRAM column
  or per channel, so that only one 64-bit read word and one request bus pass a row. This is ``bist_port`` and
  its place in the floorplan.
- Select the bank read words of banks 0 to 3 north of rows 2 and 3 before they go south.
- Widen the column gap, which the floorplan check now holds to 50 to 70 um. The strips are wider than planned
  (346 and 503 um against 220 and 320 um), so the gap could grow without a larger core.

None of these was made here. Routing and DRC were not run, so whether the router clears this overflow is
open.
