Edelweiss-MFD interface
=======================

Edelweiss-MFD is a matched-filter detector for hyperspectral pixels of 16 spectral components. You load a
configuration packet, then send each tile of up to 4,096 pixels once for every pass. The block clusters the
tile into eight classes by k-means, estimates each class's covariance, computes whitened target weights for
each class in FP32, and returns one result word per pixel in the last pass: the pixel's class and its
matched-filter score against the target. This document gives everything that is seen at the ports. A
testbench can be written from it alone.

All ports are synchronous to ``clk``. All timing statements count rising edges of ``clk``. A transfer on a
stream happens at an edge at which both ``tvalid`` and ``tready`` are high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 140 MHz in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released synchronously inside the block
   * - ``s_axis_tdata``
     - in
     - 16
     - Input beat: one 12-bit pixel component or one configuration word in bits 11:0
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 on every beat of a configuration packet, 0 on pixel beats
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a configuration packet, or last beat of the last pixel of a pass
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted, from a register
   * - ``m_axis_tdata``
     - out
     - 32
     - Result word, from a register
   * - ``m_axis_tlast``
     - out
     - 1
     - Last result word of a tile, from a register
   * - ``m_axis_tvalid``
     - out
     - 1
     - Result word valid, from a register
   * - ``m_axis_tready``
     - in
     - 1
     - Result word taken
   * - ``tile_done``
     - out
     - 1
     - One-cycle pulse after the last word of a tile is taken, from a register
   * - ``bist_en``
     - in
     - 1
     - Request for SRAM BIST access
   * - ``bist_ack``
     - out
     - 1
     - BIST access granted, from a register
   * - ``bist_sel``
     - in
     - 3
     - Bank addressed by both BIST ports
   * - ``bist_a_men``, ``bist_b_men``
     - in
     - 1
     - Memory enable of BIST port A or B
   * - ``bist_a_wen``, ``bist_b_wen``
     - in
     - 1
     - Write enable
   * - ``bist_a_ren``, ``bist_b_ren``
     - in
     - 1
     - Read enable
   * - ``bist_a_addr``, ``bist_b_addr``
     - in
     - 8
     - Word address
   * - ``bist_a_din``, ``bist_b_din``
     - in
     - 32
     - Write data
   * - ``bist_a_bm``, ``bist_b_bm``
     - in
     - 32
     - Write bit mask, 1 writes the bit
   * - ``bist_a_dout``, ``bist_b_dout``
     - out
     - 32
     - Read data, from a register
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional mode; bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` must be held at 0.

Normal operation
----------------

You first send a configuration packet. It stays in force for any number of tiles until reset, a new packet,
a tile error or a BIST session ends it. Every tile starts again from the configuration's initial centroids.

For a configuration with pass count P you send each tile P + 2 times, each time as the same N pixels in the
same order, with TLAST on the last beat of pixel N - 1. The block runs these passes:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pass
     - Work
   * - Iteration pass 1 to P
     - Classify every pixel, add it to its class's band sums and count, then update the centroids
   * - Covariance pass
     - Classify every pixel and accumulate its centered products into its class's covariance words
   * - FP32 phase (no input)
     - Turn every class's covariance into weights
   * - Scoring pass
     - Classify every pixel and return its result word

The block holds ``s_axis_tready`` low whenever it is not ready for the next beat, for example between passes
and during the FP32 phase. You may send the next pass as soon as the block accepts it.

A tile is in progress from the edge at which its first pixel beat is accepted until the ``tile_done`` pulse. After
the last beat of a scoring pass, ``s_axis_tready`` stays low through the edge at which ``tile_done`` is seen high.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is exactly 145 beats with TUSER = 1, and TLAST on the 145th beat only.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Beat
     - Bits
     - Content
   * - 0
     - 3:0
     - Pass count P, 0 to 15
   * - 1 + 16c + b
     - 11:0
     - Initial centroid of class c (0 to 7), band b (0 to 15)
   * - 129 + b
     - 11:0
     - Target signature, band b

Bits that the table does not name are ignored.

The first beat of a packet ends the configuration in force. The packet becomes the new configuration only if
it is well formed. A packet is a run of beats with TUSER = 1. It ends at its first beat with TLAST = 1, or at
a beat with TUSER = 0. It is discarded if it ends at any beat other than the 145th by TLAST, or if its 145th
beat does not carry TLAST. After a discarded packet no configuration is in force. Beats with TUSER = 1 that
follow a 145th beat without TLAST belong to the discarded packet, up to and including the next TLAST. A beat
with TUSER = 0 that ends a packet is taken as a pixel beat.

Pixels
~~~~~~

A pixel is 16 beats with TUSER = 0, component b (12-bit unsigned) in bits 11:0 of beat b. Bits 15:12 are
ignored. The first pass of a tile sets its pixel count N, 1 to 4,096, by TLAST on beat 15 of pixel N - 1. Pixel
beats that arrive while no configuration is in force are accepted and dropped.

The block does not check that the passes of a tile repeat the same pixels. Each pass works on the beats that it
receives, and the results are those of the scoring pass's pixels.

Result word
~~~~~~~~~~~

The scoring pass returns one result word per pixel, in pixel order, with TLAST on the word of pixel N - 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 23:0
     - Score, two's complement, 16 fraction bits
   * - 26:24
     - Class of the pixel
   * - 27
     - Invalid class: the class has no weights, and the score is 0
   * - 28
     - Tile error, set only on the error word (see Tile errors)
   * - 29
     - Score clamped: the unclamped score lies outside the 24-bit range (see Score); 0 on an invalid class and on
       the error word
   * - 30
     - Error cause: on the error word, 1 when the tile error was a configuration beat in a tile (see Tile errors);
       0 on every result word
   * - 31
     - 0

``tile_done`` is high for one cycle, in the cycle after the edge at which the word with TLAST is taken.

Arithmetic
----------

The block is bit-exact to the following definitions. Indices: class c in 0 to 7, band b, i, j in 0 to 15,
pixel n in 0 to N - 1 with components x(n, b).

Classification
~~~~~~~~~~~~~~

With the current centroids mu(c, b), 12-bit unsigned, the distance of a pixel to class c is

   D(c) = sum over b of (x(b) - mu(c, b))^2

which is exact in 28 bits. The pixel's class is the c of the least D(c). Ties go to the lower index.

Iteration pass
~~~~~~~~~~~~~~

For each class the pass forms the band sums S(c, b), the sum of x(n, b) over the pixels of class c (at most
24 bits), and the count n(c). After the pass, every class with n(c) > 0 gets the new centroid

   mu(c, b) = floor((2 S(c, b) + n(c)) / (2 n(c)))

which is the mean rounded half up. A class with n(c) = 0 keeps its centroid. At the start of each tile the
centroids are the configuration's initial centroids.

Covariance pass
~~~~~~~~~~~~~~~

With the centroids after the last iteration pass (the initial centroids when P = 0), every pixel is
classified, and with d(b) = x(b) - mu(c, b), a 13-bit signed value, its class's covariance words
A(c, i, j), for every pair i <= j, are updated in any order as

   A(c, i, j) = sat32(A(c, i, j) + floor(d(i) d(j) / 64))

where sat32 clamps to -2^31 and 2^31 - 1 after each addition. Every word starts at 0 in each tile. Because
|d| <= 4,095, a term lies between -262,017 and 262,016, and a word stays within 1,073,221,632 in magnitude
after 4,096 pixels, about half of 2^31. Saturation is therefore unreachable from the ports.

Because every term is floored, each word carries a bias of about -n/2 for a class of n pixels, the same in every
word. A compact class, with a spread of a few tens of LSB, or a class of fewer than about 50 pixels can
therefore have a non-positive pivot, and is then invalid.

FP32 arithmetic
~~~~~~~~~~~~~~~

FP32 values are IEEE 754 binary32. Every operation (add, subtract, multiply, divide, square root,
conversion from an integer) is computed exactly and then rounded once to 24 significant bits, to nearest with
ties to even, with an unbounded exponent. A rounded result whose magnitude is below 2^-126 becomes a zero of
the result's sign. A rounded result above the largest finite value becomes an infinity of that sign. An input
that is subnormal is taken as a zero of its sign. Every NaN result is 0x7FC00000. Special values follow IEEE
754 (for example x - x = +0, 0 times infinity is NaN, a finite value over 0 is an infinity of the combined
sign). Subtraction a - b is a + (-b).

Weights
~~~~~~~

For each class c in turn, in this exact order of operations, with p = a product, s = a running value:

1. Convert: a(i, j) = fp(A(c, i, j)) for i <= j, and a(i, j) = a(j, i) for i > j.
2. Cholesky factor, for j = 0 to 15:

   - s = a(j, j); for k = 0 to j - 1: p = L(j, k) * L(j, k), s = s - p.
   - The pivot s must be finite and greater than 0, else the class is invalid and its processing ends.
   - L(j, j) = sqrt(s).
   - For i = j + 1 to 15: s = a(i, j); for k = 0 to j - 1: p = L(i, k) * L(j, k), s = s - p; then
     L(i, j) = s / L(j, j).

3. Target offset: u(b) = fp(t(b) - mu(c, b)), exact, with t the target signature and mu the final centroids.
4. Forward solve, for i = 0 to 15: s = u(i); for k = 0 to i - 1: p = L(i, k) * y(k), s = s - p; then
   y(i) = s / L(i, i).
5. Normalizer: q = +0; for i = 0 to 15: p = y(i) * y(i), q = q + p. q must be finite and greater than 0, else
   the class is invalid.
6. Back solve, for i = 15 down to 0: s = y(i); for k = i + 1 to 15: p = L(k, i) * z(k), s = s - p; then
   z(i) = s / L(i, i).
7. Weights: w(i) = z(i) / q. If any w(i) is not finite, the class is invalid.
8. Quantize: e_max is the largest floor(log2 |w(i)|) over the nonzero w(i). The class exponent is
   E = max(e_max - 14, -128), or -128 if every w(i) is 0. The stored weight is
   m(i) = clamp(round(w(i) * 2^-E), -32,768, 32,767), rounded to nearest with ties to even.

q equals u' S^-1 u with S the class's covariance, so w = S^-1 u / (u' S^-1 u), and a pixel equal to the target
scores 1.0, up to the rounding of the stored weights (within about 0.1% when the largest magnitude of w(i) times
the sum of the magnitudes of u(b) is below 30). The weights do not depend on the scale of S, so the covariance
words are not divided by the class count. A class with no pixel or a single pixel has a singular S, and its pivot
test decides whether it is valid. A target equal to a class's final centroid gives u = 0 and q = 0, so that class
is invalid.

Score
~~~~~

In the scoring pass each pixel is classified with the final centroids. If its class is invalid, the result
has score 0 and bit 27 set. Otherwise, with d(b) = x(b) - mu(c, b),

   acc = sum over b of m(b) d(b)

(exact, at most 31 bits with sign) and the score is floor(acc * 2^(E + 16)), clamped to -2^23 and 2^23 - 1.
Bit 29 of the result word is 1 when the clamp acts, that is when floor(acc * 2^(E + 16)) lies below -2^23 or above
2^23 - 1. A score that lands exactly on -2^23 or 2^23 - 1 is not clamped, and its bit 29 is 0. The flag lets the
receiver tell a saturated detection from a true full-scale one. A pixel of an invalid class has bit 29 at 0.

Tile errors
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Error
     - Seen at
   * - Configuration beat in a tile
     - A beat with TUSER = 1 while a tile is in progress
   * - Misplaced TLAST
     - TLAST on a pixel beat other than beat 15
   * - Tile too long
     - Beat 15 of pixel 4,095 of the first pass without TLAST
   * - Pass too short
     - In a later pass, TLAST on beat 15 of pixel n < N - 1
   * - Pass too long
     - In a later pass, beat 15 of pixel N - 1 without TLAST

On any tile error the block ends the tile at the beat that causes the error, so a later beat with TUSER = 1 counts,
after ``tile_done``, as a beat of a packet and is no second error. BIST entry still waits for ``tile_done``. The
result words of the scoring-pass pixels completed before the error are delivered as normal, and a pixel whose beat
causes the error has no result word. Then one error word follows with TLAST, and ``tile_done`` pulses after it is
taken. The error word is 0x50000000 after a configuration beat in a tile and 0x10000000 after any of the other four
errors (bit 28 set, bit 30 the cause, class 0, score 0, bits 29 and 31 clear). The cause belongs to its own error
word and never carries into a later tile. The time from the beat that causes the error to the error word is not
specified. A beat that is accepted after the last beat of a pass can wait in the input register until the next pass
starts, and an error that it causes is then seen only at that point.

The configuration is ended, so every later pixel beat is accepted and dropped until a well-formed configuration
packet arrives or the block is reset. The beat that caused the error is consumed, and a configuration beat that
caused it is the first beat of a new packet. That packet is completed by the 144 beats that follow the one that
caused the error, including any that the block accepted before the error word, so after an error word with bit 30
set the DMA continues that packet rather than starting a new one. After any other error word it sends a whole
configuration packet. Either way it then sends the tile again from its first pass.

Backpressure
------------

Either side may stall at any time. Once ``m_axis_tvalid`` is high, the block keeps it, ``m_axis_tdata`` and
``m_axis_tlast`` stable until the word is taken. While ``m_axis_tvalid`` is low, ``m_axis_tdata`` and
``m_axis_tlast`` carry no meaning. The output FIFO holds four words, and the block stops
accepting pixel beats of the scoring pass before a result could overflow it. A stall on either side changes
only timing, never a result.

Latency and throughput
----------------------

With no backpressure on either side, the result word of a pixel is valid on ``m_axis`` exactly 17 cycles
after the edge at which the pixel's last component is accepted, so that it is taken at that edge plus 17.
This holds for every pixel, the last of a tile included, and does not depend on when the next pixel arrives.

At 8 lanes, an iteration pass takes 16 cycles per pixel, the covariance pass 33 and the scoring pass 18. With
no backpressure, a 4,096-pixel tile with P = 4, counted from the edge at which beat 0 of its configuration
packet is accepted to the edge at which ``tile_done`` is seen high, takes at most 600,000 cycles.

Reset
-----

``rst_n`` must be held low for at least 4 rising edges of a running ``clk``. Two of these edges cover the
two-flop reset synchronizer, and the other two give the SRAMs one cycle with every memory enable low on each
side of the BIST enable falling, as the SRAM datasheet demands before and after a change of BIST enable.

Let m be the first edge at which ``rst_n`` is seen high. While ``rst_n`` is low, and through edge m + 2,
``s_axis_tready``, ``m_axis_tvalid``, ``tile_done`` and ``bist_ack`` are low and no port accepts a transfer. The
first beat can be accepted at edge m + 3, and ``bist_en`` is first sampled for BIST entry at edge m + 2. Reset ends
any tile, packet, configuration and BIST session, empties the output FIFO, clears the tile-error flag and its
cause, and clears ``bist_a_dout`` and ``bist_b_dout`` to 0. A BIST write that is not done when reset is asserted is
lost. A tile interrupted by reset produces no further word and no ``tile_done``. SRAM contents are not cleared, and
no result depends on them. With ``test_mode`` high, ``rst_n`` acts directly with no synchronizer.

SRAM BIST access
----------------

The block grants BIST access to its eight banks. ``bist_en`` is sampled at every edge. At the first edge k at
which it is high and no tile is in progress, BIST entry begins: the configuration in force and any packet in
progress are ended, and every beat accepted after edge k is dropped. A tile that is in progress at edge k,
including one whose first pixel beat is accepted at edge k, runs to its ``tile_done`` first, and entry begins
after it. During entry the block stops accepting beats, lets one cycle pass with every memory enable low,
switches the SRAMs to their BIST inputs, lets a second such cycle pass, and then raises ``bist_ack``, so that it
is seen high at most 9 edges after entry begins. After a tile, entry begins at the edge at which ``tile_done``
is seen high.

While ``bist_ack`` is high, ``bist_sel`` selects one bank, and the BIST ports act on its ports A and B. A request
(enables, address, data and mask of a port, and ``bist_sel``) is sampled at an edge and counts only if ``bist_en``
and ``bist_ack`` are both high at that edge. A write sampled at edge k is done at edge k + 1. A read sampled at
edge k returns its word on ``bist_p_dout`` after edge k + 3 (seen at edge k + 4), and the output holds it until the
next read of that port returns or reset clears it, also outside BIST sessions. A read sampled at least one edge
after a write to the same word returns the new word. Write-through (read and write enables both high) returns the
new word. Ports A and B on one address in one cycle have no conflict handling: a read beside a write returns an
undefined word, and two writes leave an undefined word.

Keep ``bist_en`` high until ``bist_ack`` is seen high. Once you drop ``bist_en``, keep it low until ``bist_ack``
has fallen. When ``bist_en`` is sampled low at edge k, ``bist_ack`` falls after edge k + 1 (seen low at edge
k + 2), requests stop counting, one cycle passes with every memory enable low, the SRAMs return to their
functional inputs, a second such cycle passes, and from edge k + 5 the block can accept beats again. A new
configuration packet is needed after every BIST session, because BIST may have overwritten the stored centroids
and target.

Bank map
--------

Bank k (0 to 7) holds, for every class c:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address
     - Content
   * - 0 to 135
     - Covariance word of class c, pair slot s, at 17c + s; FP32 values in place during the FP32 phase
   * - 136 to 151
     - Band sum of class c, band 2k + h, at 136 + 2c + h
   * - 152 to 167
     - Centering word, same order: current centroid in bits 11:0, stored weight in bits 31:16
   * - 168 to 183
     - Initial centroid, same order, from the configuration packet
   * - 184 to 185
     - Target band 2k + h at 184 + h
   * - 186 to 189
     - FP32 working values of the class being processed

The pair (i, j) with i <= j has the index p = 16i - i(i - 1)/2 + (j - i), from 0 to 135, and is held in bank
p mod 8 at slot p div 8. Bank contents are visible only through BIST, and are not part of the functional
specification beyond this map.

Each word keeps the last value written to it. Words 168 to 185 are written as beats 1 to 144 of a packet are
accepted, also in a packet that is later discarded. The band sums and covariance words hold the sums of the last
pass that wrote them over the pixels that it took, without the pixel whose beat caused a tile error, until the FP32
phase overwrites the covariance words with its FP32 values. After ``tile_done`` the centering words hold the
tile's final centroids and, for each valid class, its stored weights. The block copies the initial centroids into
bits 11:0 of the centering words within 133 edges of the last beat of a well-formed configuration packet, and again
of each ``tile_done`` while that configuration stays in force, and each time clears the band sums (P > 0) within
150 edges or the covariance words (P = 0) within 270 edges.

Scan
----

Scan replaces every flip-flop by a scan flip-flop in eight chains, ``scan_in[i]`` to ``scan_out[i]``. With
``scan_en`` high the chains shift on every edge of ``clk``. The clock gates of the lanes and of the FP32 unit
are open while ``scan_en`` is high.
