Run 15: lanes held to their channels, clock tree and global route closed at their causes
=========================================================================================

On the signed-off layout of run 11, timed as sign-off times it (run 13), the clock insertion delay was 2.837 ns at
the slow corner on max RC against the limit of 2.7 ns, and ``lm1_`` of lane 5 lay 1.501 ns above the tightest
stage. Global routing left 19 tracks over capacity to the detailed router. The cause of the first two was the
spread of the lanes (review item F1): only part of each lane lay in its own channel, so each gated lane tree
covered three bands and lane 2's was the latest.

Lane regions
------------

Each lane now gets a placement region for global placement (flow/lane_regions.tcl): the channel below its bank
and, level with it in the centre strip, a strip whose area makes up the lane's measured area at the placement
density of 0.45. Synthesis flattens the lanes, so a logic cell joins a lane when every register, clock gate,
SRAM and port that its outputs reach belongs to that lane alone. About 4,500 cells of 75,000 um2 join each lane.
The regions are dropped once global placement is done, so that repair and clock buffers, which join no group,
may stand anywhere and the legalizer moves nothing out of a region. A first version kept the regions, and
legalization moved the repair buffers of the reset tree out of them by up to 1,386 um (setup -2.519 ns at
placement); dropping them gave +0.366 ns. Run 08's fence failed because it held only the named registers and
was smaller than the lane.

.. code-block:: text

   lane regions: lane 0, 4491 cells of 75252 um2, channel 142689 um2, strip 67.7 x 362.9 um   (first version)
   L0   681 registers  x5/y5 152 410  median 466 1181  x95/y95 952 1306    (run 11)
   L0   681 registers  x5/y5  97 1117 median 436 1246  x95/y95 839 1306    (lane regions)

With the lanes in their channels the gated trees are compact, and the clock gates stand at the centre of their
registers as before. The trunk nets, which reach no register, now keep to Metal4 and Metal5
(``set_routing_layers -clock``).

Global route
------------

The regions first raised the overflow to 77 tracks. The congestion markers, drawn over the placement, lay
where the lanes' wires cross the inner passages at the banks' corners (vertical) and at the channels' inner
ends (horizontal). Each change below was judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Tracks over capacity
     - Where
   * - Lane regions, strip beside the bank
     - 77
     - bank corners at the inner passages, lane 3's channel end over the BIST pins
   * - Strip level with the channel, BIST pins under the centre strip
     - 75
     - bank corners, channel ends
   * - Passages of 50 um outside and 40 um inside
     - 316
     - channel ends; the strap pairs then stood 0.6 um from the passages
   * - TopMetal1 pairs 151.2 um apart, passages 60 and 30 um
     - 39
     - bank corners
   * - Passages of 45 um on both sides
     - 33
     - channel ends of lanes 5 and 6
   * - Capacity cuts of 0.1 on Metal4 and 0.05 on Metal5
     - 13
     - pin rows below banks 2 and 3
   * - Lanes in their channels alone, at a density of 0.55
     - 197
     - everywhere along the inner passages; dropped
   * - Routability-driven placement
     - 13
     - bank corners
   * - Bank pin edges and the east column's inner edge aligned to the routing grid
     - 1 to 6
     - single gcells at the corners of banks 2 and 6
   * - Cuts of 0.25 on Metal2 and Metal3, TopMetal1 pairs 302.4 um apart
     - 0 placed, 1 to 5 after repair
     - the repair's reroute
   * - Repair on the global routes only where timing misses, every net routed again
     - 0 placed, 0 repaired
     -

The strap pairs' via stacks, one down to every Metal1 rail, took tracks on Metal2 to Metal5 wherever a pair
stood at a channel end; at 302.4 um apart the pairs stand 50 um clear of the inner passages. A bank whose pin
edge lay just above a line of the routing grid left its pins in a gcell that the bank covered almost wholly;
each bank now covers at most 30% of the gcell that its pin edge or inner edge cuts. The capacity cuts reserve
room for pin access and the router's jogs: Metal4 and Metal5 carry no pin access, and Metal2 and Metal3 are cut
by 0.2, still four times the kit's own flow. The repair on the global routes had resized 2,447 cells and added
996 buffers on paths that passed, and then left 1 to 2 tracks over capacity; it now repairs setup only if it
fails and pads hold only at the ends that miss the margin, and every net is routed again and held to the limit.

