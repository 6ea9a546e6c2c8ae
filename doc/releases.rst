Releases
========

Edelweiss-MFD has had seven releases: releases 1.0 to 1.2 at 140 MHz, each later one an ECO on the layout of the
one before, releases 2.0 and 2.1 at 150 MHz, laid out anew in release 1.2's outline, release 3.0, release 2.1
laid out anew in a smaller outline of its own, and release 4.0, release 3.0 with single-port banks in an outline of
its own. Every release is built
from release 1.0's tree with its patch sets, and its figures come from ``signoff`` runs on its layout, named
below with their commits, newest release first.

Release 4.0, the 150 MHz grade with single-port banks
-----------------------------------------------------

Release 4.0 is release 3.0 with one single-port SRAM, RM_IHPSG13_1P_256x32_c2_bm_bist, in each lane's bank, in an
outline of its own, so that the die comes down from 3,246,401 to 2,501,359 um2 (1,999.20 x 1,251.18 um), under the
goal of 2.65 mm2. Its function at the stream ports, latency, clock and power limit are release 3.0's; the
covariance pass costs 36 cycles per pixel instead of 33, since a bank serves 36 accesses per pixel in it, and the
tile takes 546,565 cycles against 534,212. Port b's 107 BIST pins are gone, and the remaining pins keep release
3.0's edges, order and layers, mapped onto the new outline from eco/release-4.0/pin_order.txt (interface
specification of release 4.0; integration notes, Release 4.0, single-port banks). The bank schedules, the floorplans
tried, the outline's derivation and the layout settings are in the implementation specification (Release 4.0:
single-port banks). ``RELEASE=4.0`` selects it for every make target: ``make signoff RELEASE=4.0`` signs it off with
signoff/edelweiss_mfd_150_sp.toml (level ``edelweiss_mfd_150_sp``), with the own checks ``utilization``,
``pin-order`` and ``gate-faults``. Sign-off's ``frozen`` check does not apply to a derivative whose ports differ.

.. image:: placement_150_sp.png
   :width: 480
   :alt: Placement of release 4.0

The picture shows release 4.0's placement by unit, with its clock gate copies in orange and its spare clusters in
yellow (doc/layout_routed_150_sp.png is its routed layout). The figures come from run 46, ``make signoff
RELEASE=4.0`` with the record on commit 6d5449a, which ended ``SIGNOFF PASS`` with every own check passed
(runs/46_sp_signoff.rst). Release 4.0 is commit f7b484f, which holds that record, its layout's hashes and its tables.
``signoff run --release``, through ``make signoff RELEASE=4.0`` from a clean clone of f7b484f, built release 4.0
equal to its hashes (it needs no earlier layout) and ended ``SIGNOFF PASS`` with its recorded figures held; ``make views
check-pin-table check-spare-table utilization-faults pin-order-faults RELEASE=4.0`` passed in the same clone, where
``make signoff RELEASE=3.0`` and ``make signoff`` (release 1.2) still ended ``SIGNOFF PASS`` with their records held
(runs/47_sp_release.rst). .ci/run passed on 49a3541 in 18.7 minutes on an otherwise idle machine.

.. list-table::
   :header-rows: 1
   :widths: 28 30 30 6 6

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Die area
     - 2,650,000 um2 (locked goal)
     - 2,501,359 um2, 1,999.20 x 1,251.18 um
     - 46
     - 6d5449a
   * - Routed utilization, standard cells and SRAMs over the core (own ``utilization``)
     - 53.5% to 54.5%, at 54%
     - 54.09% (927,969 um2 of cells, 962,218 in release 3.0)
     - 46
     - 6d5449a
   * - Die aspect (own ``utilization``)
     - 1.55:1 to 1.65:1
     - 1.598:1
     - 46
     - 6d5449a
   * - Power at the workload, typical corner, 150 MHz
     - 62.0 mW (locked goal)
     - 57.4 mW, against 55.6 mW for release 3.0 (clock 15.7, registers 22.0, other logic 13.8, SRAMs 5.9 mW)
     - 46
     - 6d5449a
   * - Logic cells after synthesis
     - 64,000 (locked goal)
     - 43,256 (44,966 cells synthesized)
     - 46
     - 6d5449a
   * - Setup slack, 6.666 ns with 0.21 ns uncertainty and 5% OCV, slow corner, both modes
     - 0 or better
     - +0.178 ns (sign-off)
     - 46
     - 6d5449a
   * - Hold slack with 0.05 ns, fast and slow corners
     - 0 or better
     - +0.054 ns fast, +0.155 ns slow (sign-off)
     - 46
     - 6d5449a
   * - Scan shift at 25 MHz, eight chains, ``scan_en`` timed
     - met
     - setup +14.407 ns (``scan_en``), hold +0.054 ns; own scan shift simulation of the routed netlist passed
     - 54
     - e062855
   * - Clock gates and the gate check (own ``gate-faults``)
     - every enable against its load condition, every planted fault caught
     - 240 gates; 480 of 480 faults caught
     - 46
     - 6d5449a
   * - Port budgets
     - input 3.2 ns, output 3.6 ns
     - met (sign-off ``slack``, ``sdc``)
     - 46
     - 6d5449a
   * - Clock insertion / skew, slow corner, max RC (own ``routed-clock-tree``)
     - 2.7 / 0.6 ns
     - 2.464 / 0.329 ns (SRAM clock pins 0.35 ns ahead of their lanes)
     - 46
     - 6d5449a
   * - Lane and FP32 stages, routed
     - all within 1.5 ns of the tightest
     - 45 of 45, the widest 1.040 ns above the tightest
     - 46
     - 6d5449a
   * - Latency / tile time, 4,096 pixels, P = 4
     - exactly 17 cycles / 600,000 cycles
     - 17 / 546,565 cycles
     - 46
     - 6d5449a
   * - Static IR drop
     - 3% per rail
     - 4.68 mV (0.390%)
     - 46
     - 6d5449a
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - met (sign-off ``routing``, ``grid``)
     - 46
     - 6d5449a
   * - DRC, LVS, antennas
     - none
     - none (sign-off ``drc``, ``lvs``, ``antenna``)
     - 46
     - 6d5449a
   * - Global route
     - no track over capacity
     - none over; tightest area 113%, 1.0% of the die above 100%
     - 45
     - b9f905b
   * - Pins (own ``pin-order``)
     - release 3.0's order without port b
     - held; a swapped pair fails the own check
     - 46
     - 6d5449a
   * - Coverage, lines / branches
     - 98.0 / 97.0% (locked)
     - 98.6 / 97.9%
     - 46
     - 6d5449a
   * - Mutants, all / control
     - no lower than release 3.0's, 27 of 30 / 17 of 20
     - 28 of 30 / 15 of 20: missed in control logic (Open items)
     - 46
     - 6d5449a

