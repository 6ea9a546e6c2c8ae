Run 26: release of release 1.2
==============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release`` in a clean clone of commit cb2f5c5, which holds run 25's
record, with an empty home folder and an empty build folder. The make built release 1.0's layout from the tree and
releases 1.1 and 1.2 in their copies, and all three equalled their recorded hashes:

.. code-block:: text

   release 1.0: build/route/route.def: OK
   release 1.0: build/route/edelweiss_mfd.gds: OK
   release 1.1: build/route/route.def: OK
   release 1.1: build/route/edelweiss_mfd.gds: OK
   release 1.2: build/route/route.def: OK
   release 1.2: build/route/edelweiss_mfd.gds: OK
   own check routed-timing: PASS
   own check routed-clock-tree: PASS
   own check scan-shift: PASS
   own check reset-x: PASS
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edelweiss_mfd: 31 passed; not applicable: rebuilt, levels, faults
   signoff: exit 0 after 1888 s, SIGNOFF PASS

In the same clone, ``make views check-pin-table check-spare-table check-eco-patch RELEASE=1.2`` passed (every view
built and checked, doc/pins.rst and doc/spares.rst current, eco/release-1.2/cause_bit.eco equal to a fresh
derivation), and so did ``make check-spare-map RELEASE=1.2`` and ``make check-eco-patch RELEASE=1.1``. The same
targets with ``RELEASE=1.1`` stopped at ``check-pin-table``, as they must: doc/pins.rst is generated from release
1.2's DEF, whose hash it names.

``.ci/run`` passed in another clean clone of cb2f5c5 in 22 min 37 s, with all eight steps passed, while this run
shared the machine. Its first run, on commit dffb275, failed the formal step in release 1.2's copy: the harnesses
did not declare the new ``error_cause`` port and one mutant's line had moved. eco/release-1.2/formal.patch fixed it.
