Run 44: release 4.0's RTL on the locked bench
=============================================

Release 4.0 gives each lane one single-port SRAM. The RTL (eco/release-4.0/rtl.patch on release 3.0's copy) was
judged on the locked bench with its BIST patch (eco/release-4.0/tb.patch) before any layout, with
``make bench RELEASE=4.0`` (sign-off's lock, design, bench, coverage and mutants, 8 jobs) at commit bc85569 and the
same RTL.

The covariance pass
-------------------

A bank serves 36 accesses per pixel in the covariance pass: the two centering words of the class and a read and a
write of each of its 17 covariance words. The lane reads a covariance word one cycle after it issues its product
and writes it four cycles after, so products issued every other cycle read the bank in even cycles and write it in
odd ones. The pass therefore runs in 36-cycle frames. In frame positions 35 and 1 to 31 (odd) a lane issues the 17
products of the pixel classified two frames earlier, reading at positions 0 to 32 and writing at 3 to 35; the
first centering word of the pixel just classified is read at position 34 and the second at position 1 of the next
frame. Every bank cycle of a frame is used. The next pixels' 16 beats take the even positions 34 and 0 to 28, so
each pixel's last beat comes at position 28 and its class at 33, where the hand-over needs it. A first schedule
that read both centering words right after the class had no free bank cycle for them; the frame puts them in the
two cycles that the products leave.

The centered differences of a pixel are formed as its two centering words return (positions 0 and 3) into a
staging register of 26 bits a lane, and move into the broadcast register at position 33, after the last product of
the frame has read it. The pixel's own components still stand in the input's pixel register then, since the next
pixel's last beat comes at position 28 of the following frame. The pass drain and the error drain wait 80 cycles
after the last beat (the last write lands 79 cycles after it).

Results
-------

.. code-block:: text

   PASS  bench        12 of 12 items passed, 81 s
   PASS  coverage     4 of 4 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 512 s
   figures: bench_tile_cycles=5.4656e+05 bench_latency_cycles=17
   [edge 546577] tile workload: 4096 words bit-exact, 0 clamped, 546565 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - Workload tile (4,096 pixels, P = 4), cycles
     - 534,212
     - 546,565
   * - Latency, cycles
     - 17
     - 17
   * - Covariance pass, cycles per pixel
     - 33
     - 36
   * - Coverage, lines / branches
     - 98.3% / 97.6%
     - 98.6% / 97.9%
   * - Mutants, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 15 of 20

The tile grows by 12,353 cycles: 3 x 4,096 = 12,288 for the pass and 65 for its longer drain and the first pixel's
paced beats. Every run of the bench passes bit-exact with the lane's assertions on (one bank access a cycle, one read
source a cycle, classes at their frame position, a covariance word read only after its previous write) and the
top's assertion that a central read and write never meet in one bank. The FP32 phase makes no read and write of one
bank in one cycle in any run, so it needs no ordering and takes no longer.

The bench's runs reach the hazards of the review's finding S1: with a probe in a scratch copy of the sequencer (not
part of the tree), the errors run (seed 4) ends three tiles with an error in the covariance pass, two of them with
bank work in flight, and each resets run (seeds 5 and 3) one; each resets run also resets the block once in the
covariance pass. All passed.

Mutants
-------

The sign-off's draw over all modules leaves two survivors: the FP32 unit's ``write_previous`` without reset (as in
release 3.0) and bit 0 of the drain limit's select (``covariance ? 80 : 31``) inverted, which gives 81 or 30: the
covariance drain still ends after the last write, and the iteration drain's result words are done by then. In
control logic five survive, against three in release 3.0: ``tile_start`` in ``first_of_tile``, lane 0's
``lb_enable`` without reset and the FP32 class base as before, and two new ones:

- Lane 7's class hand-over enable stuck at 1 for ``lb_pending_class``. The register then follows the argmin's class
  a cycle late in every cycle, and the argmin's class changes only at frame position 32 in the covariance pass, so
  the register holds the same value at positions 0 and 33 where it is read. It changes no output.
- Lane 6 taking a configuration beat as a pixel beat (``head_user`` stuck at 0 in its ``beat_valid``), a survivor
  of releases 1.x argued before: the one beat that it can take is cleared from the lane's band count before the next
  tile.

The control score, 15 of 20, is below release 3.0's 17. Neither new survivor changes an output, so no bench run
can catch them; they stand in the open items.
