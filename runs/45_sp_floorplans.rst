Run 45: release 4.0's two floorplans in the planned core, and its outline
=========================================================================

Release 4.0's netlist (synthesized at high effort: 44,974 cells, 709,201 um2 of cells and 395,908 um2 of SRAMs)
was placed, given its clock tree and globally routed in the planned core of 4,176 sites by 332 rows (2,004.48 x
1,254.96 um), once with the banks in release 3.0's two columns (``bank_topology columns``, flow/grade_150_sp.tcl as
of 068b8d6 with the lane regions at a density of 0.52) and once with the banks in two rows along the north and
south edges (``bank_topology rows``, flow/grade_150_sp_rows.tcl), with the same netlist and settings otherwise.
The rows floorplan was built in a clone of 068b8d6 with the rows scripts, with flow/grade_150_sp_rows.tcl in place
of flow/grade_150_sp.tcl; the columns floorplan came out the same before and after the rows scripts were added.

A first placement of the columns floorplan with the lane regions at release 3.0's density of 0.40 gave strips of
530 to 655 um on each side, wider than half the centre strip (993 um), so that the west and east regions overlapped
and the shared logic had no room of its own; the regions are now sized at 0.52, the placement's target too, which
leaves strips of 312 to 408 um and a free middle of about 180 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Columns
     - Rows
   * - Global-route edges over capacity, at placement and after the tree
     - 0 and 0
     - 0 and 0
   * - Usage Metal2 / Metal3 / Metal4 / Metal5 at global route
     - 19.8 / 26.5 / 27.7 / 27.9%
     - 16.4 / 30.7 / 25.0 / 30.3%
   * - Tightest area at global route, share of the die over 100%
     - 115% at (1224, 389), 0.8%
     - 117% at (1210, 461), 2.1%
   * - Wire length at placement, at global route
     - 5,610,962 and 5,696,349 um
     - 5,654,161 and 5,787,951 um (+1.6%)
   * - Worst placed slack: read capture, accumulate, lane operand
     - 0.709, 0.392, 0.494 ns
     - 0.710, 0.382, 0.451 ns
   * - Worst placed slack: multiply, FP32 stages, control fanout
     - 0.454, 0.396, 0.541 ns
     - 0.425, 0.308, 0.468 ns
   * - Worst placed slack: input ports, output ports, clock gating
     - 0.501, 0.551, 1.094 ns
     - 0.717, 0.252, 1.012 ns
   * - Clock latency and skew after the tree (slow corner, with derates)
     - 1.570 to 2.172 ns, 0.603 ns
     - 1.538 to 2.250 ns, 0.712 ns
   * - Setup, hold slow, hold fast after repair at global route
     - 0.258, 0.087, 0.024 ns
     - 0.154, 0.086, 0.025 ns

Both are free of overflow. The columns are taken: their wires are shorter, their placed slack is better in seven of
nine classes, and half as much of the die is over 100% at global route. In the rows floorplan all eight lanes and
the shared logic meet along the two edges of the centre band, where its congestion lies, and the lanes reach the
output pins on the east edge across the band. Its lanes were as wide as their banks; it was not tuned further.

Routed in the planned core, the columns floorplan ended with setup +0.100 and hold +0.051 ns, no DRC violation,
insertion 2.264 ns and skew 0.406 ns, and 927,240 um2 of standard cells: a utilization of 52.60%, under the band
of 53.5% to 54.5%, so the own check ``utilization`` failed there as it must.

The outline
-----------

With 927,240 um2 of standard cells and 395,908 um2 of SRAMs, 54.0% needs a core of 2,450,385 um2; at 1.6:1 that
is 1,980.1 x 1,237.6 um, which as whole sites and rows is 4,125 sites by 327 rows, 1,980.00 x 1,236.06 um, a die
of 1,999.20 x 1,251.18 um (2,501,359 um2, 1.598:1), and 54.07% for the same cells. The outline was set once to
that. Its first layout stopped at detailed placement: the reset synchronizer's two flops, fixed at the middle of
the core, fell on an odd row, whose orientation is flipped; they now take the nearest even row, which in every
earlier outline is the row they had. Laid out again, with no other change:

.. code-block:: text

   global route: repaired, 0 gcell edges over capacity by 0 tracks in all
   eco: round 1, setup 0.061 ns, hold 0.032 ns, 0 load and 0 slew limits broken
   clock tree: slow corner, max RC, insertion delay 2.464 ns (limit 2.700), skew 0.329 ns (limit 0.600)
   utilization: PASS, 54.09% of the core, band 53.5 to 54.5%
   aspect: PASS, die 1.598:1, band 1.55 to 1.65

Every own check passed on it (routed timing at both corners, clock tree, scan shift, reset, utilization, pin
order, gate faults).
