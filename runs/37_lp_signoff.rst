Run 37: release 2.1 signed off with the record
==============================================

``make signoff RELEASE=2.1`` with ``--record`` ran in a tree exported without .git from commit edbac36, with an
empty build folder and an empty home folder, in 42 minutes on eight jobs. It built releases 1.0 to 2.0 from the
tree and their patch sets, each equal to its recorded DEF and GDS, and release 2.1 from its own synthesis. Every
own check passed, and sign-off ended ``SIGNOFF PASS`` with 30 checks passed, ``frozen`` among them (ports, pins,
pin order and outline of release 2.0's routed DEF).

.. code-block:: text

   own check routed-timing: PASS
   own check routed-clock-tree: PASS
   own check scan-shift: PASS
   own check reset-x: PASS
   own check power-grid: PASS
   own check gate-faults: PASS
   faults: 480 of 480 planted faults caught
   PASS  rtl          7 of 7 items passed, 1552 s
        note: not a full proof: 72 of 23676 compare points rest on 20000 random cycles (u_fp32.u_mul.fm1_product[10], ...)
   PASS  power        3 of 3 items passed
   SIGNOFF PASS edelweiss_mfd_150_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The layout is that of the second sign-off of run 36 with the input stream's band buffers as registers of their
own; its slack, clock tree and power came out the same to the picosecond and the tenth of a milliwatt. The working
tree's build of the same commit gave the same DEF and GDS (eco/release-2.1/layout.sha256), from which the
hand-off views, the pin table check, the grid checks, the spare table and the pictures were made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 32)
     - Release 2.1 (run 37)
   * - Setup, slow corner, ``func`` (sign-off; own on max RC)
     - +0.280 ns
     - +0.305 ns; +0.305 ns
   * - Hold, fast / slow corner (sign-off; own fast on min RC)
     - +0.074 / +0.196 ns
     - +0.059 / +0.095 ns; +0.059 ns
   * - Scan shift, setup / hold
     - +17.486 / +0.074 ns
     - +17.282 / +0.059 ns
   * - Clock insertion / skew, own, slow corner, max RC
     - 2.211 / 0.249 ns
     - 2.122 / 0.246 ns
   * - Worst clock slew at a register, typical corner
     - within 150 ps
     - 108 ps
   * - Tightest stage; stages within 1.5 ns
     - 0.280 ns; 45 of 45
     - 0.305 ns; 45 of 45
   * - Power at the workload, typical, 150 MHz
     - 78.0 mW
     - 56.4 mW
   * - Clock / registers / other logic / SRAMs
     - 21.8 / 38.3 / 14.3 / 3.6 mW
     - 16.9 / 21.9 / 13.9 / 3.6 mW
   * - Workload energy
     - 278 uJ
     - 201 uJ
   * - Static IR drop, worst rail
     - 4.97 mV (0.414%)
     - 3.77 mV (0.314%)
   * - Logic cells after synthesis (goal 64,000)
     - 50,933
     - 44,187
   * - Delay cells for hold
     - 1,303
     - 1,246
   * - Coverage, lines / branches
     - 98.3 / 97.6%
     - 98.3 / 97.6%
   * - Mutants, all / control
     - 26 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - Latency; workload tile
     - 17 cycles; 534,212 cycles
     - 17 cycles; 534,212 cycles

The logic cells fell by 6,746 because a gated register needs no hold multiplexer in front of it. Hold got 15 ps
tighter at the fast corner (``la_a_address`` of lane 7 into its SRAM, as in release 2.0 the SRAM inputs set the
fast hold) and needed 57 fewer delay cells, so gating left the port and BIST registers' hold as it was (review
finding P5). The power table of this run, by group, unit and register group, is in the specification's section
on release 2.1 (``scripts/power_table.py`` on this run's sign-off folder).

Not run here: the release run from a clean clone, and release 2.0's and release 1.2's sign-offs in it (runs/38).
