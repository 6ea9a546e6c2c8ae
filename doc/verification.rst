Verification
============

The block is verified against the interface specification (doc/interface.rst) by a bit-exact Python model, a
self-checking top-level testbench written from the specification, unit benches of the RTL's authors, one formal
proof and the checks of the layout flow. The ``signoff`` command judges the bench, coverage, mutants and the
rest of sign-off; the project writes no copy of its checks. This page lists the project's own checks, how each
was seen to fail on a bad input, and what they leave out.

Model and cases
---------------

model/fp32_ops.py computes every FP32 operation exactly with integers and rounds once, and
model/mfd_model.py runs a tile or a whole input stream. tests/test_model.py (11 tests, about 1 s) compares the
FP32 operations with the host's binary32 arithmetic on 20,000 random operands each where flush-to-zero cannot
matter, checks 55 special cases, a worked tile, the centroid and tie rules, the weights of correlated classes
against a double-precision solve, and the stream rules against the tile runs. It failed on copies of the model
with ties rounded away from zero, a truncating instead of flooring covariance term, a back solve that read
L(i, k) for L(k, i), and the misplaced-TLAST check removed.

tests/cases/gen_cases.py writes every case file from fixed seeds, and CI checks that a fresh run gives the
committed files.

Testbench
---------

tb/edelweiss_mfd_tb.sv runs as the ``signoff`` bench in Verilator, in the runs that design.json lists:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``test=workload``
     - One 4,096-pixel tile with P = 4, no backpressure; prints FIGURE tile_cycles and FIGURE latency_cycles,
       and checks the latency of every pixel
   * - ``test=random``, seeds 1, 2, 8
     - Random tiles and configurations, random gaps on the input and random ready on the output
   * - ``test=errors``
     - Every tile and packet error with its recovery, pixels with no configuration
   * - ``test=resets``, and from a random start state
     - Reset idle, in mid-traffic at a spread of beats of a packet and of a pixel, mid-pass, in the FP32 phase,
       during results, at the minimum length, with a beat offered in the first cycle after reset
   * - ``test=bist``
     - Every bank through both ports, masks, write-through, read latency and hold, requests before
       ``bist_ack``, ``bist_en`` at a spread of beats of a packet and of a tile and right after reset, pixels
       dropped after a session
   * - ``test=special``
     - Degenerate classes, ties, extreme values, the infinite normalizer, targets on a class mean at P = 0 and
       P = 4, P = 15, a P = 0 tile after a P = 4 tile, and five tiles aimed at mutants: near-ties between every
       pair of classes, a class empty in one iteration and used in the next, weights of magnitude over 2, a
       quantization tie and an exact multiply tie

The bench was seen to fail, on a behavioural stand-in of the block, for a latency one cycle long, BIST read
data one edge late, a BIST write before ``bist_ack`` taking effect, ``bist_ack`` falling late, a one-flop reset
synchronizer, a late ``tile_done`` and a result that changed while stalled; and on the RTL for a flipped
expected word, a dropped expected TLAST and a missing case file. On an early RTL it found real faults: BIST entry
soon after a tile let copy writes reach an SRAM in BIST mode, which the bank wrapper's guard assertion caught.

The bench does not cover scan and ``test_mode`` (held at 0), a 4,096-pixel tile under backpressure, unknown
values (Verilator is two-state), the memory enables and guard cycles inside the block except through the RTL's
own assertions, port A and B conflicts on one address (undefined), and resets at other phases than a quarter
period after an edge.

Unit benches and proof
----------------------

tests/unit/run_unit.sh runs the benches of the bank with the kit's SRAM model, the BIST port, the result FIFO
the wrappers, the score unit and the divider (11 runs), and tests/unit/run_fp32.py runs the FP32 operators against the model on about 20,000
vectors each, and the whole FP32 unit on 16 bank images. They caught every planted fault tried, among them a
missing ``bist_ack`` gate, the bank select one stage early, a one-flop synchronizer, a bubble in the FIFO, a
round-half-up adder and an exponent off by one. run_unit.sh also runs the score and divider benches, which
caught a one-bit error in the saturation mask and a dividend without its +n term.

formal/cov_sat_add.sby proves the lane's saturating add equal to the clamped sum, reaches both clamp branches,
and proves that the specification's bound never saturates. It failed on copies with a wrong clamp value, a
wrap, an off-by-one near 10^9, and a clamp at 2^29.

