Run 49: tile time with source gaps, releases 3.0 and 4.0
========================================================

Release 4.0 paces its covariance pass in frames of 36 cycles, and a beat that misses its frame position waits a
frame. The locked bench feeds the workload tile without gaps, so what gaps at the source cost was not known. The
source gap bench (tb/gaps/source_gaps_tb.sv, c9077e6) feeds one tile with the source idle by a pattern and the sink
always ready, compares every result word with the model's, and counts each pass's cycles and idle cycles. No RTL
and no locked file was changed.

``make gap-table`` at c9077e6 ran the workload tile (4,096 pixels, P = 4) on both releases' copies, 124 runs at one
thread each, four side by side, in 541 s. Every run passed: every word bit-exact, ``tile_done`` in place, latency 17
cycles for every pixel. Without gaps the bench gives the locked bench's 534,212 and 546,565 cycles. The generated
tables are doc/source_gaps.rst.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Source (seed 1)
     - Release 3.0, cycles
     - Idle share
     - Release 4.0, cycles
     - Idle share
   * - No gaps
     - 534,212
     - 0.00%
     - 546,565
     - 0.00%
   * - Idle after every 16 beats
     - 558,803
     - 4.40%
     - 567,059
     - 4.34%
   * - Idle after every 4 beats
     - 628,463
     - 15.65%
     - 628,526
     - 15.65%
   * - Idle after every beat
     - 923,478
     - 42.60%
     - 874,426
     - 44.98%
   * - Random, 1%
     - 538,170
     - 0.75%
     - 549,899
     - 0.74%
   * - Random, 2%
     - 542,164
     - 1.50%
     - 553,254
     - 1.47%
   * - Random, 5%
     - 554,711
     - 3.78%
     - 563,798
     - 3.71%
   * - Random, 10%
     - 577,205
     - 7.61%
     - 583,004
     - 7.54%

The random rate is the chance of an idle cycle in each cycle in which no beat waits on the bus; the idle share is
the idle cycles over all the tile's cycles. In every pass but release 4.0's covariance pass, each idle cycle with
``s_axis_tready`` high cost one cycle (1.000 per idle cycle in the iteration passes; 0.93 to 0.94 in release 3.0's
covariance and scoring passes, where some idle cycles fall while ``s_axis_tready`` is low). Release 4.0's
covariance pass lost nothing in every pattern up to 5% and 13 frames (468 cycles) at 10%, where release 3.0's lost
7,022 cycles.

Highest random rate within 600,000 cycles (grid of 1%, then steps of 0.1%):

.. code-block:: text

   release 3.0, seed 1: 14.4% 599,593 cycles   14.5% 600,051
   release 3.0, seed 2: 14.6% 599,787 cycles   14.7% 600,276
   release 4.0, seed 1: 13.7% 599,898 cycles   13.8% 600,406
   release 4.0, seed 2: 13.7% 599,363 cycles   13.8% 600,116

Release 4.0 misses 600,000 cycles at 13.8%, which release 3.0 holds. The cause is in the frame schedule. Its
covariance pass takes 36 cycles a pixel against 33 and its drain 80 cycles against 32, so it starts 12,353 cycles
closer to the limit. Its pass takes a beat only every other cycle, so most pauses cost nothing there, and it wins
back most of what release 3.0's pass loses to gaps (10,131 cycles at 14%). But a beat that arrives after its
position (2b - 2 modulo 36) waits a whole frame, and the frames lost grow faster than the rate: 13 at 10%, 45 at
13.8% and 14%, 210 at 20% (seed 1). At 13.8% the 45 frames cost 1,620 cycles, without which the tile would take
598,786 cycles.

``make gap-short RELEASE=4.0`` (r3_p4, 160 pixels, five patterns, in CI) passed in 5 s, each pass within the rule.
A pause of three cycles after every 16th beat cost no frame there, and one of four cycles cost 160 frames, one a
pixel. ``make gap-faults RELEASE=4.0`` passed: the short case failed on a rule that makes idle cycles free in the
iteration passes (``iteration_1: ... rule 0: BROKEN``), on a case file with the last expected word changed (``word
159: expected 0a000001 last 1, got 0a000000 last 1``) and on a frame of 33 cycles (``175 frames of 33 cycles -13
... BROKEN``).

Not run: backpressure on the output together with gaps, resets, tile errors and BIST with gaps, and more than two
seeds in the rate search. The frame rule of the short case is loose (see Verification, Source gaps).
