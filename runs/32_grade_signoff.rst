Run 32: the 150 MHz grade signed off with the record
===================================================

``make signoff RELEASE=2.0`` with ``--record`` ran in a tree exported without .git from commit 7bc2d90, with an
empty build folder and an empty home folder. It built releases 1.0, 1.1 and 1.2 from the tree and their patch
sets, each equal to its recorded DEF and GDS, and release 2.0 from its own synthesis, equal to
eco/release-2.0/layout.sha256. Every own check passed and sign-off ended ``SIGNOFF PASS`` with 30 checks passed,
``frozen`` among them (ports, pins, pin order and outline of release 1.2's routed DEF).

.. code-block:: text

   own check routed-timing: PASS
   own check routed-clock-tree: PASS
   own check scan-shift: PASS
   own check reset-x: PASS
   own check power-grid: PASS
   PASS  frozen       4 of 4 items passed, 569 s
   SIGNOFF PASS edelweiss_mfd_150: 30 passed; not applicable: rebuilt, levels, faults, record

The change from run 31 is the pin stage, which now takes every signal pin from release 1.2's routed DEF. The
placement moved with the pins, and the setup slack rose from +0.172 to +0.280 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 32
   * - Setup, slow corner, sign-off / own (max RC)
     - +0.172 / +0.171 ns
     - +0.280 / +0.280 ns
   * - Hold, fast corner, sign-off / own (min RC)
     - +0.079 / +0.079 ns
     - +0.074 / +0.074 ns
   * - Hold, slow corner
     - +0.238 ns
     - +0.196 ns
   * - Clock insertion / skew, own, slow corner on max RC
     - 2.266 / 0.255 ns
     - 2.211 / 0.249 ns
   * - Clock insertion / skew, own, fast corner on min RC
     - 1.001 / 0.116 ns
     - 0.958 / 0.131 ns
   * - Sign-off mean clock latency / skew, slow corner
     - 2.058 / 0.244 ns
     - 1.979 / 0.237 ns
   * - Stages within 1.5 ns of the tightest
     - 45 of 45, tightest 0.171 ns
     - 45 of 45, tightest 0.280 ns (``lb_`` of lane 3)
   * - Power at the workload, typical corner, 150 MHz
     - 79.0 mW
     - 78.0 mW
   * - Static IR drop, worst rail
     - 0.457%
     - 0.414% (4.97 mV)
   * - Logic cells after synthesis (goal at most 64,000)
     - 50,933
     - 50,933
   * - Utilization
     - 53.7%
     - 53.6% (1,029,111 um2 of cells, 770,133 um2 of SRAM)
   * - Coverage, lines / branches (locked at 98.0 / 97.0%)
     - 98.3 / 97.6%
     - 98.3 / 97.6%
   * - Mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - Latency, tile time
     - 17 cycles, 534,212 cycles
     - 17 cycles, 534,212 cycles
   * - Power grid against release 1.2's
     - 18,553 shapes equal
     - 18,553 shapes equal

Sign-off's ``rtl`` check rests 56 of 23,271 compare points, the FP32 multiplier's product bits, on 20,000 random
cycles, as in release 1.2. Each bank's capture flops see the clock between 0.018 ns before and 0.093 ns after
their SRAM at the slow corner on max RC. runs/signoff.csv now holds the grade's recorded figures, and the rows of
the other configurations are unchanged.
