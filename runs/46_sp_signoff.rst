Run 46: release 4.0's sign-off with the record
==============================================

``make signoff RELEASE=4.0 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` on commit 6d5449a, in the working tree with no
uncommitted change to any input, after ``make release-layouts`` had built releases 1.0 to 4.0 from the same tree,
every one equal to its recorded hashes. A first sign-off of the same layout (the same DEF and GDS hashes) without the
record had ended with every check passed but ``record``, which had no figures yet. This one:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 101 s
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 532 s
   PASS  lvs          10 of 10 items passed, 558 s
   PASS  power        3 of 3 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 990 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_tile_cycles=5.4656e+05 bench_latency_cycles=17 synth_cells=44966 die_area_um2=2.5014e+06
     core_area_um2=2.4474e+06 cell_area_um2=9.2797e+05 wire_length_um=4.4993e+06 power_mw=57.403 period_ns=6.666
     setup_slack_ns=0.17768 hold_slack_ns=0.053796
   SIGNOFF PASS edelweiss_mfd_150_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: routed timing at the slow corner on max RC and the fast corner on min RC, the stage report
(tightest stage 0.177 ns, 0 of 45 stages more than 1.5 ns above it), the clock tree (insertion 2.464 ns, skew
0.329 ns), scan shift through eight chains, reset-x, utilization (54.09%, aspect 1.598), pin order and the gate
faults (480 of 480). The record's figures went into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 42)
     - Release 4.0
   * - Die area
     - 3,246,401 um2
     - 2,501,359 um2
   * - Standard cells
     - 962,218 um2
     - 927,969 um2
   * - Power at the workload, 150 MHz
     - 55.6 mW
     - 57.4 mW (clock 15.7, macros 5.9)
   * - Setup / hold (sign-off)
     - +0.212 / +0.055 ns
     - +0.178 / +0.054 ns
   * - Static IR drop, worst rail
     - 0.362%
     - 0.390% (4.68 mV)
   * - Worst load, worst slew at the slow corner
     - under 300 fF
     - 294 fF (limit 300); 0.384 ns at an SRAM BIST mask pin (limit 0.595)
   * - Mutants, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 15 of 20

The power is 1.8 mW above release 3.0's: the single-port macros take 5.9 mW against the two-port macros' 3.6 mW
for the same accesses, while the clock (15.7 against 16.2 mW) and the registers (22.0 against 22.1 mW) fell. Why
the single-port macro's share is higher was not looked into in its power tables; the total keeps 4.6 mW to the
limit of 62.0 mW.

CI (.ci/run on a clean clone of 6d5449a, beside this sign-off) passed ten steps and failed ``flow_4.0``: the
floorplan check's estimate of the final cells, from synthesis with release 1.0's allowances for the tree, repair
and hold padding (15% and 1,600 delay cells), gave 55.3% against 54.0% within 1%. Release 4.0's settings now give
the growth measured in the planned core (13% and 820 delay cells, 54.1%); its layout came out equal to its hashes
again, and ``make release-make RELEASE=4.0 GOALS=ci-flow`` passed (49 of 49 floorplan checks). The CI took 1,068 s
(17.8 minutes) with the sign-off beside it.
