Run 07: the clock tree, from the tree builder's own to a placed trunk
======================================================================

This run built the first clock tree of the placed design and repaired setup and hold against it
(``make cts clock-tree``, stages ``flow/cts.tcl`` and ``flow/clock_trunk.tcl``). It started on the placement of
run 05b, and its last figures are on the placement of run 06, which repairs hold with the ideal clock.

The clock enters at the southwest corner (x = 20 um on the south edge). The tree reaches 6,901 flops, the nine
clock gates (one for each lane and one for the FP32 unit) and 32 SRAM clock pins (``A_CLK``, ``B_CLK``,
``A_BIST_CLK`` and ``B_BIST_CLK`` of each bank). Insertion delay and skew are measured by
``scripts/clock_tree.tcl`` over every register and SRAM clock pin. It reads the late rising arrival at the slow
corner in mode ``func``, with wires estimated from placement, so the skew is the spread of these arrivals.

SRAM clock pins
---------------

The stage takes the 32 SRAM clock pins off ``clk`` before the tree is built. Afterwards each bank gets a
buffer of its own beside its clock pins. It copies the nearest leaf buffer of the ungated register tree and
hangs on that leaf's parent net, so the SRAM is clocked at the depth of the registers around it. Only leaf
buffers that reach ``clk`` through buffers alone count, since the SRAMs and the banks' capture registers run on
the ungated clock (a first attempt hung banks 0, 1, 3, 5 and 6 on gated lane nets). The tree is built with
``-no_inverters``, so that no such copy can change phase. On the final placement the SRAM clock pins arrive
between 2.237 and 2.347 ns, within the registers' range of 2.213 to 2.356 ns.

Trunk
-----

The trunk is placed by script. A ``sg13g2_buf_16`` stands at the clock pin, and further ones about every 650 um
lead east along the south strip and north up the column gap to the middle of the core, between the two inner
SRAM rows. From there one node in each channel feeds taps on the channel's centre line, one for each half of
the channel and, through a relay, one for each strip. Each clock gate is moved to the centre of its registers'
bounding box and fed from the nearest trunk node that has room under the fanout limit of 8. The trunk's nets
get a non-default rule of double width and spacing. The tree builder then builds below the taps and the gates
(``-clk_nets``, ``-sink_clustering_size 8``, ``-max_skew 0.25``).

The tree builder balances each listed net on its own, not the nets against each other. The stage therefore
measures the latest arrival below each tap and gate, and puts a ``sg13g2_buf_8`` at the root of every tree
that is more than 0.1 ns early, round by round, until none is. On the final placement:

.. code-block:: text

   clock trunk: tree clock_channel_1_west_net latest 1.540 ns
   clock trunk: tree clock_channel_2_west_net latest 1.884 ns
   clock trunk: tree clock_channel_2_west_strip_net latest 1.413 ns
   clock trunk: tree _000523_ latest 2.324 ns
   clock trunk: tree _000528_ latest 2.072 ns
   ...
   clock trunk: round 9, latest 2.356 ns, 0 trees earlier by over 0.1 ns

The gated lane trees set the insertion delay. The placer spreads each lane's registers far beyond its
channel half (lane 3 from x = 72 to 2,162 um and from y = 520 to 1,204 um, across the inner rows), so a gated
tree needs 1.2 to 1.5 ns below its gate. The ungated trees are ready 0.4 to 0.9 ns earlier and are padded with
159 buffers in all.

Variants
--------

Each row is one decisive version of the stage, measured by the project's script. The first five ran on the
placement of run 05b, the last two on that of run 06. Setup is at the slow corner, hold at both, after the
repair that follows the tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Setup, slow (ns)
     - Hold, slow / fast (ns)
   * - Tree builder from the pin, no trunk
     - 2.190
     - 0.152
     - 0.221
     - 0.124 / 0.050
   * - Trunk with a buffer every 300 um, gates where the placer put them
     - 4.120
     - 2.164
     - 0.000
     - 0.134 / 0.052
   * - Gates at the median of their registers, fed from the trunk
     - 2.954
     - 0.976
     - 0.138
     - 0.064 / 0.050
   * - Buffer at the pin, 650 um legs, gates at their box centre, trees balanced
     - 2.678
     - 0.200
     - 0.352
     - 0.123 / 0.051
   * - Same, gates kept off the SRAMs, up to 12 rounds of balance
     - 2.677
     - 0.139
     - 0.242
     - 0.123 / 0.050
   * - Run 06 placement, tree builder from the pin (``CLOCK_TRUNK=0``)
     - 2.082
     - 0.105
     - 0.209
     - 0.086 / 0.051
   * - Run 06 placement, trunk with its non-default rule (the stage's default)
     - 2.356
     - 0.143
     - 0.366
     - 0.115 / 0.051

Three causes decided the trunk's figures. With a buffer every 300 um the trunk took 0.95 ns to the middle of
the core, where the tree builder's own root reached it in 0.55 ns with three buffers, and the port's weak
driver spent 0.2 ns on the first leg until a buffer stood at the pin. The gates, which the placer had put
together near (1,490, 490) um, drove gated trees across the whole core. And the tree builder does not balance
the listed nets, so the trees had to be balanced by the stage.

On the run 06 placement the trunk meets both limits, with 0.34 ns of insertion margin against 0.62 ns for the
tree builder's own tree, for 9,000 um2 more cells (1,765,268 against 1,756,305 um2 with the SRAMs). Every
clock net drives at most 8 loads, and setup has no failing endpoint. The repair after the tree added 221 hold
buffers for both corners. In mode ``shift`` the same database meets hold by 0.115 ns at the slow corner and
0.028 ns at the fast one, and setup by 16.90 ns. At the typical corner the slowest edge at a register clock pin
is 63 ps.

The clock tree check fails on bad input. On the fifth variant, with ``CLOCK_SKEW_LIMIT=0.1``, it exits 1 with
``clock tree: FAIL, skew 0.139 ns over 0.100 ns``. On a copy of that database with the ``B_CLK`` pin of bank 3
taken off its net it exits 1 with ``clock tree: FAIL, 1 pins without a clock arrival, first
lane_bank[3].u_bank.u_sram/B_CLK``.

Unchecked
---------

The figures rest on wires estimated from placement. Insertion delay, skew and clock slew were not measured on
global or detailed routes. The script measures neither the shift mode nor the fast corner.
