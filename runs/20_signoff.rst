Run 20: sign-off of release 1.1
===============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 94b98cc, with an empty build
folder and an empty HOME, rebuilt release 1.0 from its commit (DEF and GDS equal to the release's hashes),
synthesized the changed RTL, ran the functional ECO with the committed patch, wrote the GDS and the views, ran the
own checks on the parasitics of each RC corner, and ran ``signoff run`` in full in 28 minutes on eight cores.
The record (runs/signoff.csv) was written by this run. The DEF and GDS equal, byte for byte, those that the
working tree built.

.. code-block:: text

   base: build/route/route.def: OK
   base: build/route/edelweiss_mfd.gds: OK
   functional eco: 100 patch cells and 1176 spare cells added, 0 start cells resized, 0 moved, 1 removed
   routed timing: slow corner, max RC, setup slack 0.322 ns, lane_bank[5].u_lane.lb_center_difference[23]$_DFFE_PP_/Q to lane_bank[7].u_lane.lb_multiplicand[10]$_DFF_P_/D
   routed timing: fast corner, min RC, hold slack 0.056 ns, bist_a_din[24] to u_bist_port.bank_a_din[24]$_DFF_PP0_/D
   tightest stage at 0.322 ns; 0 of 45 stages more than 1.5 ns above it
   clock tree: slow corner, max RC, insertion delay 2.181 ns (limit 2.700), skew 0.273 ns (limit 0.600)
   clock tree: fast corner, min RC, insertion delay 0.961 ns, skew 0.134 ns (no limit)
   scan-shift: PASS, 8 chains
   PASS  frozen       7 of 7 items passed, 478 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 98 changes
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  rtl          7 of 7 items passed, 1672 s
           note: not a full proof: 57 of 23265 compare points rest on 20000 random cycles (u_fp32.u_mul.fm1_product[10], ...)
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  lvs          10 of 10 items passed, 1203 s
   SIGNOFF PASS edelweiss_mfd: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the layout with release 1.0's rebuilt DEF and kept its ports, pins, pin order, outline,
placement and clock tree. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 1,276 (100 of the patch, 1,176 spare cells)
   * - Cells removed
     - 1 (``_059510_``, the gate that held bit 29 of the result register at 0)
   * - Cells resized
     - 0
   * - Cells moved
     - 0
   * - Nets rerouted
     - 982 (182 touched by the patch, 392 spare tie nets, and the rest rewired by the router beside them)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 16)
     - Release 1.1 (run 20)
   * - Setup slack, slow corner, ``func``
     - +0.322 ns
     - +0.322 ns
   * - Hold slack, fast corner, both modes
     - +0.056 ns
     - +0.056 ns
   * - Own setup / hold, max RC / min RC
     - +0.321 / +0.056 ns
     - +0.322 / +0.056 ns
   * - Own clock insertion / skew, slow corner, max RC
     - 2.180 / 0.273 ns
     - 2.181 / 0.273 ns
   * - Sign-off clock latency / skew
     - 1.967 / 0.259 ns
     - 1.968 / 0.259 ns
   * - Cells after synthesis
     - 54,452
     - 54,490
   * - Placed cells, fillers aside
     - 67,413
     - 68,688
   * - Cell area, utilization
     - 1,009,567 um2, 53.0%
     - 1,026,114 um2, 53.5%
   * - Wire length
     - 6.437 m
     - 6.455 m
   * - Power at the workload
     - 75.58 mW
     - 75.59 mW
   * - Static IR drop, worst rail
     - 0.412%
     - 0.417% (5.0 mV, VSS)
   * - Coverage, lines / branches
     - 98.3% / 97.6%
     - 98.3% / 97.6%
   * - Mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - Latency, tile time
     - 17 cycles, 534,212 cycles
     - 17 cycles, 534,212 cycles

The cell area grew by 16,547 um2, the spare cells with their tie cells and the patch. The slack and clock
figures are those of release 1.0, since the patch sits off the critical paths and no start cell moved.

The ECO's incremental global route was not yet checked for tracks over capacity in this run; the stage reads the
router's table since commit e46385b and reported 0 tracks on the same layout, whose DEF and GDS did not change.
Not run: the kit's extra DRC rules and its density rules, which sign-off leaves out above 10,000 cells.
