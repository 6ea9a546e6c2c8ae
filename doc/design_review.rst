Design review
=============

The implementation specification of Edelweiss-MFD was reviewed against its requirements before any design
work, by working concrete
cases through it. Each finding below gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Testbench runs are named by their plusargs (``test=resets`` is the run with
``+test=resets``), and cases by their file in tests/cases/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile with P = 0 after a P = 4 tile classifies on its own initial centroids but centers its covariance
       on the centroid copy that the earlier tile left in the bank, or on random contents after power-up.
     - Serious
     - The configuration writes the initial centroids to the banks, every tile start copies them into the
       lane registers and the centering words, the divider writes both, and every pass clears what it
       accumulates before its first pixel.
     - ``test=random`` (r1_a then r1_b back to back), ``test=resets`` (a tile after a mid-pass reset), gate-level
       simulation from random and all-ones states in sign-off
   * - R2
     - A reset in the middle of a configuration packet lets the freshly reset parser take the remainder as a new
       packet, with a wrong pass count and missing classes.
     - Serious
     - Only a packet of exactly 145 TUSER beats closed by TLAST on the last becomes a configuration, and any
       other is discarded.
     - ``test=resets`` (reset at a spread of beats of a packet and of a pixel, next tile bit-exact),
       ``test=errors`` (err_packet_short, err_packet_long)
   * - R3
     - A target equal to a class mean gives u = 0, a normalizer of 0 and weights of 0/0.
     - Serious
     - A normalizer that is not finite and positive makes the class invalid: weights 0, scores 0, flag set.
     - ``test=special`` with r3_p0 and r3_p4
   * - R4
     - BIST enable rising during a configuration packet lets the bank writes of the packet reach macros in
       BIST mode, which ignore them, so the target and weights are wrong with no flag.
     - Serious
     - The block grants BIST through ``bist_ack``, finishes a tile first, holds the input and leaves a guard
       cycle with every memory enable low on each side of the BIST enable change.
     - ``test=bist`` (bist_en at a spread of beats of a packet and of a tile, and in the first cycle after
       reset), assertions on the guard cycles in the bank wrapper
   * - R5
     - With the first stage cuts the bank read capture keeps about 1.0 ns of slack while a plain broadcast
       stage keeps 5.1 ns, far outside 1.5 ns of the tightest.
     - Serious
     - Every lane and FP32 stage carries a similar share of logic. Measured at placement, the multiplier is
       only about 3 ns of logic, so ``lb_`` takes the centroid select and difference, ``lm1_`` the Booth recode
       and the carry-save tree, ``lm2_`` the product's carry-propagate add and ``la_`` the accumulate; ``fd_``
       retires two bits, and the FP32 multiplier and adder have two stages each.
     - The per-stage slack report at placement (runs/), and on the routed design
   * - R6
     - An early SRAM clock spends the skew budget and still leaves hold into the SRAM inputs failing.
     - Serious
     - The SRAM clock pins hang on the register tree with no planned offset, and hold into the SRAM inputs is
       padded with delay cells, counted in the area.
     - Hold at both corners after placement repair; the clock-tree measurement over every register and SRAM
       clock pin (routed flow)
   * - R7
     - The first outline missed 54%, and its band stack left the centre band facing only SRAM backs.
     - Serious
     - The core is derived from the measured area at 54% and 1.6:1, the inner rows stand back to back, the
       channels are about 300 um, a 60 um column gap carries north-south wiring, and the east strip holds
       argmin, score and fp32.
     - The floorplan check in CI and the placed congestion map (runs/)
   * - R8
     - The shift-mode output budget of 50% of the period is below the functional share of 50.4%, and some
       targets are left to the project's own scripts.
     - Serious
     - The shift output budget is 50.5% of the period. The cell ceiling of twice the estimate stays, and the
       cell count is recorded against the estimate. Clock insertion and skew are measured by the project's own
       script over every register and SRAM clock pin.
     - ``signoff run --early`` in CI on the placed DEF; the clock-tree script in ``make signoff``
   * - M1
     - The latency was about 19 cycles because four bank reads on port A were serialized.
     - Minor
     - Centroid and weight share one centering word, and both ports read in scoring. The specification states
       the exact latency.
     - ``test=workload`` (FIGURE latency_cycles, checked for every pixel)
   * - M2
     - The tile time keeps only about 14,000 cycles of margin, and the FP32 budget holds only with a fast
       schedule.
     - Minor
     - The FP32 phase is budgeted at most 12,500 cycles a class, and the tile time is measured.
     - ``test=workload`` (FIGURE tile_cycles against 600,000)
   * - M3
     - Covariance saturation is unreachable: a term is at most 262,016 and a word at most 1,073,221,632 after
       4,096 pixels.
     - Minor
     - The bound is stated in the specification, coverage excludes the saturation branches with it as the
       reason, and a formal proof covers the lane's saturating add.
     - formal/cov_sat_add.sby
   * - M4
     - The unit table did not add up, and the SRAM pin layers were misstated.
     - Minor
     - Corrected in the specification.
     - None needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A BIST session overwrites the stored initial centroids and target while the configuration stays in
       force, so the next tile gives plausible but wrong results with no flag. BIST granted between two beats
       of a packet lets the packet resume and be accepted although its first words were overwritten.
     - Serious
     - BIST entry ends the configuration and any packet in progress. A new configuration packet is needed
       after every BIST session, and pixels are dropped until it arrives.
     - ``test=bist`` (pixels after a BIST session dropped, packet interrupted by BIST discarded)
   * - S2
     - A discarded packet has already overwritten part of the configuration that was meant to stay, and the
       DMA and the block then disagree on the pass count.
     - Serious
     - The first beat of a packet ends the configuration in force, and only a well-formed packet sets a new
       one. Pixels are dropped until then.
     - ``test=errors`` (err_packet_short, err_packet_long, err_packet_tuser_drop)
   * - S3
     - After a tile error the block and the DMA count passes differently, so later tiles are scored with the
       wrong centroids and no new error is seen.
     - Serious
     - Any tile error ends the tile with an error word and ``tile_done``, and ends the configuration. Pixels
       are dropped until a well-formed packet or reset.
     - ``test=errors`` (every tile error followed by a recovery)
   * - S4
     - An overflowing forward solve makes the normalizer infinite, which passes a positive-and-not-NaN test,
       and every weight becomes infinity over infinity.
     - Serious
     - The normalizer must be finite and positive, every pivot finite and positive, and every weight finite,
       else the class is invalid.
     - ``test=special`` with nan_norm

