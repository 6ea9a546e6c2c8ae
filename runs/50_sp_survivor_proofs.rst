Run 50: proofs of release 4.0's two new control survivors
=========================================================

Sign-off's mutant draw left two control survivors in release 4.0 that change no output, so no bench run can catch
them (runs/44): mutant 95, lane 7's ``frame_turn`` stuck at 1 as the load condition of ``lb_pending_class``
(rtl/lane.sv:313), and mutant 107, ``head_user`` stuck at 0 in lane 6's ``beat_valid`` (rtl/edelweiss_mfd.sv:344).
A miter of the whole top with the other units cut to free inputs had not finished in 15 minutes for the second one's
release 1.x form. Each is now split into a guarantee proof on the original block and a mutant proof that assumes
the guarantee, with hand-written invariants where k-induction needs them (eco/release-4.0/formal.patch, abd3738;
Verification, Mutant proofs).

``make release-make RELEASE=4.0 GOALS="proofs proof-faults"`` at abd3738, on an otherwise idle machine, passed in
467 s:

.. code-block:: text

   proof class_hold: PASS after 12 s
   proof beat_slot: PASS after 159 s
   proof stray_beat: PASS after 4 s
   proof pending_class: PASS after 9 s
   proof config_beat: PASS after 27 s
   proofs: PASS
   fault pending_class: proof refused the fault, as it must
   [.../fault_config_beat] summary: engine_0 (smtbmc yices) returned FAIL for induction
   fault config_beat: proof refused the fault, as it must
   proof-faults: PASS, every proof refused its fault

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Proof
     - Kind
     - Engine
     - On its fault
   * - ``class_hold``
     - guarantee
     - ABC ``pdr``
     - not run (see below)
   * - ``pending_class``
     - mutant 95
     - ABC ``scorr`` and ``pdr``
     - FAIL at frame 9
   * - ``beat_slot``
     - guarantee
     - ABC ``pdr``
     - not run (see below)
   * - ``stray_beat``
     - guarantee
     - k-induction, depth 6
     - induction fails with the stale mark an edge early (a run by hand)
   * - ``config_beat``
     - mutant 107
     - k-induction, depth 6
     - UNKNOWN, the induction step fails

The fault of ``config_beat`` (lane 6 taking every open beat slot as a beat, without ``head_valid``) does reach the
outputs: the locked bench's random run with seed 1 on release 4.0's RTL with that change failed on result word 1 of
rand_09 (``expected 01ffffee last 0, got 06004847 last 0``). The proof gives no trace for it because a trace needs a
configuration packet and a tile; a hand run of ABC ``pdr`` on the fault found none in 22 minutes.

Earlier attempts that did not decide: ABC ``pdr`` on the input stage, sequencer and argmin with both copies of lane
6 had proved 3 of 4 outputs after 25 minutes, and SMT k-induction on two whole lanes stalled on the multiplier. The
mutant proofs therefore take the guarantee as an assumption, and ``config_beat`` feeds the mutated lane's product
stage with the original copy's multiplier result under an asserted equality of the operands.

Not done: ``class_hold`` and ``beat_slot`` were not seen to fail on a faulty copy; a deliberately wrong
``class_hold`` ran 15 minutes in ``pdr`` without an answer, since a trace needs the covariance pass. The guarantee
models were run in the simulator on the streams err_config_in_tile and err_config_covariance with every assertion
checked (two and one stray beats, lane 7 pending for about 1,000 cycles, no assertion failed, and an assertion made
false on purpose did fail), in scratch copies that are not committed. ``config_beat`` compares lane 6's distance
only at the argmin's strobe, which rests on reading rtl/argmin.sv. Registers without reset start at 0 in both
copies, as in the other mutant proofs. The sign-off's control score stays 15 of 20, since its draw is unchanged.
