Run 43: release 3.0 from a clean clone
======================================

Release 3.0 is commit 09f67b1, which holds run 42's record, its layout's hashes and its pin and spare tables. In a
clean clone of 09f67b1, with an empty home folder and its build folder empty:

- ``make signoff RELEASE=3.0 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release`` built all six releases equal to their
  hashes (eco/release-1.0 to eco/release-3.0, layout.sha256), passed every own check (routed-timing,
  routed-clock-tree, scan-shift, reset-x, utilization, pin-order, gate-faults) and ended ``SIGNOFF PASS
  edelweiss_mfd_150_compact: 31 passed; not applicable: rebuilt, levels, faults``, with all 17 recorded figures
  held.
- Once the layouts were built, ``make signoff RELEASE=2.1 SIGNOFF_JOBS=4`` and ``make signoff SIGNOFF_JOBS=4``
  (release 1.2) ran in the same clone beside it. Both passed every own check and ended ``SIGNOFF PASS``, 31 checks
  passed each, with their records held (17 of 17). Release 1.2's ``rtl`` check leaves 72 of 23,676 compare points
  on 20,000 random cycles, as noted before.
- ``make views check-pin-table check-spare-table utilization-faults pin-order-faults RELEASE=3.0`` then built the
  hand-off views of the released layout (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at each
  corner, SDC of each mode, per-stage slack report), whose constraint checks and model timing checks passed at
  both corners (293 ports, each within 0.010 ns or its own bound); doc/pins_3_0.rst and doc/spares_3_0.rst are
  current; the utilization check failed on the die 4% wider (52.28%, aspect 1.663) and on 15% more logic cells
  (55.88%), and the pin-order check on ``s_axis_tlast`` and ``s_axis_tready`` swapped, as they must.

.. code-block:: text

   release 3.0: build/route/route.def: OK
   release 3.0: build/route/edelweiss_mfd.gds: OK
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edelweiss_mfd_150_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS edelweiss_mfd_150_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS edelweiss_mfd: 31 passed; not applicable: rebuilt, levels, faults

The three sign-offs shared the machine, so their times (release 3.0's about 24 minutes, 2.1's and 1.2's about 38)
are not those of a quiet machine.

.ci/run then passed on b01c1f7, which adds this record to the release, in 1,042 s (17.4 minutes) on an otherwise
idle machine, under the 40 minutes asked, with every step's time:

.. code-block:: text

   sources 2 s, model 1 s, cases 9 s, formal 127 s, units 50 s, fp32_units 50 s, gates 126 s, mutants 102 s,
   bench_3.0 356 s, bench_2.1 47 s, flow_3.0 172 s; 11 passed, 0 failed in 1042 s

