Run 02: lane stages moved, and setup repair at placement
=========================================================

The lane work was moved between the stages, and the divider was given a load cycle:

- ``lb_`` registers the 13-bit operand (``lb_operand``) instead of the 21 Booth digit bits, so the Booth
  recode moves to ``lm1_``.
- ``lm2_`` resolves the product with its carry-propagate add (``lm2_product``), so ``la_`` only accumulates
  or adds the covariance term to the word read back.
- The centroid of the next beat's band is fetched a cycle ahead (``lb_centroid``), and the bands of the next
  covariance pair are looked up a cycle ahead (``lb_bands``), so that both selects come from registers.
- The divider holds the band sum from the far bank read for one cycle (``sum_held``) and forms the dividend in
  the next, and it tries the three multiples of the divisor side by side. Each quotient costs one more cycle,
  512 cycles on the workload tile.

Without setup repair
--------------------

Placed as in run 01, the worst slack was -1.086 ns (total -8.1 ns). The lane stages were then
``lb_`` -0.00 to 0.49, ``lm1_`` 1.56 to 2.70, ``lm2_`` 0.18 to 0.41 and ``la_`` -1.09 to 0.29 ns.

.. code-block:: text

   lane_bank[2].u_lane.lb_step[3] -> la_a_address[5]   -1.086
       rebuffer12405 (sg13g2_buf_1)   0.204 pF  slew 1.287  delay 0.973
       _083233_      (sg13g2_nand2_1) 0.186 pF  slew 1.811  delay 2.147
   lane_bank[7].u_lane.lm2_product[0] -> la_partial[29]  -0.295
       lm2_product[0] (sg13g2_sdfrbpq_2) 0.394 pF  slew 1.223  delay 1.153

The logic of these paths is five to twenty gates. What makes them late is a few minimum-size cells that drive
200 to 400 um of wire, because a lane spreads along the 700 um pin edge of its bank and toward the east strip.
``repair_design`` does not size for timing, and the kit's limits do not bind there.

Fix
---

The placement stage now runs ``repair_timing -setup`` after ``repair_design``, on the placed wire estimate.
It sizes and buffers these drivers now, as the stage after the clock tree would do anyway. This gives the
stage report slacks that reflect the logic of each stage rather than the chance size of one driver, and it
leaves the later repairs less to do. The run stays deterministic: two runs at four threads wrote the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Without setup repair
     - With setup repair
   * - Worst slack (ns)
     - -0.953
     - -1.086
     - 0.532
   * - Total negative slack (ns)
     - -43.7
     - -8.1
     - 0
   * - Stages within 1.5 ns of the tightest
     - 27 of 45
     - not counted
     - 43 of 45
   * - Area, cells and SRAMs (um2)
     - 1,764,157
     - not recorded
     - 1,754,911
   * - Global-route overflow
     - 6,293
     - not run
     - 5,805

With setup repair, ``lm1_`` of lanes 0 and 1 (2.70 and 2.66 ns) still lay more than 1.5 ns above the tightest
stage (``fd_``, 0.532 ns). The repair also rebuilt 619 cones of logic, which the equivalence check of run 04
proves.