Release 3.0, the 150 MHz grade in a smaller outline
---------------------------------------------------

Release 3.0 is release 2.1 in a smaller outline of its own, with its standard-cell area recovered from 995,378 to
962,218 um2 so that the die comes down from 3,419,970 to 3,246,401 um2 (2,278.08 x 1,425.06 um), under the goal of
3.25 mm2. Its function, ports, latency, tile time, clock and power limit are release 2.1's, and its pins keep
release 2.1's edges, order and layers, mapped onto the new outline from eco/release-3.0/pin_order.txt; the
footprint and the LEF change (integration notes, Release 3.0, smaller outline). No RTL change was made. The
recovery, the outline's derivation and the floorplan in the new outline are in the implementation specification
(Release 3.0: area recovery in a smaller outline). ``RELEASE=3.0`` selects it for every make target: ``make
signoff RELEASE=3.0`` signs it off with signoff/edelweiss_mfd_150_compact.toml (level
``edelweiss_mfd_150_compact``), with the own checks ``utilization`` and ``pin-order`` in place of ``power-grid``,
whose comparison with release 2.1's grid does not apply to a grid derived anew; the grid's own rules, the IR drop
and sign-off's grid check stand.

.. image:: placement_150_compact.png
   :width: 480
   :alt: Placement of release 3.0

The picture shows release 3.0's placement by unit, with its clock gate copies in orange and its spare clusters in
yellow (doc/layout_routed_150_compact.png is its routed layout). The figures come from run 42, ``make signoff
RELEASE=3.0`` with the record in a tree exported without .git from commit 862f5c0, which ended ``SIGNOFF PASS``
with 30 checks passed and every own check passed (runs/42_compact_signoff.rst). Release 3.0 is commit 09f67b1, which holds that record, its layout's
hashes and its tables. ``signoff run --release``, through ``make signoff RELEASE=3.0`` from a clean clone of
09f67b1, built all six releases equal to their hashes and ended ``SIGNOFF PASS`` with 31 checks passed and all 17
recorded figures held; ``make views check-pin-table check-spare-table utilization-faults pin-order-faults
RELEASE=3.0`` passed in the same clone, where ``make signoff RELEASE=2.1`` and ``make signoff`` (release 1.2)
still ended ``SIGNOFF PASS`` with their records held (runs/43_compact_release.rst). .ci/run passed on
862f5c0 in 19.7 minutes while the sign-off ran beside it (runs/42_compact_signoff.rst), and on b01c1f7 in 17.4
minutes on an otherwise idle machine (runs/43_compact_release.rst).

.. list-table::
   :header-rows: 1
   :widths: 28 30 30 6 6

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Die area
     - 3,250,000 um2 (locked goal)
     - 3,246,401 um2, 2,278.08 x 1,425.06 um
     - 42
     - 862f5c0
   * - Routed utilization, standard cells and SRAMs over the core (own ``utilization``)
     - 53.5% to 54.5%, at 54%
     - 54.39% (962,218 um2 of cells, 995,378 in release 2.1)
     - 42
     - 862f5c0
   * - Die aspect (own ``utilization``)
     - 1.55:1 to 1.65:1
     - 1.599:1
     - 42
     - 862f5c0
   * - Power at the workload, typical corner, 150 MHz
     - 62.0 mW (locked goal)
     - 55.6 mW, against 56.4 mW for release 2.1 (clock 16.2, registers 22.1, other logic 13.7, SRAMs 3.6 mW)
     - 42
     - 862f5c0
   * - Logic cells after synthesis
     - 64,000 (locked goal)
     - 43,296 (44,906 cells synthesized)
     - 42
     - 862f5c0
   * - Setup slack, 6.666 ns with 0.21 ns uncertainty and 5% OCV, slow corner, both modes
     - 0 or better
     - +0.212 ns (sign-off); +0.192 ns (own, max RC)
     - 42
     - 862f5c0
   * - Hold slack with 0.05 ns, fast and slow corners
     - 0 or better
     - +0.055 ns fast, +0.115 ns slow (sign-off); +0.055 / +0.116 ns (own)
     - 42
     - 862f5c0
   * - Scan shift at 25 MHz, eight chains, ``scan_en`` timed
     - met
     - setup +11.817 ns (``scan_en``), hold +0.055 ns; own scan shift simulation of the routed netlist passed
     - 54
     - cd9a561
   * - Clock gates and the gate check (own ``gate-faults``)
     - every enable against its load condition, every planted fault caught
     - 240 gates, 586 copies; 480 of 480 faults caught
     - 42
     - 862f5c0
   * - Port budgets
     - input 3.2 ns, output 3.6 ns
     - met (sign-off ``slack``, ``sdc``)
     - 42
     - 862f5c0
   * - Clock insertion / skew, slow corner, max RC (own ``routed-clock-tree``)
     - 2.7 / 0.6 ns
     - 2.491 / 0.454 ns (SRAM clock pins 0.35 ns ahead of their lanes)
     - 42
     - 862f5c0
   * - Lane and FP32 stages, routed
     - all within 1.5 ns of the tightest
     - 45 of 45
     - 42
     - 862f5c0
   * - Latency / tile time, 4,096 pixels, P = 4
     - exactly 17 cycles / 600,000 cycles
     - 17 / 534,212 cycles
     - 42
     - 862f5c0
   * - Static IR drop
     - 3% per rail
     - 4.34 mV (0.362%)
     - 42
     - 862f5c0
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - met (sign-off ``routing``, ``grid``)
     - 42
     - 862f5c0
   * - DRC, LVS, antennas
     - none
     - none (sign-off ``drc``, ``lvs``, ``antenna``)
     - 42
     - 862f5c0
   * - Global route
     - no track over capacity
     - none over; tightest area 119%, 3.2% of the die above 100%
     - 41
     - fd258f1
   * - Pins (own ``pin-order``, sign-off ``frozen``)
     - release 2.1's ports and pin order
     - held; a swapped pair fails the own check
     - 42
     - 862f5c0
   * - Coverage, lines / branches
     - 98.0 / 97.0% (locked)
     - 98.3 / 97.6%
     - 42
     - 862f5c0
   * - Mutants, all / control
     - no lower than release 2.1's, 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 42
     - 862f5c0

