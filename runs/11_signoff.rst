Run 11: sign-off passes
=======================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` rebuilt the layout from the placement of commit
28e20b9 (the fixes of run 10: buffered ports, balance buffers in front of the tree roots, the tree builder under
a fanout limit of 8, strap pairs off the inner passages, the timing ECO and the repair of hold in scan shift),
ran the own checks, and ran ``signoff run`` in full in 30 minutes on eight cores. The configuration was that of
commit 457bb27, which adds only the outline goal to that of 28e20b9.

.. code-block:: text

   own check routed-timing: PASS        (45 of 45 stages in the band, tightest at 0.113 ns)
   own check routed-clock-tree: PASS    (insertion delay 2.651 ns, skew 0.339 ns)
   own check scan-shift: PASS           (8 chains of 862 and 863 flops)
   own check reset-x: PASS
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS edelweiss_mfd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Setup slack, slow corner, ``func``
     - -0.002 ns
     - +0.068 ns
   * - Hold slack, fast corner, ``func`` / ``shift``
     - +0.022 / +0.022 ns
     - +0.084 / +0.084 ns
   * - Clock latency / skew (sign-off, slow corner)
     - 2.446 / 0.328 ns
     - 2.543 / 0.406 ns
   * - Fanout over 8
     - 3 pins
     - none
   * - Ports without a buffer
     - 54
     - none
   * - Cell area / utilization
     - 1,014,253 um2 / 53.2%
     - 1,030,610 um2 / 53.6%
   * - IR drop
     - 1.16 mV (0.10%)
     - 1.22 mV (0.10%)
   * - Power at the workload
     - 80.2 mW
     - 81.2 mW
   * - Mutants caught, all / control
     - 90% / 80%
     - 87% (26 of 30) / 80% (16 of 20)

The global route leaves 19 single tracks over capacity to the detailed router, which ends with no violation.
The hold repair in scan shift added 1,276 delay cells for 29 paths under the margin.

Not checked here: the kit's extra DRC rules (left out as at a release of over 10,000 cells), the density rules
(no metal fill is drawn), and IR drop with a package or pad model (the check is static with ideal supplies at
the TopMetal1 pins). One mutant that was not among run 10's survivors, a register of the FP32 sequencer without
reset (survivor 5), counted as a survivor here, because its equivalence proof ended at the CPU-time limit with
an empty log (mutants/proofs/proof5.log of the report folder); run 10 proved two mutants equivalent, this run one.

The same ``make signoff`` in a fresh clone of commit a8268e6 (whose layout scripts equal those of 28e20b9),
with an empty HOME, rebuilt synthesis, placement, routing, GDS and views from the committed files alone. Its
routed DEF and GDS were byte for byte those of this run, and its sign-off ended ``SIGNOFF PASS`` with 30 checks
passed, the record check among them (all 17 figures within 2% of runs/signoff.csv), in 27 minutes.
