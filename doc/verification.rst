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
model/mfd_model.py runs a tile or a whole input stream. tests/test_model.py (14 tests, about 2 s) compares the
FP32 operations with the host's binary32 arithmetic on 20,000 random operands each where flush-to-zero cannot
matter, checks 55 special cases, a worked tile, the centroid and tie rules, the weights of correlated classes
against a double-precision solve, and the stream rules against the tile runs. It failed on copies of the model
with ties rounded away from zero, a truncating instead of flooring covariance term, a back solve that read
L(i, k) for L(k, i), and the misplaced-TLAST check removed. Its test of the score-clamped flag failed on copies
that take the flag after the clamp and that flag the bounds themselves. Its tests of the error word, with
0x50000000 after a configuration beat in a tile and 0x10000000 after the other four errors, failed on copies that
set bit 30 on every error word, on none, and that keep the cause into the next tile.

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
     - Every tile and packet error with its recovery, a configuration beat in an iteration, covariance and
       scoring pass, a pass too short right after such an error, pixels with no configuration, an error word
       right after a clamped word; the two streams cut in the scoring pass run again at full input rate
   * - ``test=resets``, and from a random start state
     - Reset idle, in mid-traffic at a spread of beats of a packet and of a pixel, mid-pass, in the FP32 phase,
       during results, at the minimum length, with a beat offered in the first cycle after reset, between a
       configuration beat in a tile and its error word, and in the first cycle after an error word is taken,
       each followed by an error word of another cause
   * - ``test=bist``
     - Every bank through both ports, masks, write-through, read latency and hold, requests before
       ``bist_ack``, ``bist_en`` at a spread of beats of a packet and of a tile and right after reset, pixels
       dropped after a session
   * - ``test=special``
     - Degenerate classes, ties, extreme values, the infinite normalizer, targets on a class mean at P = 0 and
       P = 4, P = 15, a P = 0 tile after a P = 4 tile, and five tiles aimed at mutants: near-ties between every
       pair of classes, a class empty in one iteration and used in the next, weights of magnitude over 2, a
       quantization tie and an exact multiply tie; clamp_bounds, with scores exactly on 2^23 - 1 and -2^23
       (flag clear) and one past each (flag set) beside an invalid class, and clamp_invalid, the same pixels with
       that class invalid, back to back with and without backpressure

The bench was seen to fail, on a behavioural stand-in of the block, for a latency one cycle long, BIST read
data one edge late, a BIST write before ``bist_ack`` taking effect, ``bist_ack`` falling late, a one-flop reset
synchronizer, a late ``tile_done`` and a result that changed while stalled; and on the RTL for a flipped
expected word, a dropped expected TLAST and a missing case file. On an early RTL it found real faults: BIST entry
soon after a tile let copy writes reach an SRAM in BIST mode, which the bank wrapper's guard assertion caught.

The bench does not cover scan and ``test_mode`` (held at 0), a 4,096-pixel tile under backpressure, unknown
values (Verilator is two-state), the memory enables and guard cycles inside the block except through the RTL's
own assertions, port A and B conflicts on one address (undefined), and resets at other phases than a quarter
period after an edge.

The bench compares all 32 bits of every result word with its case file, so every run checks the score-clamped
flag in bit 29. On release 1.0's RTL, which never sets it, ``test=errors`` and ``test=special`` failed
(runs/18_clamp_flag_bench.rst). ``make flag-mutants`` (scripts/flag_mutants.py) runs ``test=errors`` and
``test=special`` on an unchanged copy of the RTL, which must pass, and on seven mutants of the flag's logic in
rtl/score.sv: the high bound missed, the low bound missed, each bound itself flagged, bit 29 of the result
register stuck at 0, no clear on an invalid class and the flag on the error word. A mutant that no run catches,
or that cannot be built or run to a verdict, fails the target. All seven were caught; a mutant that changes
nothing, given through ``--add``, was reported as a survivor with exit 1.

The error cause in bit 30 is checked the same way, since the error words of the stream cases come from the
model. Every word is also checked to have bit 31 clear and bit 30 clear outside an error word, and the reset
steps build their own error words, 0x50000000 and 0x10000000. On release 1.1's RTL, which never sets bit 30,
``test=errors`` and both ``test=resets`` runs fail. ``make cause-mutants`` (scripts/cause_mutants.py) runs
``test=errors`` and both ``test=resets`` runs on six mutants in rtl/sequencer.sv and rtl/score.sv: the cause
never captured, captured on every error, never cleared, bit 30 on result words, and bit 30 of the error word
stuck at 0 and at 1. It follows the rules of ``make flag-mutants``, and ``--add`` takes the file as well.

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

Mutant proofs
-------------