Floorplan review
----------------

The floorplan was changed after global routing overflowed (runs/08): the SRAMs moved from two columns of four
rows across the middle of the core to a column at each side edge. The changed plan was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A lane channel holds about 145,000 um2 of rows, which at the placement density of 0.45 takes about
       65,000 um2 of cells against the 90,000 um2 of a lane, and nothing ties a lane to its channel. In the
       placement only 7% to 55% of a lane's named registers lie in its own channel, and the central units are
       spread over the east column.
     - Serious
     - Each lane is now held to its channel and a strip level with it by a placement region sized from the
       lane's area at the placement density (runs/15, L1 to L3 below). The fence of runs/08 held the named
       registers only and was smaller than the lane.
     - Routed timing and per-stage report, clock tree check (runs/09, runs/15)
   * - F2
     - The insertion delay estimate of 2.5 ns rests on the trunk, while the gated lane trees take 0.9 to
       1.3 ns below their gates because the lanes are spread (F1). The latest arrival was 2.555 ns against
       the limit of 2.7 ns, and the southern band's node was fed from the middle of the core and back.
     - Serious
     - Insertion delay and skew are measured on the routed design with extracted parasitics, and the own
       check fails above the limits. Feeding the southern band's node where the trunk turns north was tried,
       and raised the skew from 0.34 to 0.55 ns with no gain in insertion delay, so it was dropped. On max RC
       the insertion delay was 2.837 ns (runs/13). With the lanes in their channels and the trunk on Metal4
       and Metal5 it is 2.193 ns (runs/15).
     - ``make signoff`` (own clock tree check), runs/09
   * - F3
     - Tree balancing adds one buffer a round for 12 rounds and can leave trees early, and a balance buffer
       took over all loads of a tree root (38 and 14 loads against the fanout limit of 8).
     - Moderate
     - A balance buffer now goes in front of the root's clock input, so that the root keeps its loads, and the
       tree builder works under a fanout limit of 8. Skew is held by the clock tree check.
     - Sign-off electrical check, own clock tree check
   * - F4
     - The second net's TopMetal1 straps stood half a pitch after the first, at 778.2 and 1,534.2 um, inside the
       inner passages, with a via stack at every rail. All ten overflowing gcell edges lay beside them.
     - Moderate
     - The straps stand in VDD and VSS pairs, and the grid script derives their offset from the passages, so
       that every pair is at least 8 um clear of an inner passage.
     - Power grid log (offset and clearance), global route (runs/09)
   * - F5
     - The plan said every port is registered next to its pin, but the stream pins are about 0.8 to 1.4 mm from
       ``axis_in`` and ``axis_out`` in the centre strip, input pins feed gates before the registers, and ports
       met logic with no buffer.
     - Moderate
     - Every port now has a buffer at its pin. The port budgets are stated over the real distances, and the
       sign-off times them at every corner.
     - Sign-off slack and electrical checks
   * - F6
     - The region table added up to 2,352 um against the core width of 2,312.64 um, because the centre strip
       was given with the inner passages in it.
     - Minor
     - The table gives the placeable strip of 726.6 um, and the floorplan script and check hold the strip
       width net of the passages.
     - Floorplan check
   * - F7
     - The specification cited a run record that did not exist yet.
     - Minor
     - runs/09 records the run.
     - runs/09

