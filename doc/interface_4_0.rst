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
position waits for that position in the next frame: a stall on the input costs at most one frame. Between a
pixel's beats, the lanes multiply the products of the pixel two frames earlier.

The FP32 phase starts 80 cycles after the last pixel's last beat is accepted (32 in release 3.0), once every
lane's last covariance write has landed. A tile error in the covariance pass waits as long before its error word.

The iteration pass keeps 16 cycles per pixel, with its two band-sum reads and two writes a pixel, and the scoring
pass keeps 18, with its two centering words read in successive cycles. With no backpressure, a 4,096-pixel tile
with P = 4 took 546,565 cycles in the bench's workload (534,212 in release 3.0), within the 600,000 that the
specification allows. The latency from a pixel's last component to its result word stays exactly 17 cycles.

SRAM BIST access
----------------

While ``bist_ack`` is high, ``bist_sel`` selects one bank, and the BIST port acts on its one port. A write sampled
at edge k is done at edge k + 1. A read sampled at edge k returns its word on ``bist_a_dout`` after edge k + 3
(seen at edge k + 4), and the output holds it until the next read returns. A read sampled at least one edge after
a write to the same word returns the new word, and write-through (read and write enables both high) returns the
new word. Entry, exit, the guard cycles with every memory enable low and the need for a new configuration packet
after a session are as in release 3.0.

A BIST controller that drove both ports in one cycle must now make the two accesses one after the other. The
functional logic never raises the read and write enables of a bank together.

Bank map
--------

The bank map is release 3.0's. No schedule needed it to change: the covariance words of one class are read again
only 36 cycles after their previous write, the centering words are read in turn, and the FP32 unit never reads and
writes one bank in the same cycle.
