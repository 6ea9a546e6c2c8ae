Run 04: class copies per lane, and the placed figures
=======================================================

The argmin unit now registers the class and its valid flag once for the score unit and divider and once for
each lane (``lane_class_valid``, ``lane_class_index``, 32 flops), because the single register that reached
all eight lanes spent 3.3 ns of the period in its buffer tree (run 03). The index of the ``lb_bands`` lookup is
taken in five bits, so that it never reads outside the pair table.

``make synth place place-reports`` then gave these figures, at four layout threads, in mode ``func`` at the
slow corner with 5% derate, 0.21 ns of setup uncertainty, scan flops stitched, the clock gates in place and
wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 04
   * - Cells after synthesis (without buffers and ties)
     - 55,101
     - 54,554 (51,369)
   * - Flops
     - 7,449
     - 6,901
   * - Worst setup slack (ns)
     - -0.953
     - 0.340
   * - Total negative slack (ns)
     - -43.7
     - 0
   * - Worst setup slack without ``repair_timing`` (ns)
     - -0.953
     - -0.381
   * - Hold slack, ideal clock (ns)
     - -0.657
     - -0.655
   * - Stages within 1.5 ns of the tightest
     - 27 of 45
     - 45 of 45
   * - Area, cells and SRAMs (um2)
     - 1,764,157
     - 1,713,704
   * - Global-route overflow (Metal2)
     - 6,293 (4,809)
     - 5,407 (4,303)

.. list-table:: Stage slack of run 04 (ns)
   :header-rows: 1

   * - ``lb_``
     - ``lm1_``
     - ``lm2_``
     - ``la_``
     - ``lr_``
     - ``fm1_``
     - ``fm2_``
     - ``fa1_``
     - ``fa2_``
     - ``fd_``
   * - 0.66 to 0.99
     - 1.00 to 1.71
     - 0.43 to 0.57
     - 0.34 to 0.56
     - 0.49 to 0.77
     - 0.50
     - 1.14
     - 0.46
     - 0.54
     - 0.42

The lane stages now carry the select and difference (``lb_``), the Booth recode with the partial products and
the whole carry-save tree (``lm1_``), the carry-propagate add (``lm2_``), the accumulate and saturating add
(``la_``) and the bank read capture (``lr_``). The latest paths are the accumulates of lane 6 (``la_distance``,
0.340 ns), the covariance write data (``la_b_data``, 0.384 ns) and the FP32 divide step (``fd_remainder``,
0.417 ns). ``lm1_`` keeps the most slack (1.71 ns in lane 6), 1.37 ns above the tightest stage.

Without ``repair_timing`` the same netlist places at -0.381 ns (total -4.4 ns). The worst path runs from
``lb_step`` to ``la_a_address`` in lane 0, where an ``sg13g2_inv_1`` drives 0.22 pF in 1.06 ns and an
``sg13g2_nand2_1`` drives 0.09 pF in 1.61 ns. The FP32 divide step reads -0.248 ns there.

Checks
------

- The equivalence check proved the placed netlist (``place.v``) equal to the RTL, scan outputs aside, with
  ``scan_en`` and ``test_mode`` at 0.
- Two placements at four threads wrote the same DEF.
- The floorplan check (49 items) and the constraint check of both modes pass on the placed design.
- The testbench passes its eight runs of the sign-off configuration with Verilator, with and without
  ``--assert``. The workload run reports ``tile_cycles 534212`` (533,699 before, 513 cycles more for the
  divider's load cycle and the registered copy) and ``latency_cycles 17``. The score and divider unit benches
  pass.

Not run: the clock tree, routing, extraction, hold padding, DRC and the sign-off timing. Hold at the SRAM
inputs (-0.655 ns on ``B_BM`` with the ideal clock) is left to the hold padding after the clock tree.