Four of the eight mutants that survived sign-off are proved to change no output, and a fifth is proved so under
one stated assumption. Each proof is a SymbiYosys miter of the RTL and a mutated copy of one RTL file, which
formal/mutate.py writes under build/formal/mutants at run time. The copy must match the RTL text at a fixed
line, so a change of the RTL makes the script stop instead of proving something else. Every proof starts with
reset asserted in the first cycle and from zero in every register without reset, as the sign-off's own mutant
proofs do, and leaves reset and every other input free after that. ``make proofs`` runs all of them with the
saturating-add proof in 70 to 80 s and fails if one fails or runs past 300 s.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Proof
     - Mutant
     - Unit, compared outputs and engine
   * - ``write_previous``
     - FP32 unit's ``write_previous`` without reset
     - ``fp32`` with its operators, every output in every cycle; ABC ``scorr`` and ``pdr``
   * - ``class_base``
     - ``class_base[4]`` cleared while the FP32 unit is idle
     - ``fp32``; request flags in every cycle, bank, address, data and mask only with their request, because the
       lanes load them only then; ``scorr`` and ``pdr``
   * - ``fill_kept``
     - Output FIFO slot 3 written at every push
     - ``axis_out``; ``free``, ``m_axis_tvalid`` and ``tile_done`` in every cycle, ``m_axis_tdata`` and
       ``m_axis_tlast`` while ``m_axis_tvalid`` is high (doc/interface.rst, Backpressure); assumes no push
       into a full FIFO; ``pdr``
   * - ``push_into_free``
     - none (the assumption above)
     - ``axis_in``, ``sequencer``, ``score`` and ``axis_out`` with the lanes, banks and FP32 unit cut to free
       inputs: no push while ``free`` is 0; ``pdr``
   * - ``first_of_tile``
     - ``tile_start`` left out of ``first_of_tile``
     - ``sequencer`` and ``axis_in``, every output and every register of the two copies, with the band counter
       proved to be 0 in ``Idle``; k-induction, depth 2
   * - ``special_infinite``
     - Divide's special infinity without the zero-divisor term
     - ``fp32_divsqrt``, every output in every cycle, assuming that no divide starts with a divisor exponent
       of 0; ``scorr`` and ``pdr``

Cutting a unit's neighbours to free inputs is sound because the free inputs take every value that the
neighbours can drive, and both copies get the same values. A clock gate only removes edges, so a proof on the
ungated FP32 unit with free inputs also holds for the gated one. ``make proof-faults`` runs each mutant proof
on a change that does reach an output, and fails unless every proof ends without a pass:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Proof
     - Change
     - Result
   * - ``write_previous``
     - ``write_previous`` stuck at 0
     - FAIL, bus compare at step 147
   * - ``class_base``
     - ``class_base[4]`` cleared while the unit converts
     - FAIL, write address at step 156
   * - ``fill_kept``
     - Slot 2 written at every push
     - FAIL at step 8
   * - ``first_of_tile``
     - ``first_pass`` left out of ``first_of_tile``
     - induction fails (UNKNOWN); ABC ``pdr`` run by hand found a trace of 317 frames
   * - ``special_infinite``
     - Divide's special infinity on a zero divisor only
     - FAIL at step 15

``push_into_free`` failed at step 6 on a copy of ``score`` that also pushes whenever its last class shifts
left. The compare qualifications and assumptions are needed: ``fill_kept`` with the word compared in every
cycle fails at step 5, ``special_infinite`` without its assumption fails at step 15, and ``first_of_tile``
without the band rule fails induction.

Release 4.0's two new control survivors are proved invisible in its copy (eco/release-4.0/formal.patch), each in
two parts. A guarantee proof reads the original RTL of the input stage, the sequencer and the argmin with the one
lane, wired as at the top, with the other lanes, the banks, the divider, the FP32 unit, the score and the output
FIFO cut to free inputs that change only after a clock edge, and proves a property of the lane's inputs. The mutant
proof then takes exactly that property as an assumption. Reset is asserted at once and released at a clock edge,
as the reset synchronizer releases it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Proof
     - Property, and what is compared
     - Engine, time in run 50
   * - ``class_hold``
     - Lane 7's class input equals ``lb_pending_class`` while a pixel is pending, except at the frame turn
     - ABC ``pdr``, 12 s
   * - ``pending_class``
     - Lane 7's ``lb_pending_class`` loaded in every cycle: a miter of the lane and its mutated copy with every
       input free and shared, assuming ``class_hold``; every output in every cycle, every register but five, and
       the two class registers and three covariance addresses while the lane reads them
     - ABC ``scorr`` and ``pdr``, 9 s
   * - ``beat_slot``
     - Lane 6 never has an open beat slot in a cycle that issues a score or covariance product
     - ABC ``pdr``, 159 s (its own limit of 600 s)
   * - ``stray_beat``
     - After a configuration beat meets an open beat slot of lane 6, no slot opens until the band count clears,
       and no argmin strobe comes while the stray product may be in the distance
     - k-induction, depth 6, with a hand-written invariant, 4 s
   * - ``config_beat``
     - Lane 6 taking a configuration beat as a pixel beat: the original and the mutated top with every unit but
       the input stage, the sequencer and the reset synchronizer cut to ports, assuming ``beat_slot`` and
       ``stray_beat``; every register of the two tops and every pin of the cut units in every cycle
     - k-induction, depth 6, with a hand-written invariant, 27 s

In ``config_beat``, lane 6's inputs from each top feed a copy of lane 6 of its own, and the original copy's outputs
go into both tops, which is exact while the two copies' outputs are equal, and that is asserted in every cycle. The
invariant (formal/config_beat_props.sv) holds every other register of the two copies equal, lets the band count and
the prefetched centroid differ only until the band count clears, the product kinds only by the stray product in
its stage, and the distance only until a first band's product replaces it. The mutated copy's product stage takes
the original copy's multiplier result, which is exact because the proof asserts equal operands whenever that copy
issues a product. ``stray_beat``'s invariant ties the lane's beat enable and band count to the sequencer's, states
the beat slot from the sequencer's band and frame position, and follows the stray beat through the error drain, the
new packet or the BIST entry that it causes.