Release 2.1, the 150 MHz grade at lower power
---------------------------------------------

Release 2.1 is release 2.0 with its power at the workload brought from 78.0 mW to 56.4 mW by register-level clock
gating, with the same function, ports, latency, tile time, pins, pin order, die and power grid, so that it drops
into release 2.0's place (integration notes, Release 2.1, power recovered). 215 register clock gates hold the clock
off the groups that keep their value in most cycles, the lanes' centroids above all, each loading its new value
with no hold multiplexer; the layout splits each gate into copies of eight registers at the clock tree's leaves
(implementation specification, Release 2.1: register clock gating). ``RELEASE=2.1`` selects it for every make
target: ``make signoff RELEASE=2.1`` signs it off with signoff/edelweiss_mfd_150_lp.toml (level
``edelweiss_mfd_150_lp``). ``make release-make RELEASE=2.1 GOALS=gate-faults``, one of the own checks of ``make
signoff RELEASE=2.1``, checks every gate's enable against its group's load condition and plants 480 faults in the
gates.

.. image:: placement_150_lp.png
   :width: 480
   :alt: Placement of release 2.1 with its clock gates

The picture shows release 2.1's placement by unit, with its 586 clock gate copies in orange and its spare clusters
in yellow (doc/layout_routed_150_lp.png is its routed layout). The figures come from run 37, ``make signoff
RELEASE=2.1`` with the record in a tree exported without .git from commit edbac36, which ended ``SIGNOFF PASS``
with 30 checks passed and every own check passed (runs/37_lp_signoff.rst). Release 2.1 is commit a43dd8a,
which holds that record and its layout's hashes. ``signoff run --release``, through ``make signoff RELEASE=2.1``
from a clean clone of a43dd8a, built all five releases equal to their hashes and ended ``SIGNOFF PASS`` with 31
checks passed and all 17 recorded figures held, and ``make views check-pin-table grid-faults check-spare-table
RELEASE=2.1`` passed in the same clone, where ``make signoff RELEASE=2.0`` and ``make signoff`` (release 1.2) still
ended ``SIGNOFF PASS`` with their records held (runs/38_lp_release.rst). .ci/run passed on 8f835d7, which adds
the floorplan check's rule for a kept outline to a43dd8a, in 29.6 minutes on an otherwise idle machine (53.5
minutes while three sign-offs ran beside it).

