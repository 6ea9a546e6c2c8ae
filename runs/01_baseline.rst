Run 01: placed timing of the first full RTL
=============================================

The committed RTL (3b627c4) was synthesized and placed with ``make synth place`` at four layout threads. The
placement stage ran timing-driven global placement, scan stitching and ``repair_design`` with the kit's limits,
and timed the design at the slow corner in mode ``func`` with 5% derate, 0.21 ns of setup uncertainty and
wires estimated from placement. The clock is still ideal.

Synthesis gave 55,101 cells with 7,449 flops. Placement ended at a worst slack of -0.953 ns and a total of
-43.7 ns, and 18 of the 45 lane and FP32 stages lay more than 1.5 ns above the tightest one.

Failing paths
-------------

.. code-block:: text

   lane_bank[7].u_lane.lb_band[3]   -> lb_one[6]      -0.953   centroid select, difference, Booth recode
   lane_bank[3].u_lane.lm2_carry[3] -> la_b_data[28]  -0.871   product add, then saturating add
   lane_bank[].u_lane.la_distance                     -0.342   carry-save rows added into the accumulator
   u_argmin.class_index                               -0.218
   lane_bank[].u_lane.la_partial                      -0.120
   u_divider.remainder                                -0.101   far bank read into the dividend add

The worst path selects the centroid of the current band with ``lb_band`` (a 16-way select), subtracts it from
the beat and recodes the difference in radix 4, all in ``lb_``. Along the way an ``sg13g2_inv_1`` drives
0.13 pF in 0.99 ns. The ``la_`` stage adds the two carry-save rows of the product and then adds the result to
the word read back, so two carry chains run in series. In that path an ``sg13g2_xor2_1`` drives 0.14 pF with a
1.78 ns slew. ``repair_design`` leaves both alone, because the kit's limits (2.5 ns of slew, 0.3 pF) are far
above them.

Stage slack
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack over the lanes (ns)
   * - ``lb_``
     - -0.95 to 0.24
   * - ``lm1_``
     - 1.53 to 2.60
   * - ``lm2_``
     - 4.26 to 5.22
   * - ``la_``
     - -0.87 to 0.13
   * - ``lr_``
     - 0.30 to 0.58
   * - ``fm1_``, ``fm2_``, ``fa1_``, ``fa2_``, ``fd_``
     - 0.26, 0.85, 0.04, 0.39, 0.13

The multiplier stages carry about 1 to 3 ns of logic while ``lb_`` and ``la_`` carry more than a period, so
the cut between the stages is the first thing to fix. Global routing of the placed design overflowed on 6,293
tracks (4,809 on Metal2). Hold at the SRAM inputs is -0.657 ns with the ideal clock, which the hold padding
after the clock tree is planned to cover. Routing, the clock tree and DRC were not run.
