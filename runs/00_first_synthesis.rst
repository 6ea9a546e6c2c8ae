Run 00: first synthesis of the full design
==========================================

The first complete top, with every unit at the mission's size (eight lanes, eight banks, the whole FP32 unit),
was synthesized at the slow corner with the functional constraints, before any layout. The RTL was the first
state that elaborated, a little before commit ee18166.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Run 00
   * - Cells
     - 32,400
     - 55,232
   * - Flip-flops
     - 4,300
     - 7,319
   * - Standard-cell area (um2)
     - about 560,000 before scan and repair
     - 807,984
   * - SRAM area (um2)
     - 770,133
     - 770,133
   * - Worst slack, synthesis estimate (ns)
     -
     - -0.975, in the divider

The lanes came out at about 3,800 cells each against 2,500 in the first estimate, and the FP32 unit at about 7,900
against 6,000, so the specification's size estimate is corrected from this count. The size ceiling of the
specification, 64,000 cells with 1.5 times that allowed, is far away.

``LANES`` stays 8. With 7 or 6 lanes each lane would serve two classes in turn, so an iteration pass would
take 32 cycles per pixel and the four iteration passes of the workload alone about 524,000 cycles, which with
the other passes exceeds the tile time of 600,000 cycles. No smaller value keeps the tile-time target, so the
count does not change the lane count.

Later runs are counted from commit 25b1039 on: 54,460 cells, 6,901 flip-flops and 783,225 um2 after the stage
moves of runs 02 to 04.