Lane region review
------------------

Holding each lane to its channel changed the placement and the routing around the banks, and was reviewed the
same way, on placements and global routes of the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The repair buffers that placement adds join no region, and legalization moved those inside a region out
       of it, the reset tree's by up to 1,386 um: setup at placement fell to -2.519 ns.
     - Serious
     - The regions steer global placement only and are dropped before repair and legalization.
     - Placed timing (runs/15)
   * - L2
     - A lane strip beside its bank sends the lane's wires up and down the inner passage past the bank's
       corner, where the bank closes Metal2 and Metal4: 77 tracks over capacity at the corners.
     - Serious
     - Each strip stands level with its channel, and the passages are 45 um on both sides of a column.
     - Global route (runs/15)
   * - L3
     - With lanes packed at the channels' inner ends, a TopMetal1 pair at a channel end takes the tracks that the
       channel's wires need to turn into the passage; with passages of 50 and 40 um the pairs stood 0.6 um
       from a passage and 316 tracks overflowed.
     - Moderate
     - The pairs stand 302.4 um apart, about 50 um clear of the inner passages; the IR drop stays within its
       limit.
     - Power grid log, global route, sign-off IR drop (runs/15, runs/16)
   * - L4
     - A bank whose pin edge lies just above a line of the routing grid leaves its pins in a gcell that it
       covers almost wholly, and the single tracks over capacity gathered there.
     - Minor
     - Each bank and column edge covers at most 30% of the gcell that it cuts.
     - Floorplan check (planned bank places), global route
   * - L5
     - Repair replaced the buffers of ``scan_in[3]`` to ``scan_in[6]`` with buffers over a millimetre from the
       pin, so the timing models, which lump that wire at the pin, differed from the flat timing by up to
       27 ps.
     - Moderate
     - Each port buffer stands at its pin and the net from the pin is kept from repair.
     - Model check in ``make views``
   * - L6
     - The repair on the global routes worked on passing paths too (2,447 cells resized, 996 buffers added) and
       left 1 to 2 tracks over capacity that no reroute removed.
     - Minor
     - It repairs setup only if it fails and hold only where it misses the margin; every net is routed again
       and held to no track over capacity.
     - Global route stage (runs/15)

Speed grade review
------------------

