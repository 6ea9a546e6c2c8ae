Run 05b: early sign-off on the placed design, and the platform abstracts
=========================================================================

``make early`` ran the early sign-off on build/pnr/place.def from commit 96d53b9 and stopped before any check,
because its reader could not load the DEF:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The layout read the kit's technology LEF from libs.ref, whose generated via rule for TopVia1 is named
viaTop1Array, and the power grid's TopMetal1 vias carry that name. The sign-off reads the technology and cell
abstracts of the kit's OpenROAD platform, in which the same rules are named viagen56 and viagen67. The layout
now reads those platform abstracts too (flow/kit.tcl), so that both sides know the same rule names.

After the change (commit 494a0f2, with the same RTL as run 04), ``make place early`` gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05b
   * - Early sign-off
     - could not read the DEF
     - SIGNOFF PARTIAL: lock, sdc (20 of 20), constrained (19 of 19), exceptions (3 of 3) pass
   * - Worst setup slack at placement (ns)
     - 0.340
     - 0.505
   * - Total negative slack (ns)
     - 0
     - 0
   * - Stages within 1.5 ns of the tightest
     - 45 of 45
     - 45 of 45, tightest lr_ of lane 3 at 0.505 ns

The early run notes that rst_n is timed by its set_max_delay alone, with no port budget, as intended. The slack
moved by 0.165 ns although the netlist is the same, because the placement differs once the grid's vias do;
placement runs at this size move by a few tenths of a nanosecond from such small changes (run 02).
