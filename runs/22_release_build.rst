Run 22: releases built from the frozen tree and patch sets
=========================================================

Release 1.1 had edited rtl/score.sv, the model, the bench and the cases in place, and rebuilt release 1.0 from the
repository's history with git archive. A tree without history built neither release. rtl/, model/, tb/ and tests/
now stand as release 1.0 froze them (commit fe929e8), and release 1.1's change is the patch set eco/release-1.1
(rtl, model, tb and tests), which make applies with ``patch -p1 --fuzz=0`` to a copy of the tree under
build/release/1.1/src. A hunk that does not apply exactly, or only at an offset, stops the build with the patch's
name. The tree's own build is release 1.0's layout, and release 1.1's layout is made by the copy's own make with
the functional ECO on it. Both are compared with recorded hashes of their routed DEF and GDS.

Runs, in a copy of the work tree exported without .git, with an empty home folder:

.. code-block:: text

   release 1.0: build/route/route.def: OK
   release 1.0: build/route/edelweiss_mfd.gds: OK
   release 1.1: build/route/route.def: OK
   release 1.1: build/route/edelweiss_mfd.gds: OK

The tb patch of release 1.1 also lets the bench take the folder of its cases from a plusarg (``+cases=DIR``,
default tests/cases), because the bench runs from the project's root and a copy's cases are not there. The
generated design file of each copy adds it to every bench run.

``.ci/run`` passed in the same export in 16 min 34 s: the bench, coverage and mutants on release 1.2's copy (26 of
30 and 16 of 20 caught, as in run 20), the flag mutants on release 1.1's copy (7 of 7), the flow through global
placement, the constraint check, equivalence, early sign-off and the gate-level simulations on the frozen design,
and every patch applied.

Seen to fail: a hash file with one digit changed, a release 1.1 patch whose context line differs from the tree,
the tree's rtl/score.sv with one line added above the hunks (which patch took at an offset until ``--fuzz=0`` and
the offset test were added), and a copy without flow/metal_eco.tcl and release 1.2's patch and mapping.

The sign-off configurations are one per release: signoff/edelweiss_mfd.toml (the newest, release 1.2),
signoff/edelweiss_mfd_1_1.toml and signoff/edelweiss_mfd_1_0.toml, each including the locked limits and a shared
file. runs/signoff.csv holds a record for edelweiss_mfd alone, so the record check of ``make signoff RELEASE=1.1``
or ``RELEASE=1.0`` fails until it is run once with ``SIGNOFF_OPTIONS=--record`` for that configuration.
