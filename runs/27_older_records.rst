Runs 27 and 28: records of the older releases' configurations
=============================================================

Each release has its own sign-off configuration since run 22, and runs/signoff.csv held a record for the newest
(edelweiss_mfd, release 1.2) alone, so ``make signoff RELEASE=1.1`` and ``RELEASE=1.0`` could not pass their record
check. Both ran, as run 27 (release 1.1) and run 28 (release 1.0), with ``SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` in the tree exported for run 25 (commit dffb275,
without .git), whose layouts of all three releases equal their recorded hashes. The configurations of releases 1.0
and 1.1 did not change after dffb275.

.. code-block:: text

   RELEASE=1.1: own checks PASS (4 of 4)
   SIGNOFF PASS edelweiss_mfd_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
     rtl: 57 of 23265 compare points rest on 20000 random cycles
   RELEASE=1.0: own checks PASS (4 of 4)
   SIGNOFF PASS edelweiss_mfd_1_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     rtl: 51 of 23265 compare points rest on 20000 random cycles

The figures equal those of runs 20 and 16 (setup +0.322 ns, hold +0.056 ns; synthesized cells 54,490 for release
1.1 and 54,452 for release 1.0). runs/signoff.csv now holds the three records, written by these runs and run 25; the
rows of edelweiss_mfd are run 25's, unchanged. No ``--release`` run was made of these two configurations: releases
1.0 and 1.1 stay released by runs 17 and 21.
