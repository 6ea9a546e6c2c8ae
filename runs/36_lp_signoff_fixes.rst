Run 36: release 2.1's first sign-offs, clock slew and the rtl check
===================================================================

``make signoff RELEASE=2.1`` ran twice in the working tree on the layout of run 35 and then on the layout with leaf
buffers. Neither run had a record yet, so both were bound to end without ``SIGNOFF PASS``; they were run to find
what else fails.

First sign-off: clock slew
--------------------------

Every own check passed, and sign-off's ``clocks`` check failed at the typical corner in both modes:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 444 s
        fail slew/func/typ_1p20V_25C: 355.44 ps (at most 150), u_axis_in.post_pixel[124]$_DFF_P_/CLK; 1238 of 7038 pins over

Cause: each gate copy of run 35 drives its eight registers itself, and the scan clock gate has a drive of one.
Its Liberty gives 105 ps of output slew into 23 fF and 167 ps into 39 fF, and eight clock pins take 23.5 fF before
any wire. The registers of a group are placed by their data, not by their gate, so the half-perimeter of a group
and its gate was 40 to 100 um for 446 of the 586 gates, and over 100 um for 110 of them. The run was stopped once
the power (57.9 mW) and the clock check had been read.

Fix: a ``buf_4`` beside each gate copy drives its eight registers, and the gate drives the buffer's input alone
(``gate_leaf_buffer``). The buffer switches only while its gate is open. A smaller group would have needed about
twice the gates, each clocked in every cycle. With the buffers, one vertical gcell edge in the inner passage at
bank 2's southeast corner came one track over capacity at global route (capacity 20, usage 21), where run 31 had
found the same corners the most crowded; the Metal2 cut of the global router went from 0.2 to 0.15 for release
2.1, since the passage holds no cells whose pins need the tracks kept back. That was checked at global route
(no edge over) before the layout was routed.

Second sign-off: rtl
--------------------

The second run passed 29 checks, ``clocks`` among them (worst clock slew 108 ps), and failed ``rtl`` and
``record``. The record was expected to fail. Its own check ``gate-faults`` failed because the run's copy of the
tree was taken while that check was being added, without scripts/gate_faults.py; the record run gives its verdict.
The rtl check could not read the RTL:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 208 s
     run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
     build/release/2.1/src/rtl/bank.sv:127: ERROR: syntax error, unexpected '@'

Cause: the input stream's fifteen band buffers were one array, each entry written in its own generate block under
its own gated clock, and the SystemVerilog reader left that array as a memory with fifteen write ports, which the
check cannot model. Its fallback reader does not take the banks' assertions. The same read with the memory
listed (``select t:$mem*``) named ``u_axis_in.buffer`` alone.

Fix: each band's buffer is a register of its own inside its generate entry, read through the array (commit
990b1d0), as the lanes' centroids already were. No function changed, and the same read then found no memory.

Figures of the second sign-off
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 32)
     - Run 35, first sign-off
     - With leaf buffers
   * - Setup, slow corner
     - +0.280 ns
     - +0.291 ns (own)
     - +0.305 ns
   * - Hold, fast corner
     - +0.074 ns
     - +0.060 ns (own)
     - +0.059 ns
   * - Clock insertion / skew, own, slow corner, max RC
     - 2.211 / 0.249 ns
     - 2.269 / 0.344 ns
     - 2.122 / 0.246 ns
   * - Worst clock slew at a register, typical corner
     - within 150 ps
     - 355 ps
     - 108 ps
   * - Power at the workload (clock / registers)
     - 78.0 mW (21.8 / 38.3)
     - 57.9 mW (18.5 / 21.9)
     - 56.4 mW (16.9 / 21.9)
   * - Delay cells for hold
     - 1,303
     - not counted
     - 1,246
   * - IR drop, worst rail
     - 0.414%
     - not run
     - 0.314%

The leaf buffers took 1.5 mW off the clock network, because the gate copies now drive one buffer input instead
of eight clock pins and their wires. The workload energy is 201 uJ against release 2.0's 278 uJ.
