Edelweiss-MFD interface, release 4.0
====================================

Release 4.0 is release 3.0 with one single-port SRAM (RM_IHPSG13_1P_256x32_c2_bm_bist) in each lane's bank in
place of the two-port one. Everything in the interface specification holds for it, with the differences given
here. The stream ports, the configuration packet, the result word, the arithmetic, the latency, reset, scan and
the bank map are unchanged, and every result word is the same as release 3.0's.

Ports
-----

Port b of the BIST interface is gone, since the macro has one BIST port. The remaining BIST ports keep their names,
widths and timing.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Removed port
     - Width
     - Note
   * - ``bist_b_men``, ``bist_b_wen``, ``bist_b_ren``
     - 1 each
     - No port b
   * - ``bist_b_addr``
     - 8
     - No port b
   * - ``bist_b_din``, ``bist_b_bm``
     - 32 each
     - No port b
   * - ``bist_b_dout``
     - 32
     - No port b

That is 107 pins fewer. ``bist_en``, ``bist_ack``, ``bist_sel`` and ``bist_a_men``, ``bist_a_wen``,
``bist_a_ren``, ``bist_a_addr``, ``bist_a_din``, ``bist_a_bm`` and ``bist_a_dout`` stay as they are.

Covariance pass
---------------

A bank serves one access a cycle. In the covariance pass it serves, for each pixel, the two centering words of the
pixel's class and a read and a write of each of its 17 covariance words: 36 accesses. The pass therefore costs 36
cycles per pixel (33 in release 3.0), and the block paces the pass's pixel beats to the banks.

The pass runs in frames of 36 cycles. Beat b of a pixel (b = 0 to 15) enters the lanes only at frame position
2b - 2 modulo 36, so that a pixel's beats take every other cycle and its last beat comes at position 28. A beat
that is offered early waits in the input register, and ``s_axis_tready`` falls while it waits, so that with no
backpressure the input takes one beat every two cycles and 16 beats in each frame. A beat that comes after its
position waits for that position in the next frame, so the pass takes 36 cycles more. Between a pixel's beats, the
lanes multiply the products of the pixel two frames earlier.

The FP32 phase starts 80 cycles after the last pixel's last beat is accepted (32 in release 3.0), once every
lane's last covariance write has landed. A tile error in the covariance pass waits as long before its error word.

Because the pass takes a beat at most every other cycle, the input register and its skid register hold the next
beats while the lanes wait for their positions, and a pause of the source costs nothing as long as the next beat is
in the input register by its position. A pause that lets a beat miss its position costs one frame, and every later
beat of the pass moves with it. In every other pass, and in each pass of release 3.0, a cycle in which the source
holds ``s_axis_tvalid`` low while ``s_axis_tready`` is high costs one cycle, and an idle cycle while
``s_axis_tready`` is low costs nothing. With the source otherwise never idle, a pause of up to three cycles after
any beat costs no frame, and a pause of L cycles costs at most (L - 3) / 36 frames, rounded up (run 53).

The table gives the workload tile (4,096 pixels, P = 4) with the sink always ready. A fixed pattern holds
``s_axis_tvalid`` low for one cycle after every 16 or 4 beats taken. A random pattern holds it low with the given
probability in each cycle in which no beat waits on the bus (seed 1), since a beat, once offered, stays until it is
taken. Every result word matched the model's and the latency stayed 17 cycles in every run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Source
     - Release 3.0, cycles
     - Release 3.0, covariance pass lost
     - Release 4.0, cycles
     - Release 4.0, covariance pass lost
   * - No gaps
     - 534,212
     - 0
     - 546,565
     - 0
   * - Idle after every 16 beats
     - 558,803
     - 4,097
     - 567,059
     - 0
   * - Idle after every 4 beats
     - 628,463
     - 12,290
     - 628,526
     - 0
   * - Random, 1%
     - 538,170
     - 624
     - 549,899
     - 0
   * - Random, 2%
     - 542,164
     - 1,263
     - 553,254
     - 0
   * - Random, 5%
     - 554,711
     - 3,266
     - 563,798
     - 0
   * - Random, 10%
     - 577,205
     - 7,022
     - 583,004
     - 468 (13 frames)

Release 4.0 thus loses fewer cycles to gaps in its covariance pass than release 3.0, but starts 12,353 cycles
closer to the 600,000 that the specification allows, mostly from the three extra cycles per pixel. With random
gaps, each of 16 seeds keeps the workload tile within 600,000 cycles up to 14.4% in release 3.0 and up to 13.6% in
release 4.0 (run 53). Each seed's own highest rate in release 4.0 lies between 13.6% and 13.8%, and at 13.7% seed
10 takes 600,039 cycles. At 13.8% release 4.0 takes 600,406 cycles with seed 1, of which 1,620 are 45 lost frames:
as the rate rises, pauses of four cycles and more, and shorter pauses close together, become more frequent, and
each one that makes a beat miss its position costs a whole frame. The full tables, with the cycles lost per idle
cycle in each pass, are in Tile time with source gaps (doc/source_gaps.rst, made by ``make gap-table``).

The iteration pass keeps 16 cycles per pixel, with its two band-sum reads and two writes a pixel, and the scoring
pass keeps 18, with its two centering words read in successive cycles. With no backpressure, a 4,096-pixel tile
with P = 4 took 546,565 cycles in the bench's workload (534,212 in release 3.0), within the 600,000 that the
specification allows. The latency from a pixel's last component to its result word stays exactly 17 cycles.

SRAM BIST access
----------------

While ``bist_ack`` is high, ``bist_sel`` selects one bank, and the BIST port acts on its one port. A write sampled
at edge k is done at edge k + 1. A read sampled at edge k returns its word on ``bist_a_dout`` after edge k + 3
(seen at edge k + 4), and the output holds it until the next read returns or reset clears it. A read sampled at
least one edge after a write to the same word returns the new word, and write-through (read and write enables both
high) returns the new word. Entry, exit, the guard cycles with every memory enable low and the need for a new
configuration packet after a session are as in release 3.0.

A BIST controller that drove both ports in one cycle must now make the two accesses one after the other. The
functional logic never raises the read and write enables of a bank together.

Bank map
--------

The bank map is release 3.0's. No schedule needed it to change: the covariance words of one class are read again
only 36 cycles after their previous write, the centering words are read in turn, and the FP32 unit never reads and
writes one bank in the same cycle.