The plan of the 150 MHz grade (release 2.0) and its locked limits were read once against the budgets and the
limits before its first run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets as shares of the period would shrink with it: 44.9% and 50.5% of 6.666 ns are 2.993 and
       3.366 ns, against the 3.2 and 3.6 ns that the chip's side is given, so a chip input arriving at 3.2 ns
       would fail at the pin after the swap.
     - Serious
     - The grade's functional budgets are fixed at 3.2 ns in and 3.6 ns out, as at 140 MHz
       (constraints/grade_150/func.sdc and the locked limits), leaving 3.256 and 2.856 ns inside.
     - Sign-off's ``sdc``, ``constrained`` and ``slack`` checks of the grade (runs/32)
   * - G2
     - Sign-off holds synthesized cells to 1.5 times the ``cells`` setting, so 64,000 admits 96,000.
     - Moderate
     - A locked goal holds ``logic_cells`` to 64,000.
     - The ``goals`` check of every sign-off of the grade: 50,933 logic cells (runs/32)
   * - G3
     - Coverage and mutant scores were asked for, not held, and an extra bench does not count at a release: the
       grade could sign off at 91% of lines, and a mutant that only an extra bench catches passes CI and fails
       the release.
     - Serious
     - The locked limits hold the locked bench's coverage of the grade's RTL at 98.0% of lines and 97.0% of
       branches; mutant bars stay at their defaults, and every survivor is listed with its cause. The capture
       mutants, which the unit benches catch, are an own test and not a sign-off figure.
     - Sign-off's ``coverage`` and ``mutants`` on the grade: 98.3% / 97.6%, 26 of 30 and 16 of 20 (runs/32);
       ``make capture-mutants``
   * - G4
     - CI took 16.5 to 22.6 minutes; coverage and mutants on a second RTL and the grade's flow through placement
       would take 35 minutes or more, and a longer FP32 pipeline would lengthen every bench run.
     - Moderate
     - Release 1.2's frozen sources run the bench alone, the grade's sources run in full, and the tree's flow step
       runs last. The FP32 sequence kept its cycles, so the bench's runs are as long as release 1.2's.
     - .ci/run's time in runs/33
   * - G5
     - A thinned grid could pass the 3% limit yet leave the chip less of the drop than the integration notes give
       it.
     - Moderate
     - The grade keeps release 1.2's grid, shape for shape, so its drop changes with its power alone, and the
       integration notes give the grade's drop and the chip's share.
     - Own check ``power-grid`` against release 1.2's DEF, sign-off's ``ir`` check (runs/32), integration notes

Power recovery at 150 MHz
-------------------------

The plan of release 2.1, register clock gating on the 150 MHz grade, and its locked limits were read once against
the budgets and the limits before its first run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Release 2.0 catches 26 of 30 mutants, the least that passes. A gate whose registers keep a hold multiplexer
       behind it adds an enable that no port can see when stuck at 1, so one such mutant in the draw fails the
       release, and an extra bench does not count at a release.
     - Serious
     - A gated register loads on every edge of its gated clock, with no hold multiplexer, so an open gate changes
       what it holds. Sign-off's mutants ran on the patched RTL before the layout. Eleven groups are always
       reloaded before they are read, so an open gate there does not show at the ports; the gate check covers
       them.
     - Sign-off's ``mutants`` on release 2.1's RTL: 27 of 30 and 17 of 20 (runs/35); ``make gate-faults``
   * - P2
     - A register gate under the lane or FP32 gate adds 0.55 to 0.7 ns to 2.211 ns of insertion, and the gate's
       drive of one serves about eight clock pins, so a wide group needs a tree below it.
     - Serious
     - Register gates take the free clock and fold in their unit's enable. The clock trunk splits each into
       copies of eight registers at the tree's leaves, each with one buffer, and the budget is derived again in
       the specification. Whole gates with trees below gave 1.28 ns of skew (runs/35).
     - Insertion, skew and the ``lb_`` stage after the tree and on the routed layout (runs/35, runs/37); own
       check ``routed-clock-tree``
   * - P3
     - Registers with a clear behind a gate that opens only on their load see no edge when a run starts with the
       reset low, so the output's valid flag could keep a random value.
     - Serious
     - Every gate whose registers have a clear opens in reset; the output slot 0, the valid flags and the counts
       stay on the free clock.
     - The locked bench's reset runs (``test=resets``, with random start values), sign-off's gate simulation from
       random and all-ones starts, the gate check from random start values
   * - P4
     - Checking 240 gates by fault runs at about 12 s each does not fit CI's 25 minutes.
     - Moderate
     - One run of the gate check compares every gate's clock with its group's load condition edge by edge, and
       faults are planted at run time in one build: all 480 in ``make signoff``, two gates of each kind in CI.
     - ``make gate-faults`` (own check of release 2.1), ``make gate-sample`` in CI, .ci/run's time (runs/38)
   * - P5
     - Gating the BIST port's input registers would make their clock 0.15 to 0.19 ns later at the fast corner and
       leave about 150 inputs short of hold.
     - Moderate
     - The BIST port's registers, the output slot and the stream flags stay on the free clock.
     - The fast-corner hold of every sign-off of release 2.1, and the hold cell count beside the power (runs/37)

