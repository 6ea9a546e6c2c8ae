Run 33: the 150 MHz grade released, release 1.2 signed off again, CI
====================================================================

Release
-------

In a clean clone of commit ba93834, which holds run 32's record, with an empty build folder and an empty home
folder, ``make signoff RELEASE=2.0 SIGNOFF_OPTIONS=--release`` built releases 1.0, 1.1, 1.2 and 2.0 from the tree
and their patch sets, each equal to its recorded DEF and GDS, passed every own check and ended ``SIGNOFF PASS``
with 31 checks passed, the record among them with all 17 recorded figures held:

.. code-block:: text

   release 2.0: build/route/route.def: OK
   release 2.0: build/route/edelweiss_mfd.gds: OK
   PASS  frozen       4 of 4 items passed, 516 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edelweiss_mfd_150: 31 passed; not applicable: rebuilt, levels, faults
   signoff: exit 0 after 1881 s, SIGNOFF PASS

In the same clone ``make views check-pin-table power-grid grid-faults RELEASE=2.0`` built and checked every
hand-off view of the grade (netlist, LEF, SDC of each mode, Liberty at both corners with the model check within
10 ps on 293 ports, SPEF at each corner, stage report), found its pins, layers, positions, supply pins and die equal
to doc/pins.rst, its supply grid equal to release 1.2's, and every grid fault caught.

Release 1.2 in the same clone
-----------------------------

In the same clone, after the release run, ``make signoff`` without a variable signed off release 1.2 with its own
configuration: every own check passed and sign-off ended ``SIGNOFF PASS`` with 31 checks passed, its record of run
25 held (17 of 17) and ``frozen`` held against release 1.1's DEF. Release 1.2's layout is unchanged, so its hashes
held too.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 464 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edelweiss_mfd: 31 passed; not applicable: rebuilt, levels, faults
   signoff: exit 0 after 1704 s, SIGNOFF PASS

CI
--

.ci/run passed on commit 7e12c98 in a clean clone, 11 steps in 1,571 s (26.2 minutes), on a machine that ran the
release sign-off above with eight jobs at the same time. It passed again on commit 09e53b8, which changed documents
alone, in 1,381 s (23.0 minutes) with nothing else running. The steps of the first run:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - sources, model, cases
     - 2, 2, 15
   * - formal (proofs in the grade's copy)
     - 99
   * - unit benches, FP32 unit benches
     - 70, 83
   * - capture mutants (13 of 13 caught)
     - 152
   * - bench, coverage and mutants of the grade (locked bench)
     - 548
   * - bench of release 1.2's frozen sources, alone
     - 51
   * - release 1.2's layout from the tree, checked against its hashes
     - 282
   * - the grade's flow through placement, constraint check, equivalence, early sign-off, gate-level scan and
       reset simulations and their faults
     - 267

The first CI run of the grade failed at its pin stage, because CI did not build release 1.2's layout, whose DEF
gives the grade its pins; release 1.2's layout is now built first. The flag and cause mutants of releases 1.1 and
1.2, whose sources are frozen, and the tree's own flow step through the early sign-off were dropped for time; the
releases' runs (runs 21 and 26) hold them, and release 1.2's layout is still built and compared with its hashes.
The bench's runs take as long as release 1.2's, since the FP32 sequence kept its cycles.
