Run 54: every release signed off with scan_en timed in shift
============================================================

With ``scan_en`` free in ``shift`` (39aa779) the record of every level changes: the mode times the port to each
scan flip-flop and clock gate, so ``timed_endpoints`` grows by about 7,000, and ``exceptions`` drops by the case
analysis that is gone. Each release was therefore signed off again with ``make signoff RELEASE=N
SIGNOFF_OPTIONS=--record``, which builds the release from the tree, runs the own checks (``routed-timing`` now in
both modes) and the full sign-off, and writes the record. Release 4.0 ran alone with 14 jobs, the others two or
three side by side with 5 to 7 jobs each.

Release 2.1: a load limit on the scan enable's net
--------------------------------------------------

The first sign-off of release 2.1 (at cd9a561, with the hold buffer of run 52) failed ``electrical`` and was
stopped:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 559 s
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer1923/X 341.2 fF (at most 300)
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst rebuffer1923/X 311.1 fF (at most 300)

rebuffer1923 is an sg13g2_buf_1 that repair left on the scan enable's net; it drives the scan enables of six flops
and clock gates of lane 7 over a long wire. The net was constant in both modes until 39aa779, so neither sign-off
nor the layout's ECO stage, which reads ``func``, checked its load. Sign-off's electrical check with the new
constraints on the released layouts of releases 1.2 and 2.0 (scratch configurations, ``--only electrical``)
passed, and the layout's own count of broken load, slew and fanout limits in ``shift`` on the ECO databases was 1
for release 2.1 and 0 for releases 1.0, 2.0, 3.0 and 4.0.

The shift hold stage, which reads the shift constraints, now repairs such limits before its hold padding
(a3183e1). On release 2.1 it resized rebuffer1923 to sg13g2_buf_2 and added the hold buffer as before:

.. code-block:: text

   shift hold: 1 load, slew and fanout limits broken
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   shift hold: 0 load, slew and fanout limits broken after repair

A copy of the stage without the ``repair_design`` line, run on the same database, stopped with ``shift hold: 1
load, slew and fanout limits still broken``. ``make -j3 release-layouts`` then rebuilt every release; all but release 2.1 stayed equal to their hashes, and
release 2.1's were renewed at 440072e. The layout of a43dd8a, as released, keeps the broken limit.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 12 16 16 22

   * - Release
     - Commit
     - Verdict
     - Sign-off time
     - ``shift`` setup, slow
     - ``shift`` hold, fast
     - Timed endpoints, before / after
   * - 4.0
     - e062855
     - PASS, 29
     - 1,427 s
     - +14.407 ns
     - +0.054 ns
     - 32,542 / 40,042
   * - 3.0
     - cd9a561
     - PASS, 30
     - 2,351 s
     - +11.817 ns
     - +0.055 ns
     - 34,826 / 42,450
   * - 2.1
     - 440072e
     - PASS, 30
     - 3,060 s
     - +10.377 ns
     - +0.059 ns
     - 34,826 / 42,450
   * - 2.0
     - 440072e
     - PASS, 30
     - 2,993 s
     - +10.578 ns
     - +0.074 ns
     - 33,158 / 40,085
   * - 1.2
     - 440072e
     - PASS, 30
     - 3,036 s
     - +11.192 ns
     - +0.056 ns
     - 33,126 / 40,037
   * - 1.1
     - 440072e
     - PASS, 30
     - 2,307 s
     - +11.193 ns
     - +0.056 ns
     - 33,121 / 40,031
   * - 1.0
     - 440072e
     - PASS, 29
     - 2,292 s
     - +11.207 ns
     - +0.056 ns
     - 33,121 / 40,031

Every own check passed in each run. ``exceptions`` went from 7 to 6 in every record; ``func``'s setup and hold
slack, power and area are unchanged but for release 2.1, whose cell area grew by 9 um2 and power by 0.6 uW. The
commits differ in documents, the source gap bench, the shift hold stage and release 2.1's hashes; the stage left
every layout but release 2.1's equal to its hashes, so each run signed off the layout that 440072e builds.

Window of scan_en
-----------------

The own routed timing of each run gives, in ``shift``, the worst setup and hold slack of the paths from
``scan_en`` and the window that follows at the pin (integration notes, Scan):

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - Release
     - Endpoints
     - Setup / hold slack, slow
     - Setup / hold slack, fast
     - At the pin, slow: settled before / held after an edge
   * - 4.0
     - 7,500
     - 14.409 / 1.711 ns
     - 19.101 / 0.583 ns
     - 5.334 / 0.546 ns
   * - 3.0
     - 7,624
     - 11.815 / 1.123 ns
     - 18.040 / 0.364 ns
     - 7.934 / 1.129 ns
   * - 2.1
     - 7,624
     - 10.378 / 0.591 ns
     - 17.835 / 0.131 ns
     - 9.735 / 1.296 ns
   * - 2.0
     - 6,927
     - 10.577 / 2.071 ns
     - 17.685 / 0.734 ns
     - 9.444 / -0.092 ns
   * - 1.2
     - 6,911
     - 11.189 / 0.320 ns
     - 17.728 / 0.097 ns
     - 8.843 / 1.648 ns
   * - 1.1
     - 6,910
     - 11.191 / 0.320 ns
     - 17.729 / 0.097 ns
     - 8.842 / 1.648 ns
   * - 1.0
     - 6,910
     - 11.205 / 0.321 ns
     - 17.733 / 0.098 ns
     - 8.829 / 1.646 ns

Given a copy of the shift constraints that holds ``scan_en`` at 1, the own routed timing of release 4.0 stopped with
``routed timing: scan_en reaches no timed endpoint at the fast corner, min RC in shift`` (exit 1). The own figures
agree with sign-off's slack check of run 52 within 3 ps on the unchanged layouts. Release 2.1's hold
on ``scan_en`` went from 0.061 to 0.131 ns at the fast corner with its new hold buffer.

CI
--

.ci/run on a clean clone of 440072e with an empty HOME passed 12 of 12 steps in 2,398 s, while the sign-offs of
releases 1.1 and 1.0 ran beside it (the formal step took 725 s against 376 s in run 51). Its flow step ran the new
checks on release 4.0's placed design:

.. code-block:: text

   check_constraints: timed port scan_en: 0 endpoints        (func)
   check_constraints: timed port scan_en: 7138 endpoints     (shift)
   check-constraints: PASS, scan_en timed in some mode
   check-constraints: FAIL, scan_en reaches no timed endpoint in any mode
   constraint-faults: PASS, scan_en held in every mode: seen

``make release-make RELEASE=4.0 GOALS=views`` on bcdf74f wrote the hand-off SDC of ``shift`` with ``scan_en``'s
input delays of 18 ns and 0 and case analysis on ``rst_n`` and ``test_mode`` alone; the constraint check of the
views and the model timing check passed at both corners.

``make signoff RELEASE=4.0 SIGNOFF_OPTIONS=--release`` in a clean clone of bcdf74f built release 4.0 equal to its
hashes and ended ``SIGNOFF PASS`` with 30 checks passed, ``record`` 17 of 17 against the renewed figures, and every
own check passed, in 1,736 s (sign-off 1,247 s, 14 jobs).

Not run: ``signoff run --release`` for releases 1.0 to 3.0, the views of releases 1.0 to 3.0, and their pin, spare and fault targets, whose layouts (but for release
2.1's two cells) did not change.
