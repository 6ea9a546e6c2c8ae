Run 51: CI and the releases' hashes after the maintenance changes
=================================================================

.ci/run on a clean clone of 71f15d9, with an empty build folder and an empty home folder, passed 12 of 12 steps in
1,437 s (24.0 minutes) on an otherwise idle machine, but for a 19 s layout check that ran beside it at the start.
Against run 47's 1,120 s, the proofs step grew by the five new proofs of release 4.0 (``beat_slot`` alone takes
about 160 s), and the short source gap case was added.

.. code-block:: text

   == sources: pass after 3 s
   == model: pass after 1 s
   == cases: pass after 6 s
   == formal: pass after 376 s
   == units: pass after 74 s
   == fp32_units: pass after 49 s
   == gates: pass after 125 s
   == mutants: pass after 224 s
   == bench_4.0: pass after 383 s
   == gaps_4.0: pass after 5 s
   == bench_3.0: pass after 44 s
   == flow_4.0: pass after 147 s
   12 passed, 0 failed in 1437 s

In the clone of run 48, whose releases 1.0 to 4.0 had been rebuilt from an empty build folder at ec78f25, a pull to
71f15d9 and ``make -j2 release-layouts`` remade every release copy (its tree and release 4.0's proofs patch had
changed), reran no layout stage and found all seven releases' DEF and GDS equal to their hashes, in 19 s.
``signoff lock`` passed at 71f15d9 (0 of 45 locked files changed).
