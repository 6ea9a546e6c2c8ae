Run 21: release 1.1
===================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release`` and then ``make views check-pin-table
check-spare-table check-eco-patch`` ran in a fresh clone of commit 082f89e, which holds run 20's record, with an
empty HOME. The first attempt was cut off by a session stop during the ``rtl`` check, after 27 checks had passed;
the run was started again in the same clone, whose build folder held only what that commit had built, and ran to
its end. The rebuilt release 1.0 matched its hashes, and the ECO'd DEF and GDS equal run 20's byte for byte
(DEF sha256 44cb9840..., GDS f0ebeddf...). The release compares every recorded figure with runs/signoff.csv of
run 20, and all 17 held.

.. code-block:: text

   own check routed-timing: PASS
   own check routed-clock-tree: PASS
   own check scan-shift: PASS
   own check reset-x: PASS
   PASS  frozen       7 of 7 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 57 of 23265 compare points rest on 20000 random cycles (u_fp32.u_mul.fm1_product[10], ...)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS edelweiss_mfd: 31 passed; not applicable: rebuilt, levels, faults
   model timing: PASS slow, 293 ports compared, each within 0.010 ns or its own bound
   model timing: PASS fast, 293 ports compared, each within 0.010 ns or its own bound
   pin table: doc/pins.rst is current
   spare table: doc/spares.rst is current
   eco patch: eco/clamp_flag.eco is current

The figures equal run 20's: setup +0.322 ns, hold +0.056 ns, power 75.6 mW, 534,212 cycles a tile and 17 cycles
of latency. .ci/run passed on the same commit in 19 minutes.

Not run: the kit's extra DRC rules and its density rules, which a release of over 10,000 cells leaves out.
