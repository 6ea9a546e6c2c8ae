Run 18: bench of the score-clamped flag
=======================================

Release 1.1 adds the score-clamped flag in bit 29 of the result word (interface specification, Result word and
Score). The model sets it when floor(acc * 2^(E + 16)) lies below -2^23 or above 2^23 - 1 on a valid class, and
the case files carry it. The bench compares every result word with its case file in all 32 bits, so every run
checks the flag. Two existing cases change with the model: extremes gains the flag on 64 words and
large_weights on 10.

Three new cases come from the generator. In clamp_bounds (95 pixels, P = 0) class 3 is valid with E = -18, and
twelve of its pixels lie along the target offset, at 128 and 192 times it. They come in pairs whose covariance
words do not depend on their offsets of 0 to 7 from the line, and these offsets are chosen so that pixels
score exactly 2^23 - 1 and -2^23 (flag clear) and exactly 2^23 and -2^23 - 1 before the clamp (flag set). Class 4,
next to it, is invalid with three pixels. clamp_invalid holds the same pixels with the target on class 3's
centroid, which makes class 3 invalid, and ``test=special`` runs it right after clamp_bounds, so that the class
still holds weights that would clamp its pixels. err_after_clamp cuts the scoring pass of clamp_bounds by a
misplaced TLAST on the pixel after a clamped one, so the error word follows a flagged word. ``test=special``
runs the two tiles back to back without backpressure, with the latency check, and again with backpressure.
``test=errors`` runs the stream. No run was added, and the nine runs took 26.8 s in Verilator (limit 40 s).

Release 1.0 against the new RTL
-------------------------------

``signoff run signoff/edelweiss_mfd.toml --only design,bench`` ran in the working tree, and ``--only bench`` ran
in a copy of the tree with the RTL files of commit fe929e8. The release 1.0 score unit never sets bit 29:

.. code-block:: text

   FAIL  bench        10 of 12 items passed, 40 s
           fail run/test=errors,seed=4: ... [err_after_clamp]: err_after_clamp word 1: expected 237fffff last 0, got 037fffff last 0
           fail run/test=special,seed=7: ... [extremes]: tile 2 (extremes) word 8: expected 207fffff last 0, got 007fffff last 0

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        12 of 12 items passed, 41 s

Before the case files were regenerated, the new RTL failed the same way in reverse (extremes word 8: expected
007fffff, got 207fffff).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 RTL (fe929e8)
     - RTL with the flag
   * - ``test=workload``, ``test=random`` (3), ``test=resets`` (2), ``test=bist``
     - pass
     - pass
   * - ``test=errors``
     - FAIL at err_after_clamp
     - pass
   * - ``test=special``
     - FAIL at extremes, stopped after 25 errors
     - pass, 25 tiles, clamp_bounds with 6 flagged words
   * - Simulation time of the nine runs
     - 23.4 s (two runs cut short)
     - 26.8 s

The release 1.0 run of ``test=special`` stops in extremes, before the new tiles, so they were not seen to fail
there. Their own failures show below, on the flag mutants.

Model and unit bench
--------------------

tests/test_model.py gains a test of the flag at both bounds, with a floored negative score, far beyond the
bounds, and on an invalid class (12 tests pass). It failed on a copy of the model that takes the flag after the
clamp (``FAIL test_clamp_flag: ([1024, 0, 0], '0x7fffff')``) and on one that flags the bounds themselves
(``([1024, 1, 0], '0x207fffff')``). The score unit bench expects the flag, and adds sums at both ends of the
floor's range on either side of both bounds, at shifts 0, -1, -3 and 2, in valid and invalid classes, and the
error word after a clamped score. It passes with 100,386 checks, and on the release 1.0 score unit it stops at
the first clamp: ``sum 6737248, exponent -12: word 007fffff, expected 207fffff``.

Flag mutants
------------

``make flag-mutants`` runs tests/flag_mutants.py. It runs ``test=errors`` and ``test=special`` of design.json in
the simulator on an unchanged copy of the RTL, where both must pass, and then on each mutant of the flag logic
in rtl/score.sv until a run fails. All seven were caught in 2 min 28 s with 4 threads:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First failure
   * - ``high_missed``
     - Flag only on negative clamps
     - ``test=errors``, err_after_clamp word 1: expected 237fffff, got 037fffff
   * - ``low_missed``
     - Flag only on positive clamps
     - ``test=special``, extremes word 11: expected 20800000, got 00800000
   * - ``on_top_bound``
     - Flag also on a score of exactly 2^23 - 1
     - ``test=special``, clamp_bounds word 87: expected 037fffff, got 237fffff
   * - ``on_bottom_bound``
     - Flag also on a score of exactly -2^23
     - ``test=special``, clamp_bounds word 30: expected 03800000, got 23800000
   * - ``bit_stuck``
     - Bit 29 of the result register held at 0
     - ``test=errors``, err_after_clamp word 1: expected 237fffff, got 037fffff
   * - ``invalid_kept``
     - Flag not cleared on an invalid class
     - ``test=errors``, err_tlast_misplaced word 1: expected 08000000, got 28000000
   * - ``error_word``
     - Error word carries the flag
     - ``test=errors``, err_tlast_misplaced word 0: expected 10000000, got 30000000

The last two are also caught by older cases, because an invalid class keeps the exponent and weights of an
earlier tile and the sum register keeps the last pixel's sum. A bench run of the two clamp tiles alone caught
the first six, ``invalid_kept`` in clamp_invalid (word 1: expected 0b000000, got 2b000000), and
``error_word`` also fails at err_after_clamp word 2. The score unit bench caught all seven.

The script was seen to fail on a mutant that changes nothing, given on the command line:

.. code-block:: text

   make flag-mutants FLAG_MUTANTS_OPTIONS='--only noop --add noop "assign clamp_flag" "assign clamp_flag"'
   flag-mutants: noop: note: the replacement equals the text it replaces
   flag-mutants: noop: run test=errors,seed=4: pass after 13 s
   flag-mutants: noop: run test=special,seed=7: pass after 21 s
   flag-mutants: noop             survived
   flag-mutants: 0 of 1 caught, 1 survived, 0 not run to a verdict
   flag-mutants: FAIL

It exits with 1. A mutant that does not build (``the bench did not start (exit 1)``) and one whose text is not
in the file are reported as not run to a verdict, and also fail the script.

Coverage and sign-off mutants
-----------------------------

``signoff run signoff/edelweiss_mfd.toml --only coverage,mutants -j 4`` on the new RTL passed in 12 minutes with
the figures of run 16: 98.26% of lines and 97.61% of branches, 26 of 30 mutants over all modules and 16 of 20 in
control logic. The survivors are the same eight as in run 16. Two drawn mutants fell in the score unit
(``push_data`` without reset, and the class register's enable held at 1), and both were proved equivalent.

Not checked: the gate-level simulations and the layout, which this run does not touch.
