Run 47: release 4.0 from a clean clone
======================================

Release 4.0 is commit f7b484f, which holds run 46's record, its layout's hashes and its pin and spare tables. In a
clean clone of f7b484f, with an empty home folder and its build folder empty:

- ``make signoff RELEASE=4.0 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release`` built release 4.0's layout equal to its
  hashes (eco/release-4.0/layout.sha256; release 4.0 needs no earlier layout), passed every own check
  (routed-timing, routed-clock-tree, scan-shift, reset-x, utilization, pin-order, gate-faults) and ended ``SIGNOFF
  PASS edelweiss_mfd_150_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with all 17 recorded
  figures held, in 22.0 minutes.
- Once its layout was built, ``make signoff RELEASE=3.0 SIGNOFF_JOBS=4`` and then ``make signoff SIGNOFF_JOBS=4``
  (release 1.2) ran in the same clone beside it. Release 3.0's built releases 1.0 to 3.0 equal to their hashes;
  both passed every own check and ended ``SIGNOFF PASS``, 31 checks each, with their records held (17 of 17), in
  39.0 and 26.8 minutes with the machine shared.
- ``make views check-pin-table check-spare-table utilization-faults pin-order-faults RELEASE=4.0`` then built the
  hand-off views of the released layout (GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at each
  corner, SDC of each mode, per-stage slack report); the constraint checks passed on both modes at both corners
  and the model timing checks at both corners (186 ports, each within 0.010 ns or its own bound); doc/pins_4_0.rst
  and doc/spares_4_0.rst are current; the utilization check failed on the die 4% wider (51.99%, aspect 1.662) and
  on 15% more logic cells (56.07%), and the pin-order check on ``s_axis_tlast`` and ``s_axis_tready`` swapped, as
  they must.

.. code-block:: text

   release 4.0: build/route/route.def: OK
   release 4.0: build/route/edelweiss_mfd.gds: OK
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edelweiss_mfd_150_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS edelweiss_mfd_150_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS edelweiss_mfd: 31 passed; not applicable: rebuilt, levels, faults

CI (.ci/run: release 4.0's sources, model, cases, proofs, unit and FP32 unit benches, gate sample, capture and
schedule mutants, its bench with coverage and mutants, release 3.0's bench on its frozen sources, and release 4.0's
flow through placement with its floorplan, constraint and equivalence checks) passed on 49a3541 from a clean clone
with an empty home folder, 11 of 11 steps in 1,120 s (18.7 minutes) on an otherwise idle machine. The longest
steps were release 4.0's bench with coverage and mutants (354 s), the mutant runs (208 s), the proofs (140 s) and
the flow (137 s). The commits after it change documents only.
