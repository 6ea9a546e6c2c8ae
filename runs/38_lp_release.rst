Run 38: release 2.1 released from a clean clone
===============================================

``make signoff RELEASE=2.1 SIGNOFF_OPTIONS=--release`` ran in a clean clone of commit a43dd8a (run 37's record and
layout hashes, the release's documents and its proofs' patch) with an empty build folder and an empty home
folder. It built releases 1.0 to 2.1 from the tree and their patch sets, each equal to its recorded DEF and GDS,
every own check passed, ``gate-faults`` among them (480 of 480 faults caught), and sign-off ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edelweiss_mfd_150_lp: 31 passed; not applicable: rebuilt, levels, faults

The first attempt in that clone was stopped before its sign-off began, to add the proofs' patch, and started again
in a fresh clone of a43dd8a. Sign-off child processes of the stopped attempt, still running when the build folder
was emptied, wrote tracebacks into its sign-off folder, and the second attempt's sign-off refused that folder
(``holds files that signoff did not write``). The folder was removed and ``make signoff`` run again in the same
clone; it found the layouts, views and own-check inputs built and ran the own checks and the sign-off, which took
50 minutes beside the two runs below.

In the same clone, ``make signoff RELEASE=2.0`` and ``make signoff`` (release 1.2) each ended ``SIGNOFF PASS`` with
31 checks passed and all 17 recorded figures held, with every own check passed, in 62 minutes each while all three
ran together. ``make views check-pin-table grid-faults check-spare-table RELEASE=2.1`` then passed there: the
hand-off views built and checked, release 2.1's pins, layers, positions, supply pins and die equal to doc/pins.rst
(antenna data left out), the grid comparison failing on all seven faulty copies of release 2.0's DEF, and
doc/spares_2_1.rst current.

CI
--

.ci/run on commit 3e29b69 failed at ``formal`` (the proofs read the gated units without a clock gate model) and at
``flow_2.1`` (the floorplan check held release 2.1's smaller netlist to 54% of the frozen core). Both were fixed
(a43dd8a, 8f835d7). On 8f835d7 it passed all 12 steps in 3,211 s while the three sign-offs above ran on the same
machine; the bench of release 2.1 with coverage and mutants took 1,002 s of that. On the same commit, with
the machine otherwise idle, it passed all 12 steps in 1,775 s (29.6 minutes): sources 2 s, model 2 s, cases 14 s,
proofs 213 s, unit benches 71 s, FP32 units 75 s, gate check with its sample of faults 141 s, capture mutants
150 s, release 2.1's bench with coverage and mutants 476 s, release 2.0's bench 59 s, release 1.2's layouts 312 s,
release 2.1's flow through placement 260 s. That is over the 25 minutes that CI should take, and is listed as
open.

Not run: the older releases' own mutant targets (``make release-mutants``) and ``make proof-faults`` beyond the
two moved proofs, which are not in CI either.