Layout checks
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Seen to fail on
   * - tools/check_constraints.tcl
     - An SDC that names a port that does not exist, and one without the BIST budgets
   * - Equivalence (tools/, make equivalence)
     - A netlist with one gate swapped
   * - scripts/check_floorplan.py
     - A DEF with s_axis_tvalid moved to the east edge, and a scan chain cut after 70 flops
   * - Supply check in the placement stage
     - A database with one flop's VDD pin disconnected
   * - scripts/clock_tree.tcl (``make clock-tree``)
     - A skew limit of 0.1 ns, an insertion limit of 2.0 ns, and a database with bank 3's B_CLK taken off its
       net
   * - scripts/stage_slack.py
     - The placement before the stage moves, with 18 stages outside the 1.5 ns band
   * - Inner passages in scripts/check_floorplan.py
     - A DEF without the west inner passage's blockage, and copies with a bank moved, a bank flipped, the
       stream pins moved beside a bank, a row in a halo and ``clk`` moved
   * - scripts/scan_chains.py and the scan shift simulation (``make scan-shift``)
     - Netlist copies with one scan input cut, two swapped between chains, and two swapped within a chain
       into a loop (``make gatesim-faults``, in CI)
   * - Reset from an unknown state (``make reset-x``)
     - A netlist copy with one sequencer state flop's reset tied off (``make gatesim-faults``, in CI), and a
       testbench copy that never asserts reset
   * - Global-route overflow limit in flow/grt.tcl
     - The final layout's 19 tracks of overflow against a limit lowered to 5 in a copy of the settings

Own checks of the routed design
-------------------------------

``make signoff`` runs these before the sign-off and fails if one fails: the routed timing and per-stage report
on parasitics extracted with typical RC (``routed-timing``), the clock tree's insertion delay and skew on the
same parasitics at the slow corner (``routed-clock-tree``), the scan shift through every chain of the routed
netlist and the reset from an unknown state (``scan-shift``, ``reset-x``). The simulations run the kit's cell
and SRAM models without timing, so they show connectivity and reset values, not races. The constraints set no
slew limit on clock paths, so no own clock-slew check is needed; the sign-off holds clock-pin slew to 150 ps.

Known weaknesses
----------------

- The own timing checks read typical RC, while the sign-off's slow corner has RC about 11% above it and its fast
  corner about 11% below. The ECO stage repairs setup with a margin of 0.10 ns for that reason; the own hold
  figures carry no such margin.
- The gate-level simulations are zero-delay, shift only (capture is not simulated) and start from one reset.
- The scan-chain fault targets name chain positions and one flop; after a change of the stitching they fail
  loudly rather than pass.
- Mutants: in the signed-off run (runs/11) 26 of 30 over all modules and 16 of 20 in control logic are caught;
  run 10 caught 27 of 30. The new survivor is the FP32 sequencer's ``write_previous`` without reset. It was
  not among run 10's survivors, and run 10 proved two mutants equivalent where run 11 proved one; in run 11 its
  equivalence proof ended at the sign-off's CPU-time limit with an empty log, so it counted as a survivor.
  The other three survivors over all modules are argued, not
  proved, to be invisible at the ports: lane 2's clock-gate enable stuck at 1 only
  clocks registers that reload before they are read; bank 4's port-B capture register without reset is read
  only after a read has loaded it; the divide's special-infinity condition differs only for a zero divisor,
  and every divisor is a pivot root or normalizer already checked positive (36,334 divides counted over all
  runs, none with a zero or infinite divisor). The four control survivors are also invisible at the ports:
  the output FIFO's slot 3 written at every push changes ``m_axis_tdata`` only while ``m_axis_tvalid`` is low;
  ``tile_start`` never meets the last band of a pixel, where alone it matters; the FP32 unit's class base
  forced low while idle reaches no SRAM pin, because no request goes with it and start reloads it; and lane 6
  counting a configuration beat as a pixel beat happens only when that beat ends the tile or the
  configuration, and the lane's counters are cleared before the next pixel. The first two were shown by
  bounded proofs with the rest of the design cut to free inputs, outside the repository, the last two by
  reading and by 32 bench runs on each mutant; none of this is committed as a check.
- argmin_margins and empty_class_return check classes, not scores, and large_weights and empty_class_return
  aim at one class's copy of the logic each.
- Six of the ten random tiles have no valid class, because a tile of at most 48 pixels cannot give eight classes
  of 17 or more pixels; scores of valid classes come from the workload and the special cases.
- The covariance terms are floored, which biases every word by about -n/2, so compact or small classes come out
  invalid (doc/interface.rst, Covariance pass).