Area recovery in a smaller outline
----------------------------------

The plan of release 3.0, release 2.1 in a smaller outline with its standard-cell area recovered, and its locked
limits were read once against release 2.1's figures and the floorplan script before the first script. The
findings and where each is covered:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A core of 2,259 x 1,412 um with the fixed die margins gives a die of 3,251,265 um2, over the goal, and is
       no whole number of sites and rows, which the floorplan script refuses.
     - Serious
     - The core is 4,706 sites by 373 rows (2,258.88 x 1,409.94 um, die 3,246,401 um2); the standard cells must
       come to at most 965,600 um2 at 54.5%, 3.0% below release 2.1's.
     - The area table by class of release 2.1 (runs/39), the trials in the planned core (runs/40), the
       floorplan check and sign-off's ``die_area_um2`` goal
   * - A2
     - The floorplan check estimates the utilization from the synthesized netlist with fixed allowances, which
       the recovery after placement does not move.
     - Serious
     - An own check of the routed DEF holds the standard-cell and SRAM area over the core between 53.5% and
       54.5%, and the die's aspect between 1.55 and 1.65.
     - Own check ``utilization`` at ``make signoff RELEASE=3.0``; ``make utilization-faults`` fails it on a wider
       die and on 15% more logic cells
   * - A3
     - Pins placed again by the same script lose release 2.1's order, and pins taken from release 1.2's DEF stand
       outside the new die.
     - Serious
     - A committed order file (eco/release-3.0/pin_order.txt) with each pin's edge, layer and offset from an
       anchor found by query; the pins stage maps them onto the new outline, and the flow needs no earlier
       layout. The grid comparison with release 2.1 does not apply to this release.
     - Own check ``pin-order``, ``make pin-order-faults`` (a swapped pair fails it), sign-off's ``frozen`` on
       ports and pin order against release 2.1's DEF
   * - A4
     - A later SRAM clock adds hold padding and cuts the read capture, and the hold class, about 20,300 um2, is
       too small to carry the recovery.
     - Serious
     - The SRAM clock is taken 0.25 ns ahead of its lane's registers at the slow corner, within the skew limit,
       and the rest comes from repair buffers, ties, the scan enable tree, synthesis and downsizing.
     - Trials 6 and 7 of runs/40 (6,450 um2 of hold padding with and without the advance), the own check
       ``routed-clock-tree``
   * - A5
     - With the columns, halos and passages fixed, the whole cut falls on placeable area, where release 2.0 and
       2.1 needed a lower density and a Metal2 cut to clear the inner bank corners.
     - Moderate
     - Release 2.1's netlist was placed and globally routed in the planned core first. The inner passage below
       the bottom banks came one or two tracks over; a Metal2 cut of 0.10 and no Metal4 cut cleared it.
     - Trials 4 to 9 of runs/40, the global route of every release 3.0 layout (no edge over capacity)

Single-port banks
-----------------

The plan of release 4.0, release 3.0 with a single-port SRAM in each lane's bank in an outline of its own, and its
locked limits were read once against the budgets, in ordinary operation, at errors and at mode changes. The outline
arithmetic, the single-port macro's timing, the iteration and scoring passes, the FP32 phase, the tile-start copy,
BIST on one port, SRAM power and IR drop were found sound; the risk that the centre strip, which holds the FP32
unit, loses a quarter of its area was left to the trial placements of both floorplans.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The covariance pass needs 36 bank accesses per pixel (two centering words and 17 read-modify-writes), and
       one port gives at most one product every other cycle. With the input held for the product window the pass
       takes 47 to 52 cycles per pixel and the tile reaches 600,000 cycles; a same-class read can overtake a
       pending write; the drain's counter ends before the last pixel's writes.
     - Serious
     - The pass runs in 36-cycle frames: products at the odd positions with reads in the even cycles and writes
       in the odd ones, the centering words in the two cycles left, and the next pixels' beats paced to the even
       positions between the products. The drains wait 80 cycles after the last beat.
     - The locked bench's nine runs with the lane's one-access, write-before-read and frame-position assertions
       (tile 546,565 cycles, latency 17, tile errors and a reset in the covariance pass among them, runs/44);
       the lane and sequencer unit benches; ``make schedule-mutants``
