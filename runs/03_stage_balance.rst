Run 03: multiplier levels into lm1, and three long paths cut
==============================================================

After run 02 the ``lm1_`` stage held only the Booth recode, the partial products and two carry-save levels,
and it kept up to 2.7 ns of slack while the other lane stages kept 0.5 to 1 ns. Four placements followed, each
with ``repair_timing -setup`` at placement and each also placed without it, to see what the RTL alone leaves.

Steps
-----

``03_lm1_three_levels``
  ``lm1_`` takes the third carry-save level and registers three rows instead of four. Without setup repair the
  worst path (-1.077 ns) ran from ``u_axis_in.post_half``, which selected one of two pixel buffers for all
  192 bits that every lane reads. Its buffer tree took 1.7 ns before the lanes' 24-bit band-sum add.
  ``axis_in`` now collects bands 0 to 14 and loads the whole pixel into ``post_pixel`` with band 15, so the
  lanes read a register (372 flops instead of 384).

``03_pixel_register``
  Without setup repair the worst slack was +0.172 ns. With it, ``lm1_`` of lane 3 (1.93 ns) lay 1.65 ns above
  the tightest stage.

``03_lm1_full_tree``
  ``lm1_`` takes the whole carry-save tree and registers the sum and carry rows (``lm1_sum``, ``lm1_carry``,
  60 flops a lane instead of 120). ``lm2_`` is the carry-propagate add alone. Without setup repair the worst
  path (-0.837 ns) copied an initial centroid from a bank through the central read select straight into every
  lane's write data, crossing the die twice. Cells of size 1 and 2 drove 0.17 to 0.27 pF on it.
  The sequencer now registers the copied word (``copy_value``) and writes it one cycle later, which makes the
  tile start one cycle longer.

``03_copy_register``
  Without setup repair the worst path (-1.090 ns) ran from ``u_argmin.class_valid`` to every lane, and 3.3 ns
  of inverters and buffers of size 1 and 2 passed before it reached one. Run 04 gives each lane its own copy.

Figures with setup repair
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - 03_lm1_three_levels
     - 03_pixel_register
     - 03_lm1_full_tree
     - 03_copy_register
   * - ``lb_``
     - 0.74 to 1.22
     - 0.56 to 0.94
     - 0.61 to 1.10
     - 0.76 to 1.27
   * - ``lm1_``
     - 1.34 to 2.00
     - 1.23 to 1.93
     - 1.03 to 1.64
     - 1.08 to 1.63
   * - ``lm2_``
     - 0.63 to 0.82
     - 0.41 to 0.60
     - 0.53 to 0.72
     - 0.63 to 0.75
   * - ``la_``
     - 0.59 to 0.68
     - 0.28 to 0.50
     - 0.50 to 0.57
     - 0.54 to 0.71
   * - ``lr_``
     - 0.61 to 0.74
     - 0.50 to 0.67
     - 0.53 to 0.64
     - 0.56 to 0.71
   * - Worst slack (ns)
     - 0.589
     - 0.277
     - 0.429
     - 0.540
   * - Worst slack without setup repair (ns)
     - -1.077
     - 0.172
     - -0.837
     - -1.090
   * - Stages in the 1.5 ns band
     - 45
     - 44
     - 45
     - 45

The worst slack without setup repair moves by more than 1 ns between placements of nearly the same netlist,
because each time a different long net is left with a small driver. It is a measure of the wires, not of the
stage cuts. The equivalence check of the ``03_lm1_three_levels`` placed netlist gave no proof. The
``lb_bands`` lookup read the pair table at a negative index for steps 0 to 2, so those register inputs were
undefined in the RTL. The index is now taken in five bits (run 04).
