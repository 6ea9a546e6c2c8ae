Run 16: sign-off of the closed layout
=====================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` in a fresh clone of commit a6e54a1, with an empty build
folder and an empty HOME, rebuilt synthesis, the layout, the GDS and the views, ran the own checks on the
parasitics of each RC corner, and ran ``signoff run`` in full in 24 minutes on eight cores. The record
(runs/signoff.csv) was written by this run. The routed DEF equals, byte for byte, the one that the same commit
built in the working tree.

.. code-block:: text

   global route: placed, 0 gcell edges over capacity by 0 tracks in all
   global route: repaired, 0 gcell edges over capacity by 0 tracks in all
   routed timing: slow corner, max RC, setup slack 0.321 ns, lane_bank[5].u_lane.lb_center_difference[23]$_DFFE_PP_/Q to lane_bank[7].u_lane.lb_multiplicand[10]$_DFF_P_/D
   routed timing: fast corner, min RC, hold slack 0.056 ns, bist_a_din[24] to u_bist_port.bank_a_din[24]$_DFF_PP0_/D
   tightest stage at 0.321 ns; 0 of 45 stages more than 1.5 ns above it
   clock tree: slow corner, max RC, insertion delay 2.180 ns (limit 2.700), skew 0.273 ns (limit 0.600)
   clock tree: fast corner, min RC, insertion delay 0.961 ns, skew 0.134 ns (no limit)
   own check routed-timing: PASS
   own check routed-clock-tree: PASS
   own check scan-shift: PASS
   own check reset-x: PASS
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS edelweiss_mfd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (28e20b9)
     - Run 16 (a6e54a1)
   * - Setup slack, slow corner, ``func``
     - +0.068 ns
     - +0.322 ns
   * - Hold slack, fast corner, ``func`` / ``shift``
     - +0.084 / +0.084 ns
     - +0.056 / +0.056 ns
   * - Clock latency / skew (sign-off, slow corner)
     - 2.543 / 0.406 ns
     - 1.967 / 0.259 ns
   * - Clock insertion / skew (own check, slow corner)
     - 2.651 / 0.339 ns, typical RC
     - 2.180 / 0.273 ns, max RC
   * - Tracks over capacity at global route
     - 19
     - 0
   * - Standard-cell area / utilization
     - 1,030,610 um2 / 53.6%
     - 1,009,600 um2 / 53.0%
   * - Static IR drop, worst rail
     - 0.10%
     - 0.41%
   * - Power at the workload (typical corner)
     - 81.2 mW
     - 75.6 mW
   * - Wire length
     - not recorded
     - 6.44 m

The hold slack at the fast corner is now set by an input port (``bist_a_din[24]`` into its BIST register, with the
minimum input delay of 0), where run 11's extra shift-mode padding had lifted it. The IR drop rose from 0.10% to
0.41% with a quarter of the TopMetal1 pairs, against the limit of 3%. The clock figures of sign-off are the mean
arrival at the registers, those of the own check the latest.

The bench's workload run gave 534,212 cycles for the 4,096-pixel tile and a latency of 17 cycles on the RTL, on
the routed netlist from four start states, and in the run that gives the power its activity:

.. code-block:: text

   6 FIGURE latency_cycles 17
   6 FIGURE tile_cycles 534212

Coverage stayed at 98.26% of lines and 97.61% of branches, and mutants at 26 of 30 and 16 of 20 (the survivors
are listed in doc/verification.rst). Not run here: the kit's extra DRC rules and its density rules, as at a
release of over 10,000 cells.
