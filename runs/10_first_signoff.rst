Run 10: the first full sign-off
===============================

``make signoff`` ran on the routed layout of run 09 (the flow of commit 6c945dc, with DEF, GDS and views
written from the routed database), with the project's own checks first and then ``signoff run`` in full, in
both modes at the slow, typical and fast corners, in 34 minutes on eight cores.

The own checks all passed: routed timing and the stage report (45 of 45 stages in the band, tightest at
0.066 ns), the clock tree (insertion 2.569 ns, skew 0.264 ns), the scan shift through all eight chains of the
routed netlist, and the reset from an unknown state.

.. code-block:: text

   SIGNOFF FAIL edelweiss_mfd (not signed off): 23 passed; failed: equiv, rtl, structure, crossings, slack,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

The failing checks by class:

.. list-table::
   :header-rows: 1
   :widths: 18 45 37

   * - Check
     - What it found
     - Cause and fix
   * - equiv, rtl
     - ``scan_out`` and 6,881 of 6,901 register next states differ from the synthesized netlist (6,230 of
       6,343 from the RTL), and 12 SRAM BIST enable pins differ from the RTL
     - The scan flip-flops and chains that layout inserts were compared as function. Listed under
       ``[[inserted]]`` with ``scan_en`` held at 0 (commit 9710cce).
   * - structure
     - ``s_axis_tdata`` bits 15:12 are never read
     - The interface specification ignores them. Listed under ``[[allow]]`` with the reason.
   * - crossings
     - ``rst_n`` into the two-flop reset synchronizer has no entry
     - Listed as a reset crossing with its reason.
   * - slack
     - Setup at the slow corner in ``func``: -0.002 ns on one endpoint of 15,658, from a lane 1 read capture
       register to its accumulator
     - The own timing check reads typical RC, where this path had +0.066 ns. A timing ECO stage now repairs
       setup on the extracted wires with a margin of 0.10 ns for the slow corner's RC.
   * - electrical
     - Fanout of 38 and 14 on two clock balance buffers (limit 8), and 54 ports that meet logic with no
       buffer
     - Balance buffers now go in front of a tree root and keep its loads, the tree builder works under a
       fanout limit of 8, and every port gets a buffer (commit 4768165).
   * - record
     - runs/signoff.csv has no row
     - A run with ``--record`` writes it.

Passed: lock, design, size, bench (latency 17 cycles, workload tile 534,212 cycles), coverage (98.3% lines,
97.6% branches), mutants (90% over all, 80% in control), placement, grid, antenna, parasitics, corners, macros,
exceptions, clocks (clock-pin slew 59 ps), constrained, sdc, power (80.2 mW), routing, gate simulation, IR drop
(1.16 mV, 0.10%), DRC (no marker, the kit's extra rules left out as at a release, density not checked), LVS and
goals. Figures from the report: hold slack +0.022 ns (fast corner, both modes), clock latency 2.446 ns and skew
0.328 ns at the slow corner, utilization 53.2%, cell area 1,014,253 um2 and SRAM area 770,133 um2, die
2,331.84 x 1,466.64 um (3,419,970 um2).