The layout that the tree builds for release 2.1 differs from that of a43dd8a in two cells on the scan enable's net,
added by the shift hold stage once ``shift`` timed ``scan_en``: rebuffer1923 is an sg13g2_buf_2 instead of an
sg13g2_buf_1, since it drives 341 fF against its 300 fF limit in ``shift``, and hold26437 pads the scan enable pin
nearest the port. eco/release-2.1/layout.sha256 holds that layout's hashes from 440072e on, and ``make signoff
RELEASE=2.1`` with the record ended ``SIGNOFF PASS`` on it (runs/54_scan_enable_signoff.rst). The layout of
a43dd8a breaks that load limit in ``shift``; its timing meets the new constraints (runs/52_scan_enable_timing.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 10 10

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Power at the workload, typical corner, 150 MHz
     - 62.0 mW (locked goal)
     - 56.4 mW, against 78.0 mW for release 2.0 (clock 16.9, registers 21.9, other logic 13.9, SRAMs 3.6 mW)
     - 37
     - edbac36
   * - Setup slack, 6.666 ns with 0.21 ns uncertainty and 5% OCV, slow corner, both modes
     - 0 or better
     - +0.305 ns (sign-off); +0.305 ns (own, max RC)
     - 37
     - edbac36
   * - Hold slack with 0.05 ns, fast and slow corners
     - 0 or better
     - +0.059 ns fast, +0.095 ns slow (sign-off and own)
     - 37
     - edbac36
   * - Scan shift, 25 MHz on ``clk``, eight chains, ``scan_en`` timed
     - met
     - setup +10.377 ns (``scan_en``), hold +0.059 ns; scan shift simulated through all eight chains of the
       routed netlist
     - 54
     - 440072e
   * - Clock gates
     - on the lanes and the FP32 unit, or register gates in their place
     - 240 in the RTL (215 register gates, the lane rest, FP32 and capture gates), 586 copies in the layout;
       every enable checked against its group's load condition, 480 of 480 planted faults caught
     - 37
     - edbac36
   * - Port budgets
     - input 3.2 ns, output 3.6 ns
     - met in sign-off's ``sdc``, ``constrained`` and ``slack`` checks
     - 37
     - edbac36
   * - Clock insertion / skew, slow corner, own on max RC
     - 2.7 / 0.6 ns
     - 2.122 / 0.246 ns
     - 37
     - edbac36
   * - Lane and FP32 stages within 1.5 ns of the tightest
     - all 45
     - 45 of 45, tightest 0.305 ns
     - 37
     - edbac36
   * - Latency
     - exactly 17 cycles
     - 17 cycles on every pixel
     - 37
     - edbac36
   * - Tile time, 4,096 pixels, P = 4
     - 600,000 cycles
     - 534,212 cycles, as release 2.0
     - 37
     - edbac36
   * - Logic cells after synthesis
     - 64,000 (locked goal)
     - 44,187 (release 2.0: 50,933; gated registers need no hold multiplexer)
     - 37
     - edbac36
   * - Drop-in
     - release 2.0's die, ports, pins, pin order; grid kept; pin table equal
     - ``frozen`` held against release 2.0's routed DEF; 18,553 supply shapes equal (own ``power-grid``);
       ``make check-pin-table RELEASE=2.1`` passed
     - 37
     - edbac36
   * - Static IR drop
     - 3% per rail
     - 0.314% (3.77 mV)
     - 37
     - edbac36
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - met (sign-off's ``routing`` and ``grid``)
     - 37
     - edbac36
   * - DRC, LVS, antennas
     - none
     - none (the kit's extra rules and density left out)
     - 37
     - edbac36
   * - Global route
     - no track over capacity
     - 0 before and after the repair on the global routes
     - 37
     - edbac36
   * - Coverage of release 2.1's RTL by the locked bench, lines / branches
     - 98.0 / 97.0% (locked)
     - 98.3 / 97.6%
     - 37
     - edbac36
   * - Mutants, all / control
     - no lower than release 2.0's, 26 of 30 / 16 of 20
     - 27 of 30 / 17 of 20; survivors listed in Verification, Release 2.1
     - 37
     - edbac36

Release 2.0, the 150 MHz grade
------------------------------

Release 2.0 is release 1.2 at 150 MHz (6.666 ns): the same function, ports, latency and tile time, in release
1.2's die, with release 1.2's pins, pin order, supply pins and power grid, so that a chip can swap one LEF for
the other (integration notes, 150 MHz grade). It is laid out anew from its own synthesis, with one RTL change
for timing: each bank port's capture register is clocked through a clock gate that opens after a read and loads
the SRAM output straight, at the SRAM's output pins (implementation specification, 150 MHz grade). ``RELEASE=2.0``
selects the grade for every make target: ``make signoff RELEASE=2.0`` signs it off with
signoff/edelweiss_mfd_150.toml (level ``edelweiss_mfd_150``), and ``make signoff`` without the variable still signs
off release 1.2.

.. image:: placement_150.png
   :width: 480
   :alt: Placement of the 150 MHz grade

The picture shows the grade's placement by unit, with its spare clusters in yellow (doc/layout_routed_150.png is
its routed layout). The grade's figures come from run 32, ``make signoff RELEASE=2.0`` with the record in a tree
exported without .git from commit 7bc2d90, which ended ``SIGNOFF PASS`` with 30 checks passed and every own check
passed (runs/32_grade_signoff.rst). Its layout is that of commit 3cb1f4d, which 7bc2d90 holds with its hashes.
Release 2.0 is commit ba93834, which holds that record. ``signoff run --release``, through ``make signoff
RELEASE=2.0`` from a clean clone of ba93834, built all four releases equal to their hashes and ended ``SIGNOFF
PASS`` with 31 checks passed and all 17 recorded figures held, and ``make views check-pin-table power-grid
grid-faults RELEASE=2.0`` passed in the same clone, where ``make signoff`` of release 1.2 still ended ``SIGNOFF
PASS`` with its record held (runs/33_grade_release.rst). .ci/run passed on 7e12c98 and on 09e53b8, in 23 minutes on
an otherwise idle machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 10 10

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Setup slack, 6.666 ns with 0.21 ns uncertainty and 5% OCV, slow corner, both modes
     - 0 or better
     - +0.280 ns (sign-off); +0.280 ns (own, max RC)
     - 32
     - 7bc2d90
   * - Hold slack with 0.05 ns, fast and slow corners
     - 0 or better
     - +0.074 ns fast, +0.196 ns slow (sign-off and own)
     - 32
     - 7bc2d90
   * - Scan shift, 25 MHz on ``clk``, eight chains, ``scan_en`` timed
     - met
     - setup +10.578 ns (``scan_en``), hold +0.074 ns; scan shift simulated through all eight chains of the
       routed netlist
     - 54
     - 440072e
   * - Port budgets
     - input 3.2 ns, output 3.6 ns
     - met in sign-off's ``sdc``, ``constrained`` and ``slack`` checks
     - 32
     - 7bc2d90
   * - Clock insertion / skew, slow corner, own on max RC
     - 2.7 / 0.6 ns
     - 2.211 / 0.249 ns
     - 32
     - 7bc2d90
   * - Lane and FP32 stages within 1.5 ns of the tightest
     - all 45
     - 45 of 45, tightest 0.280 ns
     - 32
     - 7bc2d90
   * - Latency
     - exactly 17 cycles
     - 17 cycles on every pixel
     - 32
     - 7bc2d90
   * - Tile time, 4,096 pixels, P = 4
     - 600,000 cycles
     - 534,212 cycles, as release 1.2; the FP32 sequence kept its cycles
     - 32
     - 7bc2d90
   * - Logic cells after synthesis
     - 64,000 (locked goal)
     - 50,933
     - 32
     - 7bc2d90
   * - Drop-in
     - release 1.2's die, ports, pins, pin order; grid kept
     - ``frozen`` held against release 1.2's routed DEF; 18,553 supply shapes equal (own ``power-grid``)
     - 32
     - 7bc2d90
   * - Static IR drop
     - 3% per rail
     - 0.414% (4.97 mV)
     - 32
     - 7bc2d90
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - met (sign-off's ``routing`` and ``grid``)
     - 32
     - 7bc2d90
   * - DRC, LVS, antennas
     - none
     - none (the kit's extra rules and density left out)
     - 32
     - 7bc2d90
   * - Global route
     - no track over capacity
     - 0 before and after the repair on the global routes
     - 32
     - 7bc2d90
   * - Coverage of the grade's RTL by the locked bench, lines / branches
     - 98.0 / 97.0% (locked)
     - 98.3 / 97.6%
     - 32
     - 7bc2d90
   * - Mutants, all / control
     - no lower than release 1.2's, 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20; survivors listed in Verification, 150 MHz grade; 13 of 13 capture mutants caught
       (``make capture-mutants``)
     - 32
     - 7bc2d90
   * - Power at the workload, typical corner
     - none
     - 78.0 mW at 150 MHz (75.6 mW for release 1.2 at 140 MHz)
     - 32
     - 7bc2d90

Release 1.2
-----------

Release 1.2 adds the error cause: bit 30 of the error word is 1 when the tile error was a configuration beat in a
tile, so the error word is 0x50000000 after that error and 0x10000000 after the other four (interface
specification, Result word and Tile errors). The DMA then knows to continue the packet that the beat began.
Nothing else at the ports changes. The change was made on the metal layers alone, on release 1.1's spare cells:
every cell, filler and tie cell of release 1.1 stands where it was, and only wires and vias on Metal1 to Metal5
changed (implementation specification, ECO for release 1.2; integration notes, Spare cells).

.. image:: layout.png
   :width: 480
   :alt: Routed layout

The picture shows the routed layout of release 1.2 (run 25), with the SRAM columns at the side edges, each lane
in the channel below its bank, and the Metal5 wires running east and west over the banks. doc/layout_routed.png
is the same layout at 1,600 pixels, and doc/placement.png its placement with the cells coloured by unit, the clock
tree, release 1.1's ECO cells, the spare cells and the 11 spares that release 1.2 uses (``make pictures``).

Release 1.2's layout is that of run 25, ``make signoff`` with the record in a tree exported without .git from
commit dffb275, which built all three releases from the tree and ended ``SIGNOFF PASS`` with 30 checks passed and
every own check passed (runs/25_signoff.rst). Release 1.2 is commit cb2f5c5, which holds that record.
``signoff run --release``, through ``make signoff`` from a clean clone of cb2f5c5, built all three releases equal
to their hashes and ended ``SIGNOFF PASS`` with 31 checks passed and all 17 recorded figures held, and ``make views
check-pin-table check-spare-table check-eco-patch check-spare-map`` passed in the same clone (runs/26_release.rst).
.ci/run passed on cb2f5c5. The ECO's figures, from run 25:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run 25
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (sign-off's ``frozen``, with placement, base layers and TopVia1 to TopMetal2 held)
   * - Spares used
     - 11: 5 inverters, 2 nand2, 1 nor2, 2 a21o, 1 flip-flop (eco/release-1.2/spare_map.txt)
   * - Nets
     - 32 rewired by the mapping, 37 rerouted by sign-off's count, shapes changed on Metal1 to Metal5 and Via1 to
       Via4 only
   * - Setup / hold before and after, slow corner on max RC / fast corner on min RC
     - +0.308 / +0.052 ns before and after in the ECO stage; +0.322 / +0.056 ns own and sign-off after
   * - Scan chains
     - 8; the new flip-flop is in chain 4, now 864 long
   * - Clock tree
     - one sink added, on an ungated leaf; insertion 2.182 ns, skew 0.273 ns at the slow corner on max RC

The tree holds release 1.0's sources (rtl/, model/, tb/, tests/ as frozen), and each later release is a copy of the
tree with the patch sets of eco/release-1.1 and eco/release-1.2 applied, built by the copy's own make. ``make
signoff`` signs off release 1.2 and builds the older ones as its start, and each layout's DEF and GDS are
checked against eco/release-N/layout.sha256. ``make eco-patch RELEASE=1.2`` derives eco/release-1.2/cause_bit.eco,
``make spare-map RELEASE=1.2`` maps it onto spares, ``make check-eco-patch`` and ``make check-spare-map`` compare
the committed files with fresh ones, ``make route-diff RELEASE=1.2`` lists the nets and layers that changed, and
``make release-mutants`` runs the flag and cause mutants in their copies. ``RELEASE=1.1`` or ``RELEASE=1.0`` selects
an older release for these targets and for ``make signoff``.

Release 1.1
-----------

Release 1.1 adds the score-clamped flag: bit 29 of the result word is 1 when the pixel's score was clamped
(interface specification, Result word and Score). Nothing else at the ports changes. The change was made by a
functional ECO on release 1.0's routed layout, which keeps its outline, pins and every placed cell
(implementation specification, ECO for release 1.1), and the same step added 98 clusters of spare cells for metal-only
fixes (integration notes, Spare cells; the spare cell tables, Release 1.1).

Release 1.1 is commit 082f89e, the layout of run 20. Run 20, ``make signoff`` with the record in a fresh clone of
commit 94b98cc, ended ``SIGNOFF PASS`` with 30 checks passed, ``frozen`` among them, and every own check passed
(runs/20_signoff.rst). ``signoff run --release``, through ``make signoff`` from a fresh clone of 082f89e, ended
``SIGNOFF PASS`` with 31 checks passed and all 17 recorded figures held, and ``make views check-pin-table
check-spare-table check-eco-patch`` passed in the same clone (runs/21_release.rst). .ci/run passed on 082f89e. The
ECO's figures, from that run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run 20
   * - Cells added
     - 1,276: 100 of the patch (99 of the flag's logic and a load buffer), 1,176 spare cells
   * - Cells removed, resized, moved
     - 1 (the gate that held bit 29 at 0), 0, 0
   * - Nets rerouted
     - 982 by sign-off's count; 182 touched by the patch and 392 spare tie nets
   * - Setup / hold before and after, own, slow corner on max RC / fast corner on min RC
     - +0.308 / +0.052 ns before and after, on the router's extraction in the ECO stage; +0.322 / +0.056 ns
       on the own extraction after
   * - Scan chains
     - 8, lengths unchanged, since no flip-flop was added

Release 1.0
-----------

Release 1.0 is commit fe929e8, the layout of commit a6e54a1. ``signoff run --release``, through ``make signoff``
from a clean checkout of fe929e8, ended ``SIGNOFF PASS`` with 30 checks passed, the recorded figures of run 16
held, and every own check passed (runs/17_release.rst). ``make views`` from the same checkout built and checked
every hand-off view, and .ci/run passed on it. Its figures are those of runs 16 and 17, which are equal
(runs/16_signoff.rst). The tree's own build is release 1.0's layout, checked against its hashes
(``make release-1.0``).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - Make target
     - File under build/
   * - GDS, with the kit's cell and SRAM layouts
     - ``make gds``
     - route/edelweiss_mfd.gds
   * - LEF abstract with antenna data
     - ``make views``
     - views/edelweiss_mfd.lef
   * - Liberty, slow corner (max RC) and fast corner (min RC)
     - ``make views``
     - views/edelweiss_mfd_slow_1p08V_125C.lib, views/edelweiss_mfd_fast_1p32V_m40C.lib
   * - Netlist without fillers, SRAMs as black boxes
     - ``make views``
     - views/edelweiss_mfd.v
   * - SPEF at max, min and typical RC
     - ``make views``
     - views/edelweiss_mfd_max.spef, _min.spef, _typ.spef
   * - SDC of each mode, budgets resolved
     - ``make views``
     - views/edelweiss_mfd_func.sdc, views/edelweiss_mfd_shift.sdc
   * - Per-stage slack report, slow corner, max RC
     - ``make views``
     - views/edelweiss_mfd_stages.rpt
   * - Pin tables of the integration notes
     - ``make pin-table``
     - doc/pins.rst (committed)

The integration notes tell a chip team how to place, supply, clock and time the macro.

Scan enable timing
------------------

Every scan pattern changes ``scan_en`` between shift and capture. Until 39aa779 the ``func`` constraints held it at
0 and the ``shift`` constraints at 1, so no mode timed it. ``shift`` now times it with that mode's budgets, and
``make check-constraints`` fails when no mode times it (``make constraint-faults`` shows the failure in CI). Every
release was signed off again with the record on these constraints (runs/54_scan_enable_signoff.rst):

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 30 30

   * - Release
     - Run 54 verdict
     - Commit
     - ``scan_en`` setup slack, slow / fast
     - ``scan_en`` hold slack, slow / fast
   * - 1.0
     - ``SIGNOFF PASS``
     - 440072e
     - +11.205 / +17.733 ns
     - +0.321 / +0.098 ns
   * - 1.1
     - ``SIGNOFF PASS``
     - 440072e
     - +11.191 / +17.729 ns
     - +0.320 / +0.097 ns
   * - 1.2
     - ``SIGNOFF PASS``
     - 440072e
     - +11.189 / +17.728 ns
     - +0.320 / +0.097 ns
   * - 2.0
     - ``SIGNOFF PASS``
     - 440072e
     - +10.577 / +17.685 ns
     - +2.071 / +0.734 ns
   * - 2.1
     - ``SIGNOFF PASS``
     - 440072e
     - +10.378 / +17.835 ns
     - +0.591 / +0.131 ns
   * - 3.0
     - ``SIGNOFF PASS``
     - cd9a561
     - +11.815 / +18.040 ns
     - +1.123 / +0.364 ns
   * - 4.0
     - ``SIGNOFF PASS``
     - e062855
     - +14.409 / +19.101 ns
     - +1.711 / +0.583 ns

The slacks are the own routed timing's in each run, which sign-off's slack check matched within 3 ps on the
released layouts (runs/52_scan_enable_timing.rst). Releases 1.0, 1.1, 1.2, 2.0, 3.0 and 4.0 keep their layouts and
hashes. Release 2.1 is laid out again by the flow as described in its section. The integration notes (Scan) give
the window of ``scan_en`` at the pin. ``signoff run --release``, through ``make signoff RELEASE=4.0`` from a clean
clone of bcdf74f, ended ``SIGNOFF PASS`` with the renewed record held. .ci/run passed on a clean clone of 440072e
(run 54); the later commits of this work change documents and records only.

Status
------

Both grades are routed, written to GDS and signed off in full in both modes at every corner. The 150 MHz grade's
figures are in the Release 2.1 and Release 2.0 sections above; the rest of this section is the 140 MHz grade's,
and the list of open items below covers all releases.

Release 2.1, closed: every target is met in run 37 (``SIGNOFF PASS``, every own check passed), power at the
workload 56.4 mW against the locked 62.0 mW; the locked bench passes unchanged on its RTL with the locked
coverage and mutant scores above release 2.0's; every clock gate's enable is checked against its group's load
condition and every planted gate fault is caught; its layout rebuilds from the tree and its patch sets equal to
eco/release-2.1/layout.sha256; its pins, pin order, outline and grid are release 2.0's by ``frozen``,
``power-grid`` and ``check-pin-table``; ``signoff run --release`` passed from a clean clone of a43dd8a, where
releases 2.0 and 1.2 still signed off with their records held (runs/38).

150 MHz grade, closed: every target of the grade is met in run 32 (``SIGNOFF PASS``, every own check passed); the
locked bench passes unchanged on the grade's RTL, with the locked coverage and release 1.2's mutant scores; the
grade's layout rebuilds from the tree and its patch sets equal to eco/release-2.0/layout.sha256; its pins, pin
order, outline and grid are release 1.2's by ``frozen`` and ``power-grid``; the capture mutants are all caught.

140 MHz grade: The RTL was frozen as of commit 25b1039, and the outline with it, which the locked limits hold as a
goal; the one change after freeze are the score-clamped flag of release 1.1 and the error cause of release 1.2
(implementation specification, RTL freeze). The figures below are release 1.2's and come from run 25, ``make
signoff`` with the record in a tree exported without .git from commit dffb275: sign-off figures from the report of
``signoff run`` on the routed layout, with parasitics that it extracts itself, and own figures from the project's
checks, which extract the routed DEF with the same extractor and time the slow corner on max RC and the fast corner
on min RC (runs/25_signoff.rst). Release 1.1's figures, from run 20, and release 1.0's, from run 16, are in
runs/20_signoff.rst and runs/16_signoff.rst and differ from these by at most 1 ps of slack. runs/runs.csv has every
run.

Run 25 ended ``SIGNOFF PASS`` with 30 checks passed and none pending, and every own check passed.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 14 14

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Setup slack, slow corner, both modes
     - 0 or better
     - +0.322 ns (``func``, sign-off); +0.322 ns (own, max RC)
     - 25_signoff
     - dffb275
   * - Hold slack, fast and slow corners, both modes
     - 0 or better
     - +0.056 ns (fast, both modes, sign-off); +0.056 ns (own, min RC)
     - 25_signoff
     - dffb275
   * - Lane and FP32 stages within 1.5 ns of the tightest
     - all 45
     - 45 of 45, tightest at 0.322 ns (own, slow corner, max RC)
     - 25_signoff
     - dffb275
   * - Clock tree insertion / skew, every register and SRAM clock pin, slow corner
     - 2.7 / 0.6 ns
     - 2.182 / 0.273 ns (own, max RC); fast corner 0.962 / 0.134 ns (min RC); sign-off's mean latency 1.968 ns,
       skew 0.259 ns
     - 25_signoff
     - dffb275
   * - Latency
     - 22 cycles at most
     - 17 cycles, every pixel, on the RTL and the routed netlist
     - 25_signoff, bench and gate-level workload
     - dffb275
   * - Tile time, 4,096 pixels, P = 4
     - 600,000 cycles
     - 534,212 cycles, on the RTL and the routed netlist
     - 25_signoff, bench and gate-level workload
     - dffb275
   * - Cells after synthesis
     - planned about 32,000, at most 64,000
     - 54,855 in the synthesis of release 1.2's RTL (51,523 without buffers and ties, 6,902 flip-flops); the
       layout keeps release 1.1's cells
     - 25_signoff
     - dffb275
   * - Utilization
     - 54%
     - 53.5% (1,026,114 um2 of cells with 1,176 spare cells, 770,133 um2 of SRAM)
     - 25_signoff
     - dffb275
   * - Outline
     - die area at most 3,420,000 um2 (locked), about 1.6:1
     - die 2,331.84 x 1,466.64 um (3,419,970 um2), core 2,312.64 x 1,451.52 um, release 1.0's, kept by both ECOs
     - 25_signoff
     - dffb275
   * - Static IR drop
     - 3% per rail
     - 0.42% (5.0 mV, VSS)
     - 25_signoff
     - dffb275
   * - DRC, LVS, antennas
     - none
     - none (the kit's extra rules and density left out)
     - 25_signoff
     - dffb275
   * - Global route
     - no track over capacity
     - 0 tracks in release 1.0's global route, before and after its timing repair (run 16); 0 tracks in the
       functional ECO's incremental global route of 574 nets (commit e46385b, same layout as run 20); 0 tracks in
       the metal-only ECO's of 30 nets (run 25)
     - 16_signoff, 20_signoff, 25_signoff
     - a6e54a1, e46385b, dffb275
   * - Coverage, lines / branches
     - 90%
     - 98.3% / 97.6%
     - 25_signoff
     - dffb275
   * - Mutants caught, all / control
     - 85% / 70%
     - 87% (26 of 30) / 80% (16 of 20); five survivors proved invisible by ``make proofs``; all seven mutants
       of the score-clamped flag and all six of the error cause caught by ``make release-mutants`` (runs 18, 23)
     - 25_signoff
     - dffb275
   * - Power at the workload
     - none
     - 75.6 mW (typical corner, activity of the workload on the routed netlist)
     - 25_signoff
     - dffb275

This is a flat design with one level, so flat timing across a hierarchy does not apply.

Closed: the full-size design routes with no track over capacity at global route and no DRC or antenna violation,
and the GDS passes the kit's DRC deck and LVS; setup and hold are met in both modes at every corner on extracted
parasitics; each lane is held to its channel, and the clock tree meets its insertion and skew limits at the slow
corner on max RC with 0.52 ns to spare; the own timing, stage and clock checks read the corner's RC and agree with
sign-off's slack within 3 ps; hold in scan shift needs no cell; scan shifts through all eight chains of the routed
netlist and no control output is unknown after reset; the placed netlist is proved equal to the RTL in CI, and the
routed netlist to the synthesized one in the sign-off; sign-off's comparison of the routed netlist with the RTL
proves all but the FP32 multiplier's product bits (``u_fp32.u_mul.fm1_product``), 51 of 23,265 compare points in
release 1.0, 57 in release 1.1 and 56 of 23,271 in release 1.2, which rest on 20,000 random cycles (Verification,
Known weaknesses); the hand-off views are built and checked by ``make views`` (integration notes, Views); the
testbench passes all runs bit-exact against the model; coverage and mutant scores are above their bars.

Release 1.1 closes the score-clamped flag: the bench compares bit 29 bit-exact and failed on release 1.0's RTL
(runs/18_clamp_flag_bench.rst), the ECO kept release 1.0's ports, pins, pin order, outline, placement and clock
tree by sign-off's ``frozen`` check, and the patched netlist is proved equal to the new synthesis.

Release 1.2 closes the error cause: the bench compares bit 30 bit-exact and failed on release 1.1's RTL
(runs/23_cause_bench.rst); the change was made on spares alone, with ports, pins, pin order, outline, placement,
base layers, clock tree (but for the new flip-flop) and TopVia1 to TopMetal2 held by ``frozen``; every release is
built from the tree and its patch sets without git and equals its recorded DEF and GDS; the own checks' spare
exceptions were each seen to fail on a faulty copy (``make spare-faults``).

Open items
----------

- Release 2.1: the layout of a43dd8a, as released, breaks the load limit of rebuffer1923 on the scan enable's net
  in ``shift`` (341.2 fF against 300 fF at the slow corner, 311.1 fF at the typical one), which no check saw while
  both modes held ``scan_en`` constant. The tree builds the repaired layout from 440072e (runs/54).
- Release 4.0: sign-off's mutants catch 15 of 20 in control logic, against release 3.0's 17 (runs/44, runs/46).
  Three survivors are release 3.0's (``tile_start`` in ``first_of_tile``, proved invisible by ``make proofs``;
  lane 0's ``lb_enable`` without reset; the FP32 class base). Two are new draws that change no output, so no bench
  run can catch them: lane 7's load enable of ``lb_pending_class`` stuck at 1, and lane 6 taking a configuration
  beat as a pixel beat. ``make proofs`` in release 4.0's copy proves both invisible at the outputs, each on a
  guarantee proof of the original block's input stage, sequencer, argmin and lane (runs/50, abd3738). Left open
  there: the two guarantee proofs ``class_hold`` and ``beat_slot`` were not seen to fail on a faulty copy, ``config_beat``
  ends UNKNOWN on its fault rather than with a trace, and it compares lane 6's distance only at the argmin's
  strobe, which rests on reading the argmin's RTL.
- Release 4.0: the FP32 phase's reads and writes of one bank in one cycle are counted by an assertion in every
  bench run (none) and follow from the unit's fixed bank offsets; there is no ordering logic, so a change of the
  FP32 sequence that made them meet would be found by the assertion, not handled.
- Release 4.0: the rows floorplan was tried once, with lanes as wide as their banks and a south passage of 75.6 um
  that the alignment of the banks to the routing grid gave; it was not tuned (runs/45).
- Release 4.0: with the source idle at random, each of 16 seeds keeps the workload tile within 600,000 cycles up to
  a rate of 13.6%, against 14.4% for release 3.0 (runs/53, c9e9525), because it starts 12,353 cycles closer to the
  limit and a beat that misses its frame position costs a whole frame (45 frames at 13.8% with seed 1, runs/49).
  The seeds' own highest rates lie between 13.6% and 13.8%, and at 13.7% seed 10 takes 600,039 cycles, so the
  figure holds for the seeds run, not for every idle pattern at that rate. The source gap bench applies no output
  backpressure, reset or tile error with the gaps, and its frame rule is loose (runs/49, c9077e6).
- Release 4.0: its clock skew, 0.329 ns, and insertion delay, 2.464 ns, come from trees balanced to the FP32 unit's
  as before; the tree builder's report reads 0.603 ns with the derates on both sides, which the own check, without
  derates, does not.
- Release 3.0: its routed utilization is 54.39%, inside the band of 53.5% to 54.5% but not the specification's
  54.0%. The recovered netlist, 962,218 um2 of standard cells, would need a die of about 3.27 mm2 at 54.0%, over
  the goal of 3.25 mm2; the flip-flops, clock gates, spares and the SRAM inputs' hold padding, about half the
  cells, do not shrink, and the BIST port's nets to all eight banks keep about 20,000 um2 of buffers. The margin to
  the band's top is about 3,400 um2, while placements of one netlist with different pins came out up to 5,000 um2
  apart (runs/41).
- Release 3.0: its floorplan's minimum lane channel is 165 um, against 180 um in the earlier releases, because
  lowering the banks' pin edges to the routing grid leaves 168.11 um below banks 1 and 5. The lane regions make up
  the area in the centre strip, and global routing left no edge over capacity.
- Release 3.0: its clock insertion, 2.491 ns, keeps 0.21 ns to the limit of 2.7 ns (0.58 ns in release 2.1): the
  trees are balanced to the FP32 unit's tree, the latest, and the SRAM clocks stand 0.35 ns ahead of their lanes.
- Release 3.0: the downsizing and the ECO judge limits on the ECO's stand-in extraction; sign-off read two nets
  over the load limit that the ECO had not repaired (runs/41, runs/42), now mended by a load margin and a further
  round. With switching neighbours up to 75 SRAM inputs could pass the 60% of their slew limit that repair keeps
  to; no crosstalk is timed.
- Release 3.0: cuts of the router's capacity by region in the passages left 114 gcell edges over by 333 tracks in
  trial 8 of runs/40; why was not looked into, and the release uses layer cuts over the whole die instead.
- Release 3.0: ``make utilization-faults`` and ``make pin-order-faults`` need a routed layout, which CI does not
  build, so they ran in runs/42 and not in CI.
- Release 2.1: the bench's nine runs take 85 to 90 s together, against 37 s for release 2.0, because each of the
  240 gate cells is simulated as a latch; sign-off notes that over 40 s its mutant and gate simulations slow down
  (the mutants took 495 s with eight jobs on a quiet machine, 1,535 s in run 37), and CI's time grows with
  them.
- Release 2.1: for 11 gates an enable stuck at 1 does not show at the ports, since their registers are always
  loaded again before they are read (Verification, Release 2.1). The gate check catches every stuck enable,
  but ten of its 240 rows state the load condition with the signals that the gate's enable uses, so those rows
  check the gate's wiring more than its condition. The check's runs never raise ``scan_en``.
- Release 2.1: every register gate in a lane folds the lane's enable into its own, although each load condition
  is already off while the lane's gate is closed; that term is not seen by any test and is a possible mutant
  survivor if sign-off's draw takes it. Of sign-off's two new survivors, ``tile_start`` in ``first_of_tile`` is
  proved invisible by ``make proofs``, and ``lb_enable`` without reset is argued in Verification, Release 2.1, not
  proved.
- CI takes 29.6 minutes on an idle machine (runs/38), over the 25 minutes it should stay under. Release 2.1's bench
  with coverage and mutants takes 476 s, its proofs 213 s (the proofs of the gated units run with multiclock), the
  gate check 141 s, and release 1.2's layouts, which release 2.1's flow takes its pins from, 312 s.
- Release 2.1: the leaf buffers below the gate copies and the Metal2 cut of 0.15 at global route are settings of
  release 2.1 alone (runs/36); the inner passages at the bank corners remain the tightest areas of the global
  route.
- 150 MHz grade: sign-off's mutant survivor 17 is now an enable of bank 3's capture gate (a BIST read request
  without its memory enable), which the locked bench cannot see because the SRAM model holds its output between
  reads; the unit benches catch the same fault (``make capture-mutants``). The full-chip bench catches only the
  capture mutants that swap ports.
- 150 MHz grade: the placement density of 0.40 and the capture flops' places are settings of the grade alone, and
  the grade's global route has no margin figure beyond "no edge over capacity"; the bank corners remain its
  tightest areas (runs/31).
- Releases 1.0 and 1.1 keep their releases of runs 17 and 21. Their configurations here were signed off again with
  the record by runs 27 and 28 (``make signoff RELEASE=1.1`` and ``RELEASE=1.0``, both ``SIGNOFF PASS``), but not
  with ``--release`` (runs/27_older_records.rst).
- ``make check-eco-patch`` and ``make check-spare-map`` need the previous release's layout, so CI does not run
  them; they passed in the release run of release 1.2 (runs/26_release.rst), for releases 1.1 and 1.2.
- The ECO patch is found by comparing the two RTL versions; sign-off's ``equiv`` and ``rtl`` checks of the patched
  netlist are what prove it. The metal-only derivation avoids nets within 1.0 ns of setup, a margin chosen from
  the one path that a spare's wire slowed by 0.66 ns (runs/24_metal_eco.rst); it does not time the new wires
  before routing. One inverter of release 1.2 stands 334 um from its load.
- The bench's reset steps catch four of the six cause mutants, and a reset during an error in the scoring pass is
  not run. A cause register without its reset would not show at the ports (runs/23_cause_bench.rst).
- A release copy is replaced when a file of the tree changes; a sign-off run that reads a copy while another make
  replaces it fails (seen once in the working tree, not in a clean run).
- Mutant survivors: four over all modules and four in control logic. ``make proofs`` proves five of them
  invisible at the outputs, the divide's special infinity on the assumption of a nonzero divisor, which is argued
  and not proved. Lane 2's clock-gate enable stuck at 1, bank 4's capture register without reset and lane 6
  counting a configuration beat stay argued only; their proofs did not finish in 15 minutes
  (Verification, Known weaknesses).
- The central control registers among the worst 100 setup paths (``u_axis_in.skid_valid``, from +0.513 ns at the
  own check) drive logic in the middle of the die, so no layout clone was made (runs/15).
- DRC ran without the kit's extra rules, as the sign-off does at a release of over 10,000 cells, and without the
  density rules. No metal fill is drawn; the chip's fill flow must add it.
- The layout stages time the kit's own cell views (revision 0.1.4), the own routed checks and sign-off the
  platform's (revision 0.1.3), which are faster.
- The Liberty models leave out the ``rst_n`` bound, an exception with -to, which the chip times as
  the integration notes describe; they agree with the flat macro within 10 ps on every other port.
- Only ``LANES = 8`` is built. Time-shared lanes for 6 and 7 are not, because neither value keeps the tile time
  (implementation specification, Size).
- The SRAM's fast Liberty is characterized at -55 C, not -40 C, and stands in for the fast corner.

Only ``SIGNOFF PASS`` from the ``signoff`` command counts as signed off.
