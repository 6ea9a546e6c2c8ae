Run 48: stage sums over every file that a stage sources
=======================================================

Each layout stage reruns when the content sum of its inputs changes. Until ec78f25 a stage's sum named a fixed list
of scripts and the one grade settings file that a release names (``GRADE_SETTINGS``), so the files that the grade
file sources in turn were not hashed: flow/grade_150_sp.tcl reads flow/grade_150_compact.tcl, which reads
flow/grade_150_lp.tcl and flow/grade_150.tcl. A change in one of those reached release 4.0's copy but reran none of
its stages. From ec78f25 every stage's sum names ``$(call stage_reads,SCRIPT)``: scripts/stage_reads.py follows
every ``source`` command of the stage's scripts and of the files that they source, ``$::env(GRADE_SETTINGS)``
included, and prints them all. The list is made on each run, so a file that a script starts to source later is
hashed from then on.

Same change, two rules
----------------------

Each scratch clone had release 4.0's built layout copied into its build folder, its copies made and release 4.0's
floorplan stage brought up to date (``make release-make RELEASE=4.0 GOALS=build/pnr/floorplan.odb``). Then one line
of the tree's flow/grade_150_lp.tcl was changed (``set gate_leaf_size 8`` to ``7``), and ``make release-sources``
and the same goal were run again.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Rule
     - Release 4.0's copy
     - Floorplan stage
   * - Before (dee2a08)
     - remade, holds the changed line
     - not rerun: floorplan.odb kept its time, 19:45:36
   * - After (ec78f25)
     - remade, holds the changed line
     - rerun: ``inputs of build/pnr changed``, ``layout stage floorplan: exit 0``, new time 22:00:40

.. code-block:: text

   before, dee2a08:
   inputs of build/release/4.0 changed
   make exit 0
   after: floorplan.odb 2026-12-25 19:45:36.911642801 +0000

   after, ec78f25:
   inputs of build/release/4.0 changed
   inputs of build/pnr changed
   layout stage floorplan
   layout stage floorplan: exit 0 after 1 s, log build/pnr/floorplan.log
   after: floorplan.odb 2026-12-25 22:00:40.027994524 +0000

In the clone of ec78f25, a new file sourced from flow/grade_150_lp.tcl (flow/scratch_settings.tcl, with one
setting) was added to the floorplan stage's sum on the next run, a change in that file alone then reran the stage,
and a run with no change reran nothing. A ``source [glob flow/*.tcl]`` put into that file stopped the stage:

.. code-block:: text

   stage reads: FAIL, flow/scratch_settings.tcl:2: [glob flow/*.tcl] is not a form that names a file here
   sha256sum: stage-reads-failed: No such file or directory
   make: *** [flow/flow.mk:54: build/pnr/floorplan.sum] Error 1

The script also fails, naming the line, on a sourced file that does not exist and on ``$::env(GRADE_SETTINGS)``
when no value is given for it. An empty value reads no file, as settings.tcl's own test of the value does.

Every release rebuilt
---------------------

In a clean clone of ec78f25 with an empty build folder and an empty home folder, ``make -j2 release-layouts`` built
releases 1.0 to 4.0 equal to their recorded hashes (eco/release-*/layout.sha256, DEF and GDS each) in 428 s. A
second run in the same clone reran no stage (18 s).

.. code-block:: text

   release 4.0: make exit 0 after 114 s
   release 4.0: build/route/route.def: OK
   release 4.0: build/route/edelweiss_mfd.gds: OK
   release 3.0: make exit 0 after 134 s
   release 3.0: build/route/route.def: OK
   release 3.0: build/route/edelweiss_mfd.gds: OK
   release 1.0: build/route/route.def: OK
   release 1.0: build/route/edelweiss_mfd.gds: OK
   release 1.1: make exit 0 after 23 s
   release 1.2: make exit 0 after 25 s
   release 2.0: make exit 0 after 91 s
   release 2.1: make exit 0 after 76 s
   release-layouts exit 0 after 428 s

Releases 1.1 to 2.1 printed ``OK`` for their DEF and GDS as well. The report targets that are made by date and
have no sum (the placement picture, the congestion report and the path classes) were left as they were; each of
them depends on the placed database, which does rerun.
