Run 08: global routing after the clock tree, and where it overflows
=====================================================================

``make grt`` routes the design of run 07 globally on Metal2 to Metal5, with the layer adjustments of the
settings (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and track pitches of 0.48 um by 0.42 um. The stage
stops on overflow, after it has written the congestion markers, the guides, the database and the timing on the
overflowing routes. Detailed routing, antenna repair and fill (``flow/drt.tcl``) were therefore not run.

On the placement of run 06 with the trunk of run 07:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          236072        106458           45.10%             0 / 10 / 4375
   Metal3          408758        193726           47.39%             8 /  0 / 407
   Metal4          673939        231892           34.41%             0 /  3 / 647
   Metal5          853654        289229           33.88%             3 /  0 / 47
   [INFO GRT-9010] 1915 gcell edges exceed the adjusted capacity by 5476 tracks; all have free tracks.

With the tree builder's own tree (``CLOCK_TRUNK=0``) the same placement overflows by 5,477 tracks, so the
trunk neither causes nor eases it.

Where and why
-------------

The markers, summed by region, put 5,022 of the 5,476 tracks on the vertical layers, and 4,088 in the column
gap: 2,613 where the gap passes the inner SRAM rows (rows 2 and 3, back to back) and 1,475 where it passes
row 4, between channel 2 and the south strip. There the gcells offer about 16 vertical tracks and carry 23 to
24. Next come the west and east strips beside the inner rows (202 and 112), which are full but hardly over.

Metal2 and Metal4, the only vertical signal layers, are blocked over the SRAMs, so a wire from north to south
crosses a row in the gap or in a strip. Counting the guides of the global route that cross the middle of the
inner rows (y = 762 um) and of row 4 (y = 136 um):

.. list-table::
   :header-rows: 1

   * - Passage
     - Width (um)
     - Nets across the inner rows
     - Nets across row 4
   * - West strip
     - 345
     - 635
     - 228
   * - Column gap
     - 60
     - 191
     - 216
   * - East strip
     - 502
     - 724
     - 453

About 1,550 nets cross the inner rows in the gap and the strips, and 900 cross row 4 (the strips' counts
include their own logic). The gap has about 130 vertical tracks after the adjustments, and the strips' tracks
are also spent on the logic placed in them.

The nets through the gap, traced back through buffers to the register or port that drives them:

.. list-table::
   :header-rows: 1

   * - Source
     - Gap at rows 2 and 3
     - Gap at row 4
   * - BIST write broadcast from ``bist_port`` (data, mask, address, enables)
     - 60
     - 109
   * - BIST read words into ``bist_port`` (``bist_*_dout``)
     - 0
     - 49
   * - Difference bus (``lb_center_difference``)
     - 52
     - 0
   * - Bank read words (``lr_a_data``, ``lr_b_data``)
     - 25
     - 8
   * - Other lane registers, SRAM outputs and gated clocks
     - 16
     - 34
   * - Combinational logic and ports
     - 38
     - 16
   * - Total
     - 191
     - 216

Three quarters of the nets through the gap at row 4, and 30% of those at the inner rows, are BIST traffic
between ``bist_port`` in the south strip and the eight banks.

The worst setup paths on these routes show what the detours cost. At the slow corner the worst slack is
-2.38 ns (TNS -147.1 ns), from the pixel register ``u_axis_in.post_pixel[84]`` to ``la_b_data`` of lane 3,
whose registers the placer spread across the inner rows. Hold on these routes is +0.031 ns at the slow corner
and -0.066 ns at the fast one. With slightly different trunks the worst setup slack on the same placement
ranged from -1.8 to -3.3 ns, on the BIST read select (``capture_sel`` to ``bist_b_dout``, with four nets of
0.9 to 2.2 ns each) and on lanes spread across the inner rows.

Fixes tried
-----------

Each was judged at global route on the placement of run 05b with the tree builder's own tree, against the
same design without the change. Those marked *placement* re-placed the design from its power grid in a copy
of the stage scripts. None was committed.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Gap at rows 2 and 3
     - Gap at row 4
   * - None (settings as committed)
     - 5,648
     - 2,666
     - 1,567
   * - Capacity cut in the gap only (Metal2 0.2, Metal4 0)
     - 6,333
     - not summed
     - not summed
   * - Metal2 0.2 and Metal4 0, with 0.65 and 0.15 cut again outside the gap
     - 2,194
     - 616
     - 410
   * - Metal2 0.35 everywhere
     - 3,137
     - 1,355
     - 1,041
   * - Metal2 0.2 and Metal4 0 everywhere
     - 1,178
     - 430
     - 322
   * - *Placement*: hard blockage in the gap beside every SRAM row
     - 5,437
     - 2,126
     - 1,824
   * - *Placement*: blockage, and Metal2 0.2 and Metal4 0 everywhere
     - 1,039
     - 286
     - 396
   * - *Placement*: column gap of 120 um, strips 24 and 36 um narrower
     - 7,519
     - 4,435
     - 55
   * - *Placement*: gap of 120 um with the blockage
     - 6,917
     - 3,804
     - 58
   * - *Placement*: gap of 120 um with the blockage, and Metal2 0.2 and Metal4 0 everywhere
     - 1,937
     - 1,675
     - 0

Two more changes were judged on the placement of run 06 with the trunk of run 07 (before the last change to
its SRAM clock buffers), against 5,645 tracks:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Gap at rows 2 and 3
     - Gap at row 4
   * - None (settings as committed)
     - 5,645
     - 2,810
     - 1,392
   * - *Placement*: density 0.35 instead of 0.45
     - 6,195
     - 2,893
     - 1,656
   * - *Placement*: soft blockages over both strips beside the inner rows
     - 6,231
     - 2,806
     - 1,706

A region adjustment cuts capacity on top of the layer's own cut and never restores it, so the gap can get more
tracks only by cutting the layer less everywhere and more again outside the gap. The smaller Metal2 cuts move
wiring from Metal2 to Metal4 and remove most of the overflow, but the gap stays over capacity even with every
vertical track counted, and the committed cuts keep room for pin access and a fast detailed route, so these were
taken no further. The blockage keeps cells out of the gap and gains little, because the
gap's demand is crossing wires and not its own pins. The wider gap clears row 4, whose 230 nets fit in 120 um,
but it takes the width from the strips, which carry most of the wires across the inner rows, and the overflow
at the inner rows grows. Even with every vertical track counted, a gap of 120 um is filled to 28 wires a gcell
against 26 tracks: the passages across the inner rows are short by about 40 tracks in all, wherever the width
is given. A fence that kept each lane's named registers in its channel could not be placed
(DPL-0036), and left the rest of each lane's logic outside, with a setup slack of -4.2 ns at global placement.
A second region test, which cut every region but the gap at the SRAM rows, moved 3,667 tracks of overflow to
Metal5 and was not pursued. A lower placement density spreads the channels' logic and adds horizontal overflow
without easing the gap. Soft blockages that push the strips' logic away from the inner rows leave the wires
across them where they were.

Without the BIST traffic
------------------------

One more placement measured what the BIST traffic costs. It ran on a copy of the RTL that is not functional
and was not committed: the banks' BIST inputs are tied off and ``bist_port`` reads no bank, so no BIST wire
reaches an SRAM row. Synthesis gave 53,941 cells, and the floorplan, placement, trunk and global route ran as
committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - As built
     - Without BIST traffic
   * - Overflow
     - 5,476
     - 3,519
   * - Gap at rows 2 and 3
     - 2,613
     - about 3,200
   * - Gap at row 4
     - 1,475
     - 0
   * - Nets across the inner rows: west strip, gap, east strip
     - 635, 191, 724
     - 435, 227, 516
   * - Nets through the gap at row 4
     - 216
     - 26

Row 4 then routes, and the wall of the inner rows is left. Of the 227 nets through the gap there, 123 are
the difference bus (``lb_center_difference``) and 86 come from unnamed logic, so the difference bus, which run
05 found not to be the cause while the BIST traffic filled the gap, becomes the largest user once it is gone.

What is left
------------

The overflow is a count of wires across two walls of SRAMs that have only the gap and the strips to pass, and
the core's width beside the SRAM columns (907 um) is fixed by the outline. It falls only with fewer wires
across the rows or with more vertical tracks. The fixes that follow from the map, none of which was made here:

- Keep the BIST traffic out of the gap: register the BIST requests and select the read words per SRAM column
  or per channel near the banks, so that one request bus and one read word pass row 4 instead of all eight.
- Select the read words of banks 0 to 3 north of the inner rows before they go south.
- Then reduce the difference bus across the inner rows, for example to the scheduled crossing of run 05.
- Hold each lane's logic in its channel, which needs the lane's cells to carry their module's name through
  synthesis, so that a fence can take all of them.
- Cut Metal2 by less in the gap than elsewhere, once the demand is within about 20% of the gap's capacity.

Global routing was therefore not repaired for timing, and detailed routing, antenna repair, fill and the routed
DEF were not reached. The script ``flow/drt.tcl`` is written but has not run.