``make proof-faults`` runs ``pending_class`` on lane 7 loading ``lb_run_class`` in every cycle as well, which fails
at ABC frame 9 (the covariance address at the bank pins changes), and ``config_beat`` on lane 6 taking every open
beat slot as a beat without ``head_valid``, which ends UNKNOWN: the base case holds to depth 6 and the induction step
fails, as for ``first_of_tile``; a trace needs a configuration packet and a tile, several hundred cycles, and a hand
run of ABC ``pdr`` found none in 22 minutes. That change does reach the outputs: the locked bench's random run
(seed 1) on a copy with it fails on the first result words of rand_09. ``stray_beat`` with its stale mark set an
edge early fails its induction step. ``class_hold`` and ``beat_slot`` were not seen to fail on a faulty copy; a
deliberately wrong ``class_hold`` ran 15 minutes in ``pdr`` without an answer, since a trace needs the covariance
pass. The proof compares lane 6's distance only at the argmin's strobe, because the argmin loads a distance only
then, which was read from the RTL and is not proved.

Layout checks
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Seen to fail on
   * - tools/check_constraints.tcl
     - An SDC that names a port that does not exist, and one without the BIST budgets; on the hand-off
       netlist of release 1.1, a copy with ``u_score.push_data[28]``'s clock pin on an undriven net fails, while
       the spare flip-flops, whose clock pins are on tie nets, are counted in a note
   * - Timed ports in ``make check-constraints``
     - The constraints of c9e9525, which held ``scan_en`` in both modes (run 52), and in every CI run
       (``make constraint-faults``) a copy whose ``shift`` holds ``scan_en`` at 1: no mode times the port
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
     - The layout of run 11 with 19 tracks of overflow against a limit lowered to 5 in a copy of the
       settings, a copy that deletes the congestion markers after a route with 2 tracks over capacity, and a
       copy that routes without the router's congestion table (each stops with its own message)
   * - flow/routed_timing.tcl and flow/rc_corners.tcl (``make routed-timing``)
     - A missing SPEF, the min RC SPEF given to the slow corner, the typical SPEF given to the fast corner, a
       SPEF cut off mid-net, a SPEF cut after 60,000 of its 70,392 nets (10,392 drivers without parasitics),
       and a copy of the functional constraints at 7.0 ns (setup -0.095 ns); in ``shift``, a copy of the
       constraints that holds ``scan_en`` at 1, on which its window stops with no timed endpoint (run 54)
   * - Stage report (scripts/stage_slack.py with its control section)
     - A control table without one copy, a table with an unparsed slack, a worst-path table with a rank left
       out, and a missing table
   * - scripts/clock_tree.tcl (``make routed-clock-tree``)
     - The min RC SPEF at the slow corner, the SPEF with 10,392 drivers left out, and a skew limit of 0.4 ns
       with the insertion limit raised to 3.0 ns
   * - flow/extract.tcl
     - An empty file in place of the routed database
   * - Hold and limit stops in flow/shift_hold.tcl
     - A SPEF without its ``*C_UNIT`` line, and a shift SDC copy with a 45 ns minimum delay into one SRAM
       address pin, which the repair cannot meet; a copy of the stage without its load repair on release 2.1's
       ECO database, which stops on rebuffer1923's load in ``shift`` (run 54)
   * - scripts/check_lef.py, in ``make views``
     - Copies of the abstract without the antenna areas of ``s_axis_tdata[0]``, without those of
       ``m_axis_tdata[0]``, and with an obstruction on TopMetal2, and the abstract as the router writes it, whose
       obstructions cover every pin (``tests/break_views.py``)
   * - scripts/check_netlist.py, in ``make views`` and ``make check-netlist``
     - A netlist copy with the synchronizer's first flip-flop's reset tied off (``tests/break_netlist.py``), a
       copy with an SRAM module body, and a missing sign-off netlist
   * - Mode constraints read on the hand-off netlist, in ``make views``
     - A copy of the ``func`` SDC whose driving cells name the slow library, read with the fast cells, and a
       copy that sources another file
   * - scripts/model_timing.tcl (``make check-models``, in ``make views``)
     - A slow model without the setup arc of ``s_axis_tdata[3]``, a missing SPEF, a missing wrapper, a fast
       summary with the slow clock-to-output, and the models of a layout whose scan input buffers stood over a
       millimetre from their pins (four ports off by up to 27 ps)
   * - ECO patch inputs (flow/route.mk, before the functional ECO stage)
     - A copy of eco/release-1.1/clamp_flag.eco whose recorded hash of the new synthesis differs from the netlist's
   * - scripts/eco_patch.py (``make eco-patch``)
     - Release 1.0's RTL given as the changed RTL (the RTL did not change)
   * - Stage content sums (scripts/stage_reads.py, in every layout stage's sum)
     - A settings file that sources ``[glob flow/*.tcl]``, one that sources a file that does not exist, and a
       script that reads the grade settings with no value given for them: each fails with the line named, and
       the first stopped release 4.0's floorplan stage in a scratch copy (runs/48_stage_sums.rst)
   * - Release copies and layouts (flow/release.mk, ``make release-sources`` and ``make release-1.0``)
     - A hash file with one digit changed, a release 1.1 patch whose context line differs from the tree, the tree's
       rtl/score.sv with one line added above the patch's hunks (taken at an offset of one line), and a copy
       without flow/metal_eco.tcl and release 1.2's patch and spare map (each input named)
   * - Generated cases (``make check-cases``)
     - A case file with bit 29 of one expected word inverted, and a stale case file that the generator does not
       write
   * - Spare cells in flow/spares.tcl and scripts/spare_table.py
     - A spare moved onto another cell (the placement check fails), a stale committed table, a truncated DEF, a
       DEF without spares, an unplaced spare and a spare with an open input
   * - Spare cells in the own checks (``make spare-faults``, scripts/break_spares.py and break_spares.tcl)
     - Eleven copies of release 1.1's routed layout, each failing its check: a loaded net dropped from the SPEF and
       a functional register's Q taken off its net (annotation), that register's clock pin tied, a spare
       flip-flop with D on a functional net and one whose Q takes the register's loads (clock tree), the register
       with Q open, the spare with D on a functional net and with SCE left out (chain trace), and the register's
       clock pin tied, the spare's D on a functional net and the spare driving loads (constraint check). The old
       exceptions let five of them pass. The intact layout passes all four checks.
   * - Spare mapping inputs (flow/metal_eco.mk, before the metal-only stage)
     - A copy of eco/release-1.2/spare_map.txt whose recorded hash of release 1.1's DEF has one digit changed
   * - scripts/pin_table.py (``make pin-table``, ``make check-pin-table``)
     - A truncated PINS section, ``clk`` moved inside the edge, a pin on a corner, a POLYGON shape, a pin
       count one too high, a LEF pin longer than the DEF's, a pin missing from the LEF, a missing DEF or
       LEF, and a stale committed table

Own checks of the routed design
-------------------------------

``make signoff`` runs these before the sign-off and fails if one fails. The routed layout is extracted once with
the kit's nominal rules and the cut resistances of the technology LEF, and written as three SPEFs that differ only
in their capacitance unit: 1.12 for max RC, 1 for typical and 0.88 for min RC, as sign-off writes its own. Each
timing corner is timed in a session of its own, the slow corner on max RC and the fast corner on min RC, with the
cell views that sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Content
   * - ``routed-timing``
     - Setup and hold slack of every path group at both corners in ``func`` and in ``shift``, each 0 or better,
       with the window of ``scan_en`` in ``shift`` (integration notes, Scan), and the per-stage slack
       report at the slow corner on max RC (build/views/edelweiss_mfd_stages.rpt), whose stages must lie within
       1.5 ns of the tightest. The report also lists every lane copy of the broadcast control with its loads,
       tree delay and slack at placement and on the routed design, and the control registers among the worst
       100 setup paths.
   * - ``routed-clock-tree``
     - Insertion delay and skew over every register and SRAM clock pin at the slow corner on max RC, against
       2.7 ns and 0.6 ns. The fast corner on min RC is reported without a limit.
   * - ``scan-shift``, ``reset-x``
     - The scan shift through every chain of the routed netlist and the reset from an unknown state

A session stops when its SPEF is missing, when the SPEF's capacitance unit is not that of the corner's RC, and
when any driver is left without parasitics, but for inputs that reach no pin, outputs on no net of spare cells
(every input on a tie cell's net), and drivers that no pin loads (in release 1.2, the gate that the metal-only
ECO left unused and the tie cell whose one load it took), which are counted and printed. The clock check leaves
out a flip-flop only if its clock and every other input are on a tie cell's net and its outputs drive nothing
(the free spare flip-flops), and prints their number. The chain trace puts a scan flip-flop with Q open on no
chain only under the same rule, and the constraint check notes such a clock pin instead of failing on it. Each of
these exceptions was seen to fail on a bad input (``make spare-faults``, above). The simulations run the kit's cell and SRAM models without timing,
so they show connectivity and reset values, not races. The constraints set no slew limit on clock paths, so no
own clock-slew check is needed; the sign-off holds clock-pin slew to 150 ps.

``make views`` checks each hand-off view as it writes it. scripts/check_lef.py fails on a signal pin without
shapes or antenna data, on antenna areas that differ from the sum over the cells on the pin's net in the hand-off
netlist, on a layer of the macro that is not blocked or an obstruction over a pin, and on any obstruction on
TopMetal2. An input that reaches no cell may carry no antenna data (``s_axis_tdata[15:12]``).
scripts/check_netlist.py fails on a second module, which would be an SRAM body, and on a filler or decap
instance, and compares the hand-off netlist with the one that sign-off proves equal to the RTL. Each mode's SDC
may source or read no file and must read on the hand-off netlist without a warning, with the slow and with the
fast cells. scripts/model_timing.tcl times each corner's model in a wrapper with the ``func`` budgets moved from
the reference register to the ``clk`` port, and compares the setup and hold slack of every port with the flat
macro, timed without the credit of the shared clock path. A port timed on one side only, or off by more than
10 ps, fails; ``rst_n`` is reported and not compared, because the models leave its bound out. The fast model's
latest output must come before 0.8 of the slow one's, which catches a fast model written in a session with the
slow corner loaded.

150 MHz grade
-------------

The grade's function is judged by the locked bench alone, unchanged: tb/edelweiss_mfd_tb.sv with the cases of
tests/cases and release 1.2's bench and case patches, on the grade's RTL in its copy, with every run at the
grade's clock (``+period_ns=6.666``). It passes all nine runs bit-exact, with a latency of 17 cycles on every pixel
and 534,212 cycles for the workload tile, as release 1.2. Its coverage of the grade's RTL is 98.3% of lines and
97.6% of branches, against the locked 98.0% and 97.0%, and sign-off's mutants give 26 of 30 and 16 of 20 with the
same survivors as release 1.2 but one. Survivor 17 is now ``bist_a_men`` of bank 3 stuck at 1 where it makes
``a_read_issued``: the capture gate then opens on a BIST read request without the memory enable, and loads an
output that the SRAM's model holds between reads, so nothing changes at the ports. The macro's datasheet does not
promise that hold, so on silicon the register could take an undefined word. ``make capture-mutants`` runs the
same fault (``bist_read_a``) on the unit benches, whose model output is scrambled after every cycle without a
read, and catches it there.

``make capture-mutants`` (scripts/capture_mutants.py, in the grade's copy by ``make release-mutants``) plants
faults in the capture gates: a gate always open, not opened in reset, opened by the other port's read or by a
request without its memory enable, port A loading port B's output, a gate's scan enable tied low, and a capture
register without its clear. The unit benches run first, and the bench runs only on a mutant that they miss. The
bank bench scrambles the SRAM model's output after every cycle without a read, so a gate that opens then is seen;
it checks that the registers load in scan shift with no read, and, with the registers forced to a word at the
start and the reset dropped between two edges, that they clear in reset. The unit benches catch all thirteen
mutants in 106 s. The two read-request mutants first survived both the unit benches and the full-chip bench,
because neither drove a read request with the memory enable low; the bank bench's random traffic now drives the
other request pins of an idle port at random. The full-chip bench catches only the port swaps, because its SRAM
model holds its output and it never drives ``scan_en``.

The own check ``power-grid`` (scripts/compare_grid.py) compares every supply shape and via of the grade's routed
DEF with release 1.2's, and the die. ``make grid-faults RELEASE=2.0`` (tests/break_grid.py) copies release 1.2's
DEF with one fault at a time: a TopMetal1 strap moved by 1 um, a TopVia1 via removed, a Metal5 strap narrowed, a
Metal5 strap deleted, a via definition changed by 10 nm, the die 1 um wider and an unknown shape type. Each made
the comparison fail, and a copy with every stripe written from its other end passed. ``make check-pin-table
RELEASE=2.0`` compares the grade's pins, layers, positions, supply pins and die with doc/pins.rst, leaving out the
source lines and the antenna data, which follow each netlist; it failed on a table with one pin moved by 1 um.

Release 2.1
-----------

Release 2.1's function is judged by the same locked bench, unchanged, on its RTL in its copy at
``+period_ns=6.666``. It passes all nine runs bit-exact with a latency of 17 cycles and 534,212 cycles for the
workload tile. Coverage is 98.3% of lines and 97.6% of branches. Sign-off's mutants give 27 of 30 over all
modules and 17 of 20 in control logic, against release 2.0's 26 and 16, and were run on the gated RTL before its
layout (runs/35). The survivors are release 2.0's FP32 ``write_previous`` without reset, bank 3's ``bist_a_men``
stuck at 1 (150 MHz grade above), the divide's special-infinity condition and the FP32 class base, and two new
draws in old logic. ``u_sequencer.tile_start`` stuck at 0 in ``first_of_tile`` changes nothing, which
``make proofs`` proves (``first_of_tile``). ``lb_enable`` of lane 0 without its reset loads ``beat_enable``, which
is 0 in reset, on the two edges that the reset synchronizer always gives, so the missing clear never shows. The
second was drawn now because its block moved to the lane's own gated clock, whose text the draw follows. Sign-off's
own proofs settled none of the six survivors (runs/37).

The unit benches of the gated units (result stream, score, divider) drive the new ``scan_en`` inputs low and
pass unchanged otherwise. The proofs that read gated units (``push_into_free``, ``fill_kept``, ``first_of_tile``)
read a model of the clock gate, a latch open while the clock is low and an AND, and run with SBY's multiclock
option and ``scan_en`` held at 0 (eco/release-2.1/formal.patch). ``make proofs`` passes in release 2.1's copy, and
the two mutant proofs whose lines moved still refuse their faults. Four of release 2.1's sign-off survivors are
proved invisible there as before: ``first_of_tile`` (survivor 92), the FP32 ``write_previous`` (4) and class base
(101), and the divide's special infinity (27) on its stated assumption.

The bench's runs take 85 to 90 s together, against 37 s for release 2.0, because the simulator runs each of the
240 gate cells, 128 of them in the lanes' centroids, as a latch. Sign-off notes the time, and its mutant and gate
simulations take longer with it (495 s for the mutants with eight jobs on a quiet machine, 1,535 s in run 37
beside other runs).

Each gated register loads on every edge of its gated clock, so a gate stuck open changes what it holds. For 11
gates that does not show at the ports, because their registers are always loaded again before they are read:
the divider's held sum and count, divisor, remainder and quotient, score's pixel registers, sum and push word,
the sequencer's copy tag and copy word, argmin's class index and the third result slot. For the lanes' write data
and addresses an open gate changes only the SRAM's pins while the port is idle. These are covered by the gate
check:

``make gate-faults`` (own check of release 2.1 in ``make signoff``) builds ``gates_tb``, which runs the locked
bench's reset test (``+test=resets`` with random start values, resets in the middle of beats, copies and
divides) and binds a probe to every clock gate. For each of the 240 gates, tests/unit/gate_conditions.svh states
the cycles in which its group must load, from the design's timing: the sequencer's cycle count after a pixel's
last band and the pass kind for the lanes' work, the staged centroid write of the gate's class and band, the
divider's steps counted from the sequencer's update read, the output slots from the bench's own count of words
held. In every cycle the gate's clock must pulse exactly when its condition holds, or in reset, or in scan
shift. The run fails on a mismatch, on a gate with no row or a row with no gate, and on a gate that the run never
opens or never closes. ``scripts/gate_faults.py`` then forces each gate's enable to 0 and to 1 in turn, in the same
build, and each of the 480 faults must make the check fail on that gate; all are caught in 38 s after a
three-minute build. A centroid row stated one band off made the clean run fail at edge 213. CI plants two gates
of each of six kinds (``make gate-sample``).

The check is only as independent as its rows. Ten rows state the condition with the same signals that the gate's
enable uses (the sequencer's copy tag, last pixel and argmin gates, score's sum, push and pixel gates, the
divider's class counts), and the lane and FP32 unit gates with ``lanes_on`` and the FP32 phase. Faults that hold
an enable at 0 or 1 are caught as soon as the run opens and closes the gate, so they show that every gate is
reached and named rather than that every row is right. The runs never raise ``scan_en``, so the scan term is
not exercised here; the scan shift simulation of the routed netlist clocks every register through the gates.

Release 3.0
-----------

Release 3.0's RTL is release 2.1's: no patch set of its own changes a source file, so the locked bench, the unit
benches, the proofs and the gate check judge the same RTL in release 3.0's copy, and CI runs them there. The bench
passes all nine runs bit-exact at ``+period_ns=6.666`` with a latency of 17 cycles and 534,212 cycles for the
workload tile; coverage is 98.3% of lines and 97.6% of branches, and sign-off's mutants give 27 of 30 and 17 of 20, release
2.1's scores, with the survivors of release 2.1 (runs/42). The
gate check and its 480 planted faults run as release 3.0's own check ``gate-faults``.

What is new is in the layout, and each part is judged on the routed design:

- The routed utilization, standard cells and SRAMs over the core, and the die's aspect: own check ``utilization``
  (``scripts/area_table.py --utilization 53.5 54.5 --aspect 1.55 1.65`` on the routed DEF). ``make
  utilization-faults RELEASE=3.0`` runs it on two faulty copies of the routed DEF, which it must fail: one with the
  die 4% wider (52.28% and an aspect of 1.663) and one with 15% of the logic cells copied (55.88%), in run 43.
- The pin order: own check ``pin-order`` compares each edge's order of pins and their layers in the routed DEF
  with eco/release-3.0/pin_order.txt, which scripts/pin_order.py wrote from release 2.1's routed DEF. ``make
  pin-order-faults RELEASE=3.0`` swaps ``s_axis_tlast`` and ``s_axis_tready`` in a copy, which the check fails at
  the west edge's first pin. Sign-off's ``frozen`` check holds the ports and pin order to release 2.1's DEF.
- The power grid is derived anew from the outline, so the own ``power-grid`` comparison with the release before
  does not apply; sign-off's grid and IR drop checks stand.
- Shared tie cells, the scan enable tree and downsizing change the netlist's structure but not its function.
  Sign-off's ``equiv`` check proves the routed netlist equal to the synthesized one (with ``scan_en`` at 0, the
  scan outputs left out), ``make equivalence`` proves the placed netlist equal to the RTL in CI, and the own scan
  shift simulation of the routed netlist clocks every chain through the new scan enable tree. The downsizing
  script swaps a cell only for one of the same function and keeps every SRAM input's edge at 0.357 ns or less
  without crosstalk, 60% of the SRAM's limit; the router warns that with switching neighbours up to 75 SRAM inputs
  could pass that share (the worst at 0.541 ns, under the limit of 0.595 ns). Sign-off's slew check reads no
  crosstalk.

Release 4.0
-----------

Release 4.0's RTL changes the lane, the bank wrapper, the BIST port, the sequencer and the top
(eco/release-4.0/rtl.patch). Its function is judged by the locked bench with a patch that changes only the BIST
port's signals and tasks (eco/release-4.0/tb.patch, 11 insertions and 89 deletions): each two-port BIST cycle
becomes the same accesses on the one port in turn, every read checked against the same expectation of the bench's
bank model, and the 2,804 BIST reads of the bist run are all still checked. No two-port cycle of the bench used one
address on both ports, so no expectation had to change. The bench passes all nine runs bit-exact at
``+period_ns=6.666`` with a latency of 17 cycles and 546,565 cycles for the workload tile; coverage is 98.6% of
lines and 97.9% of branches, and sign-off's mutants give 28 of 30 and 15 of 20 (runs/44, runs/46).

The RTL carries assertions that every bench run checks: per lane, that a read and a write are never requested in
one cycle and that at most one read source is active; that a class of the covariance pass arrives at its frame
position; that a covariance word is read only after its previous write has left the lane's pipeline; per bank, that
the read and write enables are never high together in functional mode; and at the top, that a central read and
write never meet in one bank (which counts the FP32 phase's same-bank pairs: none). A probe in a scratch copy showed
that the errors run ends three tiles with an error in the covariance pass, two with bank work in flight, and that
each resets run ends one that way and resets the block once in the covariance pass (runs/44).

The unit benches follow the change (eco/release-4.0/units.patch): the bank and BIST port benches drive one port and
check a write-through; a new lane bench builds lanes 0 and 7 with their banks and checks each lane's bank pins in
every cycle against a schedule of the iteration, covariance and scoring passes written from the frame table, with
the distances, centered differences, partial sums and final bank contents; a new sequencer bench checks the frame
position, every band's beat position and the covariance drain. The gate check states each new gate's load
condition from the frame timing, not from the RTL's enables, and its 480 planted faults are caught. ``make
schedule-mutants`` plants 28 mutants in the frame logic (frame positions, the hand-over of pending and running
pixels, the stage loads, the request select, the sequencer's beat slots and drain), and ``make capture-mutants``
nine in the one-port capture; the unit benches catch all 37, and CI runs both. The proofs that build the sequencer
take its frame output, and ``make proofs`` and ``make proof-faults`` pass in the copy.

In the layout, the own checks of release 3.0 hold: ``utilization`` (54.09%, aspect 1.598) and ``pin-order``
against eco/release-4.0/pin_order.txt, which scripts/pin_order.py derives from release 3.0's list without port b's
pins. Sign-off's ``frozen`` check does not apply, since the ports differ, and the ``power-grid`` comparison does
not apply to a grid derived anew.

Source gaps
~~~~~~~~~~~

The source gap bench (tb/gaps/source_gaps_tb.sv) runs one tile case on a release copy's RTL with the sink always
ready and the source idle by a fixed pattern (L idle cycles after every N beats) or at random with a given rate and
seed, from its own generator. The source lowers ``s_axis_tvalid`` only in a cycle in which no beat waits on the bus,
and drives random data, TUSER and TLAST while it is idle. Every result word and its TLAST are compared with the
model's word in the case file, ``tile_done`` must come once, in the cycle after the TLAST word, no word may be
missing or extra in the 100 cycles after it, and every pixel's latency must be exactly 17 cycles. A run fails on a
mismatch, a case file of the wrong length, 300,000 cycles without a transfer or 5,000,000 cycles in all. It reports
the tile time as the locked bench counts it and, for each pass, the cycles, the idle source cycles, those of them
with ``s_axis_tready`` high, the longest pause and the beats. A pass owns the cycles after the previous pass's last
beat is accepted, up to its own last beat, so the centroid update and the FP32 phase count in the pass that follows.

``make gap-table`` runs the workload tile on releases 3.0 and 4.0 with seven patterns and searches, with each of 16
seeds (``GAP_SEEDS``), the highest random rate within 600,000 cycles, on a grid of 1% from 13% to 16%
(``GAP_GRID``) and then in steps of 0.1%. Its figure is the highest rate of the grid that every seed holds, and
every seed is run at it (run 53, all 432 runs bit-exact with latency 17, 88 minutes with three runs side by side).
``make gap-short RELEASE=4.0``, in CI, runs tile r3_p4 with five patterns and checks each pass against the table's
rule: a cycle lost for each idle cycle with ``s_axis_tready`` high, to within the pass's longest pause, and in
release 4.0's covariance pass (taken with the scoring pass that follows it) whole frames of 36 cycles, at most one
for each such idle cycle. ``make gap-faults`` shows the short case failing on a rule that makes idle cycles free in
the iteration passes, on a case file with one expected word changed and, for release 4.0, on a frame of 33 cycles.

The bench applies no backpressure on the output, no reset, BIST, tile error or configuration reuse, and runs one
tile a run. It runs in the simulator, not in sign-off's bench runs. The frame rule is loose (one frame for each
idle cycle with ``s_axis_tready`` high, where the runs lost far fewer), because no count of pauses at the ports
bounded the frames lost: whether a pause makes a beat late depends on the band at which it falls and on the pauses
just before it, and a rule that only pauses of four cycles or more cost a frame failed on r3_p4 at 25%. The rates
found hold for the seeds run, not for every sequence of pauses at that rate.

Known weaknesses
----------------

- Release 4.0's control mutant score, 15 of 20, is below release 3.0's 17: two new survivors change no output
  (Releases, Open items), and neither is proved invisible by an own proof.
- Release 4.0's input stall in the covariance pass costs up to a frame of 36 cycles; the bench's runs with stalls
  pass, and the cost was not measured.
- Release 3.0's routed utilization, 54.39%, lies inside its band of 53.5% to 54.5% but above the specification's
  54%, which the recovered netlist would reach only in a die over the goal (implementation specification, Release
  3.0). Its margin to the band's top is about 3,400 um2, and the flow's outcome moved by up to 5,000 um2 between
  placements of one netlist with different pins (runs/41), so a change that reruns its placement can leave the
  band. The own check ``utilization`` would then fail ``make signoff RELEASE=3.0``.
- Release 3.0's downsizing and ECO judge setup, hold, slew and load on the ECO's stand-in extraction, the typical
  rules scaled by 1.12 and 0.88. Sign-off's max RC read one net 2 fF over its load limit where the stand-in read it
  under (run 41); the ECO now keeps 5% of every load limit in hand. No figure says how close the other nets come.
- In release 3.0 the router warns that with switching neighbours up to 75 SRAM inputs could pass the 60% of their
  slew limit that repair keeps to, the worst at 0.541 ns against the limit of 0.595 ns. Neither the project nor
  sign-off times crosstalk.
- Release 3.0's clock insertion, 2.491 ns at the slow corner on max RC, keeps 0.21 ns to its limit of 2.7 ns,
  against 0.58 ns in release 2.1: the trees are balanced to the FP32 unit's, the latest, and the SRAM clocks stand
  0.35 ns ahead.
- The area trials of run 40 placed release 2.1's netlist with the pin script's default pins, not those mapped from
  release 2.1's order, and their figures differ from the release's by a few thousand um2.

- Sign-off's ``rtl`` check does not prove every compare point of the routed netlist equal to the RTL. In release
  1.0 (run 16) 51 of 23,265 points, product bits of the FP32 multiplier (``u_fp32.u_mul.fm1_product``), rest on
  20,000 random cycles; in release 1.1, 57 of 23,265. Its ``equiv`` check, which compares the routed netlist with
  the synthesized one, proves every point, and ``make equivalence`` proves the placed netlist equal to the RTL
  in CI.
- The ECO patch is found by comparing the two RTL versions signal by signal. A change that the RTL comparison
  cannot see, such as one in a synthesis setting, would not reach the patch; the ``equiv`` and ``rtl`` checks of
  the patched netlist are what prove it.

- The own extraction is not sign-off's. On the layout of run 11 it gave 0.7% more capacitance in all and 13 to
  15% more on the double-width trunk nets, and the own setup slack at the slow corner read 23 ps below
  sign-off's; on sign-off's own SPEFs the own timing gives sign-off's setup and hold slack to within 1 ps
  (runs/13).
- The own routed checks read the cell views of the kit's OpenROAD platform (revision 0.1.3), which sign-off
  reads, while synthesis and the layout stages read the kit's own (revision 0.1.4), which are slower. On the
  kit's own views the routed setup slack of run 11's layout at the slow corner on max RC read -0.139 ns.
- The port budgets count from a register near the mean clock arrival, and the own session and sign-off pick
  different registers, so own port slacks differ from sign-off's by up to 0.15 ns.
- The hold repairs after routing time each corner on the flow's own extraction with its capacitance scaled by
  1.12 and 0.88. The repair in ``shift`` covers ``func`` only where the two modes share an end; the ECO repairs
  hold in ``func``.
- The model check compares the models with the flat macro on the project's own extraction, not on sign-off's,
  and judges the ``func`` budgets only. ``shift`` has a 40 ns period, and its models are not written.
- The gate-level simulations are zero-delay, shift only (capture is not simulated) and start from one reset.
- The scan-chain fault targets name chain positions and one flop; after a change of the stitching they fail
  loudly rather than pass.
- Mutants: in the signed-off runs (runs/11 and runs/16) 26 of 30 over all modules and 16 of 20 in control logic are
  caught, and a rerun of the bench, coverage and mutants on the same RTL gave the same scores and the same
  eight survivors. The sign-off's own proof of the FP32 unit's ``write_previous`` without reset again ran out
  of time; ``make proofs`` proves it equivalent. ``make proofs`` also proves the FIFO slot, tile start and
  class-base survivors invisible, the last two with the bus fields and the FIFO word compared only where they
  are read. The divide's special-infinity survivor is proved invisible only on the assumption that no divide
  starts with a zero or subnormal divisor. That assumption holds because every divisor is a square root of
  a positive pivot, the normalizer after its positivity check, or a diagonal word that the unit wrote in the
  same class's Cholesky pass, but it is argued, not proved, since a proof would need a model of the banks.
  Three survivors are still argued only: lane 2's clock-gate enable stuck at 1, bank 4's port-B capture
  register without reset, and lane 6 counting a configuration beat as a pixel beat. Miters of the top with
  the other lanes, the banks' SRAMs, the FP32 unit, the divider, the score and the output FIFO cut to free
  inputs, and with the lane's clock gate modelled as a clock enable, did not finish in 15 minutes with ABC
  ``scorr`` and ``pdr``. Each needs a hand-written inductive invariant that relates the lane's pipeline to
  the sequencer's state.
- argmin_margins and empty_class_return check classes, not scores, and large_weights and empty_class_return
  aim at one class's copy of the logic each.
- Six of the ten random tiles have no valid class, because a tile of at most 48 pixels cannot give eight classes
  of 17 or more pixels; scores of valid classes come from the workload and the special cases.
- The covariance terms are floored, which biases every word by about -n/2, so compact or small classes come out
  invalid (doc/interface.rst, Covariance pass).