.. code-block:: text

   global route: placed, 0 gcell edges over capacity by 0 tracks in all
   global route: repaired, 0 gcell edges over capacity by 0 tracks in all

Port buffers
------------

The model check of the hand-off views failed for ``scan_in[3]`` to ``scan_in[6]`` by up to 27 ps: repair had
replaced their port buffers with buffers over a millimetre from the pin, and the timing model lumps that wire at
the pin. Each port buffer now stands at its pin and the net from the pin is kept from repair.

Results
-------

Own checks of the routed design (flow/extract.tcl, slow corner on max RC, fast corner on min RC, the cell views
that sign-off reads), at commit a6e54a1, the layout that run 16 signed off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 layout
     - This layout
   * - Setup slack, slow corner, ``func``
     - +0.045 ns
     - +0.321 ns
   * - Hold slack, slow / fast corner
     - +0.271 / +0.087 ns
     - +0.202 / +0.056 ns
   * - Clock insertion delay / skew, slow corner, max RC
     - 2.837 / 0.431 ns
     - 2.180 / 0.273 ns
   * - Clock insertion delay / skew, fast corner, min RC
     - 1.260 / 0.211 ns
     - 0.961 / 0.134 ns
   * - Stages within 1.5 ns of the tightest
     - 44 of 45
     - 45 of 45 (tightest 0.321 ns)
   * - Tracks over capacity at global route
     - 19
     - 0, and 0 after the repair
   * - Hold cells added in ``shift``
     - 1,276
     - 0 (22 in the ECO in ``func``)
   * - Detailed routing
     - clean
     - clean (no DRC, no antenna violation)

Own extraction and ECO margin
-----------------------------

The first sign-off of this layout (commit 01a23d6, ``make signoff --record`` in a clean clone, SIGNOFF PASS)
gave setup +0.151 ns where the own check gave +0.242 ns, on the same path from lane 7's center difference to
lane 3's operand. The launch and capture clocks agreed within 7 ps; the 87 ps lay in the delays of the long
wires, which the router's own extractor read faster than sign-off's. The own checks now extract the routed DEF
with OpenROAD's extractor, as sign-off does: +0.148 ns against +0.151 ns, and fast hold +0.056 ns against
+0.056 ns. On those parasitics the tightest stage stood at 0.148 ns and ``lm1_`` of lane 1 1.506 ns above it,
outside the 1.5 ns band. The timing ECO times the router's extraction scaled to max RC, so its setup margin is now
0.3 ns, which covers that extraction's optimism; it upsized 13 cells, and setup rose to +0.321 ns.

Setup margin
------------

The worst 20 setup paths at the slow corner on max RC (build/views/checks/worst_paths.tsv) fall into four
classes. The center differences of lanes 7, 5 and 1 cross the die to the multiplier operands of lanes 1, 3 and 7
(ranks 1 to 7 and 19, from +0.242 ns on the layout before the ECO margin). Lanes 5 and 2 send their distances to ``u_argmin`` in the middle (ranks 9
to 17 and 20). Bank 4's read data is captured at rank 8 (+0.445 ns), and one lane-internal path from ``lm2_`` to
``la_`` stands at rank 18. ``m_axis_tready`` and the sequencer's controls, which led on the layout of run 11, are
no longer among them.

The lane copies of the broadcast control (``lb_band``, ``lb_pass``, ``lb_enable``) start none of the worst 100
paths. ``u_argmin.lane_class_index``, the per-lane copies in the argmin unit, end 20 of them. One central control
register starts four: ``u_axis_in.skid_valid`` (ranks 25, 28, 47 and 68, from +0.513 ns). It selects the older
beat in the input skid buffer, a 48-bit multiplexer in ``axis_in`` whose output is the pixel broadcast, so its
loads all stand beside it in the middle of the die. A copy placed near the lanes would drive nothing there, and
no layout clone was made. The paths from the center differences and the distances are data, which no clone
shortens. Mode ``shift`` has a 40 ns period and keeps over 17 ns of setup slack.

Not judged here: sign-off's own figures, which run 16 gives.
