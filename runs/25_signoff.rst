Run 25: sign-off of release 1.2
===============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` in a tree exported from commit dffb275 without .git
(git archive), with an empty home folder and an empty build folder. The one make built release 1.0's layout from
the tree, release 1.1's and release 1.2's in their copies, checked all three against their recorded hashes, ran
the own checks on release 1.2 and signed it off. It took 38 minutes, 30.5 of them in ``signoff run``.

.. code-block:: text

   release 1.0: build/route/route.def: OK
   release 1.0: build/route/edelweiss_mfd.gds: OK
   release 1.1: build/route/route.def: OK
   release 1.1: build/route/edelweiss_mfd.gds: OK
   metal eco: mapping spare_map.txt applied, 11 spares taken, 11 new nets, 32 nets touched, 2 left without loads
   metal eco: 190839 cells, none added, removed, moved, resized or turned
   metal eco: after, slow corner on max RC, setup slack 0.308 ns
   metal eco: after, fast corner on min RC, hold slack 0.052 ns
   release 1.2: build/route/route.def: OK
   release 1.2: build/route/edelweiss_mfd.gds: OK
   own check routed-timing: PASS
   own check routed-clock-tree: PASS
   own check scan-shift: PASS
   own check reset-x: PASS
   PASS  frozen       12 of 12 items passed, 613 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          7 of 7 items passed, 1816 s
           note: not a full proof: 56 of 23271 compare points rest on 20000 random cycles
           (u_fp32.u_mul.fm1_product[10], ...)
   SIGNOFF PASS edelweiss_mfd: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Release 1.2 (run 25)
   * - Cells added / removed / resized / moved (``frozen``)
     - 1,276 / 1 / 0 / 0
     - 0 / 0 / 0 / 0
   * - Nets rerouted (``frozen``)
     - 982
     - 37
   * - Setup / hold, sign-off
     - +0.322 / +0.056 ns
     - +0.322 / +0.056 ns
   * - Setup / hold, own, slow on max RC / fast on min RC
     - +0.322 / +0.056 ns
     - +0.322 / +0.056 ns
   * - Insertion / skew, own, slow corner on max RC
     - 2.181 / 0.273 ns
     - 2.182 / 0.273 ns
   * - Stages within 1.5 ns of the tightest
     - 45 of 45
     - 45 of 45
   * - Registers, synthesized cells
     - 6,901, 54,490
     - 6,902, 54,855 (the new synthesis; the layout keeps release 1.1's cells)
   * - Scan chains
     - 8, 862 to 864
     - 8, chain 4 one longer (864)
   * - IR drop, power, utilization
     - 0.42%, 75.6 mW, 53.5%
     - 0.42%, 75.6 mW, 53.5%
   * - Latency, tile time
     - 17, 534,212 cycles
     - 17, 534,212 cycles

The rtl check rests 56 of 23,271 compare points (FP32 product bits) on random cycles, against 57 of 23,265 in
release 1.1. runs/signoff.csv was written by this run and is committed with it. The record of the older
configurations (edelweiss_mfd_1_0, edelweiss_mfd_1_1) was not made. The export was taken before the formal patch
of release 1.2 was committed; that patch touches only the formal harnesses of the copy, which no layout stage and
no sign-off check reads.
