Run 17: release 1.0
===================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release`` and then ``make views check-pin-table`` ran in a fresh
clone of commit fe929e8, with an empty build folder and an empty HOME. The layout is that of commit a6e54a1
(fe929e8 changes only documents and the record), and the rebuilt DEF and GDS equal run 16's byte for byte.
The release compares every recorded figure with runs/signoff.csv of run 16, and all 17 held. .ci/run passed on
the same commit in 19 minutes.

.. code-block:: text

   own check routed-timing: PASS
   own check routed-clock-tree: PASS
   own check scan-shift: PASS
   own check reset-x: PASS
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS edelweiss_mfd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   model timing: PASS slow, 293 ports compared, each within 0.010 ns or its own bound
   model timing: PASS fast, 293 ports compared, each within 0.010 ns or its own bound
   pin table: doc/pins.rst is current

The figures equal run 16's: setup +0.322 ns, hold +0.056 ns, power 75.6 mW, 534,212 cycles a tile and 17
cycles of latency. ``make views`` built and checked every hand-off view:

.. code-block:: text

   views: 145021 build/views/edelweiss_mfd.lef
   views: 8459564 build/views/edelweiss_mfd.v
   views: 970874 build/views/edelweiss_mfd_slow_1p08V_125C.lib
   views: 979065 build/views/edelweiss_mfd_fast_1p32V_m40C.lib
   views: 126470 build/views/edelweiss_mfd_func.sdc
   views: 126388 build/views/edelweiss_mfd_shift.sdc
   views: 79385917 build/views/edelweiss_mfd_max.spef
   views: 79385917 build/views/edelweiss_mfd_min.spef
   views: 79385914 build/views/edelweiss_mfd_typ.spef
   views: 17460 build/views/edelweiss_mfd_stages.rpt

Not run: the kit's extra DRC rules and its density rules, which a release of over 10,000 cells leaves out.
