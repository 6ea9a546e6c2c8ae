Run 09: SRAM columns at the side edges, and the first routed layout
===================================================================

Run 08 showed that the overflow of global routing came from two walls of SRAM rows across the middle of the
core, which every wire from north to south had to pass through a 60 um gap or around the row ends. The banks
now stand in a column at each side edge, four bands each, with each bank at the top of its band and its lane
below it, so that no wall lies across the core (commit 36aa451, doc/specification.rst, Floorplan). The steps,
each judged at global route on the same netlist with the tree builder's own tree or the new trunk:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Where
   * - Run 08, rows across the core
     - 5,476
     - column gap at the inner rows and row 4
   * - Columns at the core edges
     - 3,729
     - 2,000 vertical in the 9.6 um die margin beside the columns, 1,500 horizontal at the channel ends
   * - A 30 um routing passage outside each column
     - 3,549
     - the passages, 78 tracks against about 110 wires
   * - Passages of 60 um
     - 531
     - channel ends at the inner side of the west column
   * - Trunk of the new floorplan instead of the tree builder's tree
     - 360
     - inner corners of the columns
   * - Layer cuts eased to Metal2 0.5 and Metal3 0.4 (the kit's own flow cuts 0.05)
     - 150
     - inner corners
   * - A 30 um routing passage along the inner side of each column
     - 134
     - inner corners, beside the TopMetal1 straps at x = 778 and 1,534 um
   * - TopMetal1 straps moved, then Metal2 0.4 and Metal3 0.35
     - 10
     - single tracks on 10 gcell edges

Cutting the rows out of the passages, so that they would carry no rails and no supply vias, broke the power
grid into islands (PSM-0069) and was dropped. The remaining single tracks are left to the detailed router:
the global-route stage now stops only above 20 tracks (``route_overflow_limit``).

Detailed routing then took 10 s on eight threads and ended with no violation, and the antenna check found
none after the repair on the global routes (263 found there, 3 left for the router).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-9903] check_drc: 0 violations.

Timing of that layout, on the parasitics extracted with the platform's rules (typical RC) by the project's own
check (``make routed-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement, run 06
     - Routed, this run
   * - Setup, slow corner
     - +0.405 ns
     - +0.066 ns
   * - Hold, slow / fast
     - +0.122 / +0.098 ns
     - -0.010 / +0.003 ns
   * - Clock insertion / skew (own check)
     - 2.356 / 0.143 ns, estimated wires
     - 2.569 / 0.264 ns
   * - Stages within 1.5 ns of the tightest
     - 45 of 45
     - 45 of 45, tightest ``la_`` of lane 1 at 0.066 ns

The reset synchronizer, fixed in the middle of the core, gives the reset release 1.2 ns of recovery slack,
against -0.34 ns with the synchronizer next to ``rst_n`` in the southwest corner, where the release net crossed
the whole core through a chain of small buffers.

The layout of this run went to the first full sign-off (runs/10).
