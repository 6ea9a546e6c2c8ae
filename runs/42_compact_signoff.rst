Run 42: release 3.0's sign-off with the record
==============================================

Two sign-offs of release 3.0 with ``make signoff RELEASE=3.0 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record``, each in a
tree exported without .git, which built releases 1.0 to 2.1 equal to their hashes and release 3.0 equal to the
hashes that its commit records.

The first, of commit b24ce30 (the layout with the ECO's load margin of 5%, 961,993 um2), passed every own check and
failed ``electrical`` again, on another net:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 223 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer58469/Y 319 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer58469/Y 319 fF (at most 300)

Every other check that had run by then passed (lock, design, size, placement, structure, antenna, bench, grid,
crossings, equiv, macros, parasitics, slack, corners, frozen, coverage, routing, constrained, clocks, exceptions,
sdc), and the run was stopped for the fix. The ECO's own timing on its final extraction read the same net at 310
fF over its limit: an ``inv_1`` driving two loads 900 um away, a net that the round's routes had made after its
repair. The ECO took a second round only for setup and hold, so nothing mended it. A further round now also runs
while a slew or load limit is broken; in the release's layout the first round left this one net over its load
limit, and the second round repaired it (setup +0.081 ns, hold +0.051 ns, no limit broken, by the ECO's estimate).
The layout grew by 225 um2 to 962,218 um2 (54.39%).

The second, of commit 862f5c0, is the record:

It ran in a tree exported without .git from commit 862f5c0, where every own check passed and sign-off ended
``SIGNOFF PASS``, 30 checks passed, with rebuilt, levels, faults and record not applicable, and wrote release 3.0's
record into runs/signoff.csv (level ``edelweiss_mfd_150_compact``, 15 figures):

.. code-block:: text

   own check routed-timing: PASS
   own check routed-clock-tree: PASS
   own check scan-shift: PASS
   own check reset-x: PASS
   own check utilization: PASS
   own check pin-order: PASS
   own check gate-faults: PASS
   PASS  electrical   19 of 19 items passed, 189 s
   PASS  slack        36 of 36 items passed, 197 s
   PASS  frozen       2 of 2 items passed, 367 s
   PASS  lvs          10 of 10 items passed, 902 s
   PASS  drc          3 of 3 items passed, 933 s
   PASS  ir           2 of 2 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1266 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS edelweiss_mfd_150_compact: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (run 37)
     - Release 3.0 (this run)
   * - Die, utilization
     - 3,419,970 um2, 52.59%
     - 3,246,401 um2, 54.39% (own ``utilization``: band 53.5% to 54.5%, aspect 1.599:1)
   * - Standard cells, logic cells
     - 995,378 um2, 44,187
     - 962,218 um2, 43,296
   * - Power at the workload, typical corner, 150 MHz
     - 56.4 mW
     - 55.6 mW (clock 16.20, registers 22.12, other logic 13.66, SRAMs 3.62)
   * - Setup, slow corner (sign-off; own on max RC)
     - +0.305 ns; +0.305 ns
     - +0.212 ns; +0.192 ns
   * - Hold, fast / slow corner (sign-off; own)
     - +0.059 / +0.095 ns
     - +0.055 / +0.115 ns; +0.055 / +0.116 ns
   * - Scan shift, setup / hold
     - +17.282 / +0.059 ns
     - +17.081 / +0.055 ns
   * - Clock insertion / skew, own, slow corner, max RC
     - 2.122 / 0.246 ns
     - 2.491 / 0.454 ns
   * - Stages within 1.5 ns of the tightest, routed
     - 45 of 45
     - 45 of 45 (tightest at 0.266 ns)
   * - Static IR drop
     - 0.314%
     - 0.362% (4.34 mV)
   * - Coverage, mutants
     - 98.3 / 97.6%, 27 of 30 and 17 of 20
     - 98.3 / 97.6%, 27 of 30 and 17 of 20, the same six survivors
   * - Latency, tile time
     - 17, 534,212 cycles
     - 17, 534,212 cycles

The survivors are release 2.1's: the FP32 ``write_previous`` without reset (4), bank 3's ``bist_a_men`` stuck at
1 (17), the divide's special infinity (27), ``tile_start`` in ``first_of_tile`` (92), lane 0's ``lb_enable``
without reset (96) and the FP32 class base (101), with the causes given in Verification, Release 2.1.

The power falls by 0.8 mW with fewer cells, although the trees are balanced to a later arrival; the IR drop rises
with the smaller grid. The own checks' fault runs and the hand-off views of this layout were made in run 43. Before, on the layout of
b24ce30 in the working tree, ``make utilization-faults RELEASE=3.0`` failed the check on the die 4% wider (52.28%,
aspect 1.663) and on 15% more logic cells (55.87%), ``make pin-order-faults RELEASE=3.0`` failed it on
``s_axis_tlast`` and ``s_axis_tready`` swapped, and ``make views RELEASE=3.0`` built and checked the views of run
41's layout.

.. list-table:: CI
   :header-rows: 1
   :widths: 30 70

   * - Commit
     - Result
   * - 862f5c0
     - .ci/run passed, 11 of 11 steps, in 1,183 s (19.7 minutes) while this sign-off ran beside it

