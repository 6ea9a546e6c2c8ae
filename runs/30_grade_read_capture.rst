Run 30: read capture at the SRAM output pins
============================================

Cause
-----

Run 29 left the bank read capture with 0.116 ns at placement and 0.064 ns at global route. The SRAM's
clock-to-output, 5.25 to 5.39 ns at the slow corner before derate, leaves about 0.7 ns of the 6.666 ns cycle for
the capture, and run 29 spent it on three things the design can avoid: the enable gate (an a21o, 0.183 ns) that
held the register between reads, two inverters (0.161 ns) that drove the SRAM output across the inner passage,
and the load of that wire on the macro's output. The placer had put the capture flops in the centre strip, near
the FP32 unit's read bus and the BIST port, which read them.

Change
------

RTL (eco/release-2.0/rtl.patch): each bank port's capture register is clocked through its own clock gate, which
opens in the cycle after a read of that port (and in reset, as the lane gates do), and loads the SRAM output with
nothing in between. The register still holds its word until the port's next read, which matters because the
macro's datasheet does not promise the output after a cycle without a read. The gate's test enable is
``scan_en``, so the capture registers shift in scan. This adds 16 clock gates and removes 512 enable gates.

Layout (flow/capture_at_pins.tcl, grade setting ``capture_at_pins``): after global placement each capture flop is
moved to the row just outside its bank's halo, under its DOUT pin, and each capture clock gate to the middle of its
flops. Legalization settles them in the nearest free sites. The flops stay two gcells clear of the bank corners.

The clock trunk fed every clock gate from one node a band, each node with a fanout of at most eight. With 25
gates the first clock tree stage stopped (``no trunk node has room for lane_bank[2].u_lane_cg.u_icg``), so the
grade has two nodes a band (setting ``trunk_nodes_per_band``).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
   * - Worst setup at placement
     - +0.114 ns
     - +0.209 ns
   * - ``lr_`` at placement, worst lane
     - +0.116 ns
     - +0.576 ns
   * - Read capture path
     - DOUT, inv_8, inv_16, a21o_2, flop in the strip
     - DOUT straight into the flop at the pin
   * - Setup / fast hold at global route, before repair
     - -0.039 / -0.030 ns
     - +0.033 / -0.004 ns
   * - Gcell edges over capacity
     - 1
     - 1, then 3 with the flops kept off the bank corners

The SRAM clock pins hang on the ungated tree, as in release 1.2, and the capture flops on their gated branches
beside them. Run 32 gives the arrivals of both on the routed layout.

The global route overflow stayed at the inner corners of the banks, where each column's wires turn into the
passage. Run 31 takes it up.
