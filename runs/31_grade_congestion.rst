Run 31: global route at the bank corners, and the first routed grade
===================================================================

Cause
-----

Runs 29 and 30 left one to four gcell edges over capacity by one track each, all at the inner corners of the banks:
lane 6's bank corner at (1569.6, 583.2) in both runs, and with the capture flops kept off the corners, the corners
of banks 5, 6 and 7 and, in one repeat, of the west banks at (748.8 to 792.0, 583.2). The estimated congestion
(RUDY) of the placement rose there from about 20 to 36% in release 1.0 to 116 to 166% in the grade, in the tiles
just outside the corner where each channel's wires turn into the inner passage. The grade has about 3% more wire
than release 1.0 (926,000 against 897,000 tracks of demand), and 4.8% of the die stood above the router's
capacity against 3.5%.

Attempts, each judged at global route
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over capacity
     - Die above capacity
     - Setup at placement
   * - Run 30 as it was
     - 1 to 3
     - 4.8%
     - +0.209 ns
   * - A placement keep-out of 3 x 3 gcells under each bank's inner corner
     - 1
     - 4.8%
     - +0.002 ns
   * - Placement density 0.40 instead of 0.45
     - 0
     - 3.2%
     - +0.219 ns

The keep-out moved the congestion to the next gcell and cost timing, so it was dropped. A lower density spreads
the cells of the channels' inner ends over more of the channel, which is what the congestion asked for, and it
left no edge over capacity before and after the repair on the global routes. The grade sets ``place_density``
0.40 (flow/grade_150.tcl). A region adjustment that restores the pin-access cut of Metal2 and Metal3 in the
passages, which hold no pins, was tried on the same placement and made the router's capacity model worse (1,808
tracks over), so it was not used.

First routed grade
------------------

With density 0.40 the grade routed with no DRC violation. The timing repair on the routed database took setup from
-0.157 to +0.101 ns on the router's extraction, and hold in scan shift needed no cell. The own checks on the
extracted corners, and sign-off (``make signoff RELEASE=2.0``, without the record):

.. list-table::
   :header-rows: 1

   * - Figure
     - Own check
     - Sign-off
   * - Setup, slow corner (max RC)
     - +0.171 ns
     - +0.172 ns
   * - Hold, fast corner (min RC) / slow corner
     - +0.079 / +0.238 ns
     - +0.079 / +0.238 ns
   * - Clock insertion / skew, slow corner
     - 2.266 / 0.255 ns
     - mean latency 2.058 ns, skew 0.244 ns
   * - Stages within 1.5 ns of the tightest
     - 45 of 45, tightest 0.171 ns
     -
   * - Power grid against release 1.2's
     - 18,553 shapes equal
     - IR drop 0.457%
   * - Power at the workload, 150 MHz
     -
     - 79.0 mW

Sign-off failed ``frozen`` on two items: the pins. The pin stage had placed the pins by the grade's own netlist,
within release 1.0's pin regions but in another order, so the LEF would not have dropped into release 1.2's place.
Run 32 takes every signal pin from release 1.2's routed DEF. Everything else passed, ``record`` aside, which had no
row for the grade yet.
