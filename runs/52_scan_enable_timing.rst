Run 52: scan_en timed in shift on every released layout
=======================================================

Up to c9e9525 both modes held ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in ``shift``, so no mode
timed the port's paths to the scan enables of the scan flip-flops and the test enables of the clock gates, and the
input delays that the constraints give the port acted nowhere. This run checks the cause, and times every released
layout with the port left free in ``shift`` before any layout was rebuilt.

Constraint check before and after
---------------------------------

``make check-constraints`` counts, in each mode, the endpoints that the mode times from each port of
``TIMED_PORTS`` (``scan_en``) and fails when no mode times any. On release 1.0's placed design:

.. code-block:: text

   constraints of c9e9525 (scan_en held in both modes), check of d418675:
   check_constraints: timed port scan_en: 0 endpoints        (func)
   check_constraints: timed port scan_en: 0 endpoints        (shift)
   check-constraints: FAIL, scan_en reaches no timed endpoint in any mode

   constraints of 39aa779 (scan_en free in shift):
   check_constraints: timed port scan_en: 0 endpoints        (func)
   check_constraints: timed port scan_en: 6910 endpoints     (shift)
   check-constraints: PASS, scan_en timed in some mode

``make constraint-faults`` passed at 39aa779: its copy of the constraints, with ``set_case_analysis 1`` on
``scan_en`` put back into ``shift``, fails the check with the same line.

Released layouts with the new shift constraints
-----------------------------------------------

Every release's routed layout, built equal to its hashes at c9e9525, was given to ``signoff run --only slack`` with
a scratch copy of its configuration whose ``shift`` mode read the new constraints (so that no layout stage ran
again). The slack check passed, 36 of 36 items, on all seven. The paths from ``scan_en`` were then listed in the
same parasitics and layout database that the check extracted and wrote, with the same constraints, one corner a
session (slow on max RC, fast on min RC).

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 18 18 16

   * - Release
     - Level
     - ``scan_en`` endpoints
     - Setup slack, slow / fast
     - Hold slack, slow / fast
     - ``shift`` worst setup / hold
   * - 1.0
     - ``edelweiss_mfd_1_0``
     - 6,910
     - 11.207 / 17.734 ns
     - 0.321 / 0.098 ns
     - 11.207 / 0.056 ns
   * - 1.1
     - ``edelweiss_mfd_1_1``
     - 6,910
     - 11.193 / 17.730 ns
     - 0.320 / 0.097 ns
     - 11.193 / 0.056 ns
   * - 1.2
     - ``edelweiss_mfd``
     - 6,911
     - 11.192 / 17.729 ns
     - 0.320 / 0.097 ns
     - 11.192 / 0.056 ns
   * - 2.0
     - ``edelweiss_mfd_150``
     - 6,927
     - 10.578 / 17.685 ns
     - 2.071 / 0.734 ns
     - 10.578 / 0.074 ns
   * - 2.1
     - ``edelweiss_mfd_150_lp``
     - 7,624
     - 10.512 / 17.880 ns
     - 0.416 / 0.061 ns
     - 10.512 / 0.059 ns
   * - 3.0
     - ``edelweiss_mfd_150_compact``
     - 7,624
     - 11.817 / 18.040 ns
     - 1.122 / 0.365 ns
     - 11.817 / 0.055 ns
   * - 4.0
     - ``edelweiss_mfd_150_sp``
     - 7,500
     - 14.407 / 19.103 ns
     - 1.710 / 0.584 ns
     - 14.407 / 0.054 ns

Every path from ``scan_en`` meets setup and hold at both corners, so no release needs an ECO for its timing. The worst
setup path of ``shift`` at the slow corner is now a ``scan_en`` path in every release; before, it was a scan chain
or port path with more than 17 ns to spare. ``shift``'s worst hold equals ``func``'s worst hold at the fast corner
in every release, so no ``scan_en`` path is the worst hold path of a release.

The releases without a scan enable tree (1.0 to 2.1, whose port net was left to repair) reach the flip-flops
nearest the pin with little delay. In release 2.1 the port's net drives one scan enable pin with no buffer, at
0.061 ns of hold slack (lane_bank[3].u_lane.centroid_store[0].band_centroid[8]). Releases 3.0 and 4.0 take
``scan_en`` through the tree of flow/scan_enable_tree.tcl and keep 0.365 and 0.584 ns.

Layouts rebuilt with the new constraints
----------------------------------------

The layout stages hash the constraints, so ``make -j2 release-layouts`` (13 min) ran every release's stages from
placement on with the new file. Releases 1.0, 1.1, 1.2, 2.0, 3.0 and 4.0 came out equal to their hashes. Release
2.1 did not: its shift hold stage, which pads every end below 0.05 ns on the layout's own cell views, read the pin
above at 0.022 ns and put one hold buffer (hold26437) on net ``scan_en``:

.. code-block:: text

   shift hold: corner fast, worst 0.022 ns, 1 ends below the margin of 0.05 ns
   [INFO RSZ-0032] Inserted 1 hold buffers.
   shift hold: corner fast, worst 0.051 ns, 0 ends below the margin of 0.05 ns
   release 2.1: FAIL, the layout differs from eco/release-2.1/layout.sha256

Release 2.1's hashes were renewed to that layout at e062855. Its full sign-off then found a load limit broken on
the scan enable's net in shift, which the slack check of this run does not look at (runs/54_scan_enable_signoff.rst).
