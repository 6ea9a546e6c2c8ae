Run 53: source gap rates over 16 seeds, releases 3.0 and 4.0
============================================================

Run 49 gave 13.7% as the highest random gap rate at which release 4.0 keeps the workload tile within 600,000
cycles, from two seeds. Near that rate the tile time depends on the idle pattern by more than the margin, so the
figure belonged to those two seeds. The rate search of scripts/source_gaps.py now takes a number of seeds
(``--seeds``, ``GAP_SEEDS`` in flow/gaps.mk, 16 by default), searches each seed on its own, and reports the highest
rate of the grid that every seed holds, after running every seed at that rate. The grid starts at 13%
(``GAP_GRID`` 13:16:1) because every earlier point held with both seeds of run 49. No RTL, bench or locked file was
changed.

``make gap-table GAP_JOBS=3`` ran on c9e9525 with the script change in the working tree, at one thread a run and
three runs side by side, the fourth slot being kept for the edge counts below. It took 5,279 s for 432 runs: the
table's 16 runs with seed 1, 128 coarse runs (13% to 16%) and 288 fine runs (steps of 0.1%). Every run passed,
every word bit-exact, latency 17. The table's patterns gave run 49's cycles again, and the rule held in all 14 runs
with gaps. No seed came within the limit again above its lowest rate over.

.. code-block:: text

   source-gaps: release 3.0: every one of 16 seeds within 600,000 cycles up to 14.4% (598,724 to 599,593), first over at 14.5%
   source-gaps: release 4.0: every one of 16 seeds within 600,000 cycles up to 13.6% (598,589 to 599,671), first over at 13.7%
   source-gaps: wrote doc/source_gaps.rst
   source-gaps: PASS after 5276 s

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Seed
     - Release 3.0, highest within
     - Release 3.0, lowest over
     - Release 4.0, highest within
     - Release 4.0, lowest over
   * - 1
     - 14.4% (599,593)
     - 14.5% (600,051)
     - 13.7% (599,898)
     - 13.8% (600,406)
   * - 2
     - 14.6% (599,787)
     - 14.7% (600,276)
     - 13.7% (599,363)
     - 13.8% (600,116)
   * - 3
     - 14.5% (599,361)
     - 14.6% (600,003)
     - 13.8% (599,668)
     - 13.9% (600,377)
   * - 4
     - 14.5% (599,608)
     - 14.6% (600,182)
     - 13.7% (599,710)
     - 13.8% (600,341)
   * - 5
     - 14.6% (599,880)
     - 14.7% (600,422)
     - 13.8% (599,929)
     - 13.9% (600,518)
   * - 6
     - 14.5% (599,473)
     - 14.6% (600,086)
     - 13.8% (599,776)
     - 13.9% (600,432)
   * - 7
     - 14.5% (599,564)
     - 14.6% (600,010)
     - 13.8% (599,810)
     - 13.9% (600,185)
   * - 8
     - 14.4% (599,473)
     - 14.5% (600,085)
     - 13.7% (599,982)
     - 13.8% (600,383)
   * - 9
     - 14.6% (599,801)
     - 14.7% (600,380)
     - 13.7% (599,598)
     - 13.8% (600,081)
   * - 10
     - 14.5% (599,601)
     - 14.6% (600,134)
     - 13.6% (599,671)
     - 13.7% (600,039)
   * - 11
     - 14.6% (599,814)
     - 14.7% (600,428)
     - 13.7% (599,690)
     - 13.8% (600,019)
   * - 12
     - 14.6% (599,772)
     - 14.7% (600,265)
     - 13.7% (599,675)
     - 13.8% (600,072)
   * - 13
     - 14.6% (599,992)
     - 14.7% (600,482)
     - 13.8% (599,832)
     - 13.9% (600,304)
   * - 14
     - 14.4% (599,530)
     - 14.5% (600,042)
     - 13.7% (599,698)
     - 13.8% (600,210)
   * - 15
     - 14.5% (599,493)
     - 14.6% (600,102)
     - 13.7% (599,723)
     - 13.8% (600,100)
   * - 16
     - 14.6% (599,984)
     - 14.7% (600,623)
     - 13.8% (599,919)
     - 13.9% (600,289)

Every seed holds the limit up to 13.6% in release 4.0 and 14.4% in release 3.0. The seeds' own highest rates
spread over 0.2% in both releases, and at 13.7% seed 10 takes release 4.0 to 600,039 cycles, 52 frames of 36 cycles
lost in its covariance pass against 42 with seed 1. The idle share at the figure is 10.26% to 10.41% of the tile's
cycles in release 4.0 and 10.99% to 11.13% in release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Highest rate within 600,000 cycles
     - Run 49 (2 seeds)
     - Run 53 (16 seeds)
   * - Release 3.0
     - 14.4% and 14.6%
     - 14.4% for every seed
   * - Release 4.0
     - 13.7% for both
     - 13.6% for every seed

With the script's final form, ``make gap-short`` passed for releases 4.0 and 3.0 (every pattern within the rule)
and ``make gap-faults RELEASE=4.0`` passed, each of its three faults seen. A table run on tile r3_p4 with three
seeds and a limit of 54,000 cycles went through the new figure and table code in 81 s. The step to a lower rate
when a seed fails at the common rate, which no workload run needed, was tried with a stand-in runner only. The
workload table was written before two later edits to the script (the wording for two seeds, and the lowest rate
over after such a step), neither of which changes it.

Edge counts for the interface
-----------------------------

A probe bench in the build folder, not committed, drove release copies 1.2, 3.0 and 4.0 with given streams and BIST
requests and logged every transfer, every functional SRAM write and ``tile_done``. With P = 4 the first pixel beat
came 152 edges after a packet's last beat and the next packet's first beat 151 edges after the edge at which
``tile_done`` was seen high, 272 and 271 with P = 0, in all three releases. The time goes to the copy of the 128
initial centroid words into the centering words, one a cycle (their last write 133 edges after ``tile_done``), and
to the clear of the 16 band sum words (the 136 covariance words with P = 0). With ``bist_en`` sampled low at edge
k, a beat was accepted at edge k + 5. A BIST write sampled at the edge before reset was asserted did not land, and
``bist_a_dout`` read 0 from reset on. In release 4.0's covariance pass, with the source otherwise never idle, a
pause of up to three cycles after any of the 16 bands cost nothing, once in a pass and after every pixel (1 to 5
cycles tried after every band). Longer single pauses, up to 80 cycles after bands 0, 1, 2, 7, 8, 14 and 15, cost one
frame from 4 to 39 cycles, two from 40 to 75 and three from 76, with each step four cycles later after bands 0, 1
and 15. That is at most (L - 3) / 36 frames, rounded up, for a pause of L cycles.

Not run: more than 16 seeds, rates below 13% with seeds 3 to 16, a grid finer than 0.1%, and gaps together with
output backpressure, resets, tile errors or BIST. The probe bench's runs are not a project check.
