Run 14: hold in scan shift without mass padding
===============================================

The hold repair after the timing ECO (flow/shift_hold.tcl) found 29 ends under the margin of 0.05 ns and added
1,276 cells to mend them: 1,264 ``sg13g2_buf_1``, 5 ``sg13g2_buf_2`` and 7 delay cells, in front of 793 pins on
789 nets. It also resized 92 cells. This run finds the cause and repairs the same layout with 26 cells.

Paths
-----

The step read eco.odb in mode ``shift``. It timed both corners on the typical extraction. Timed as sign-off does,
with the capacitance 12% higher at the slow corner and 12% lower at the fast one, the same layout has no end
under the margin at the slow corner (worst 0.083 ns) and 67 at the fast corner (worst -0.003 ns). 64 of them are
SRAM inputs of banks 0 to 2 (29 ``B_DIN``, 15 ``B_ADDR``, 13 ``A_ADDR``, 6 ``B_BM``, one ``B_MEN``), each driven by
a lane's ``la_`` register through one or two hold cells from placement. The other three are scan hops from a
lane register to an ungated register (``lr_a_data[0]`` of bank 1, ``u_axis_in`` and ``u_bist_port``), which
meet hold by 0.038 to 0.046 ns.

.. code-block:: text

   Startpoint: lane_bank[2].u_lane.la_b_address[7]$_DFFE_PP_    Corner: fast
      0.345 ^ clock_band_2_node/X (sg13g2_buf_16)
      0.431 ^ lane_bank[2].u_lane_cg.u_icg/GCLK (sg13g2_slgcp_1)
      0.957 ^ lane_bank[2].u_lane.la_b_address[7]$_DFFE_PP_/CLK
      1.408 ^ lane_bank[2].u_bank.u_sram/B_ADDR[7]          data arrival
      0.393 ^ clock_band_2_node/X (sg13g2_buf_16)
      0.967 ^ clock_band_2_west/X, behind 11 balance buffers
      1.109 ^ lane_bank[2].u_bank.u_sram/B_CLK
      0.300   library hold time
     -0.003   slack (VIOLATED)

Every one of these paths starts on a lane's gated tree and ends on the ungated tree. The lane's clock gate
hangs directly on a band node, and the SRAM's clock buffer hangs on the band's west tap, behind the balance
buffers. The SRAM is therefore clocked 0.125 to 0.162 ns after the lane registers at the fast corner. Against
that skew, the SRAM's hold time of up to 0.385 ns and the 0.05 ns uncertainty, the register and its hold cells
give 0.38 to 0.60 ns. Five of these paths were also read at the slow corner. There the skew is 0.24 to 0.35 ns,
but the data is slower in proportion, and they have 0.11 to 0.27 ns of slack.

Mode ``func`` on eco.odb has the same 67 ends, with the same slacks to within 0.05 ps. Func passed at sign-off
with +0.084 ns only because the layout carried this step's padding. The step is in effect the only hold repair
after routing for both modes.

Cause of the 1,276 cells
------------------------

By default the router's hold repair pads the ends that meet the margin narrowly as well as those that miss
it. Of the 793 pins behind the new cells, 741 are hold ends. In the step's own typical view,
18 of these were under the margin, 218 under 0.10 ns and all 741 under 0.20 ns (median 0.115 ns). The cells stand
one to four on a net, so no shared net or corner conflict was involved. Repair trials on eco.odb, before routing:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Repair
     - Ends under margin
     - New cells
     - Resized
     - Worst hold, fast
   * - Typical, both corners
     - default
     - 29
     - 1,276
     - 92
     - 0.095 ns
   * - Typical, both corners
     - ends that miss only
     - 29
     - 19
     - 12
     - 0.051 ns
   * - Scaled per corner
     - default
     - 67
     - 1,465
     - 140
     - 0.080 ns
   * - Scaled per corner
     - ends that miss only
     - 67
     - 26
     - 47
     - 0.051 ns

Fix
---

The step now times each corner on a scaled copy of the extraction, as sign-off does, and pads only the ends
that miss the margin (``repair_timing -hold -hold_missed_only``). It writes the extraction after routing and
reads it back for the final report. It stops without a database if hold misses at either corner. The chains
are unchanged, and no lockup latch was added. 1,321 of the 6,893 chain hops cross clock-gate domains, and all of
them meet hold.

Results
-------

The step on eco.odb at four threads took 17 s and routed with no violation. It added 24 ``sg13g2_buf_1``, one
``sg13g2_buf_2`` and one ``sg13g2_dlygate4sd2_1``, and it resized 47 cells (29 buffers into delay cells and 18
delay cells into slower ones). Timing with the router's extraction scaled per corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco.odb, before the step
     - Old step
     - New step
   * - Hold, slow corner, ``shift`` and ``func``
     - 0.083 ns
     - 0.257 ns
     - 0.142 ns
   * - Hold, fast corner, ``shift`` and ``func``
     - -0.003 ns
     - 0.076 ns
     - 0.049 ns
   * - Ends under 0.05 ns, fast corner
     - 67
     - 0
     - 1
   * - Setup, slow corner, ``func``: worst / total
     - -0.107 / -0.553 ns
     - -0.107 / -0.549 ns
     - -0.107 / -0.558 ns
   * - Cells added by the step / resized
     - 
     - 1,276 / 92
     - 26 / 47
   * - Delay cells (``sg13g2_dlygate*``)
     - 1,664
     - 1,699
     - 1,694
   * - Data buffers (``sg13g2_buf_*`` off the clock)
     - 7,623
     - 8,864
     - 7,619
   * - Area of both (um2)
     - 86,944
     - 96,470
     - 87,380
   * - Standard-cell area (um2) / utilization
     - 1,021,084 / 53.36%
     - 1,030,610 / 53.64%
     - 1,021,520 / 53.37%

``signoff run --only slack`` on the new layout, with its own extraction, passed 36 of 36 items:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (old step)
     - New step
   * - Setup, slow corner, ``func``
     - +0.068 ns
     - +0.068 ns (0.0675)
   * - Hold, fast corner, ``func`` / ``shift``
     - +0.084 / +0.084 ns
     - +0.067 / +0.067 ns
   * - Hold, slow corner, ``func`` / ``shift``
     - +0.261 / +0.261 ns
     - +0.208 / +0.208 ns

The worst hold end at sign-off is ``A_BIST_BM[14]`` of bank 3, driven from ``u_bist_port``. The next are two
scan hops from lane 3 to ungated registers (+0.068 and +0.069 ns). The scan shift simulation of the new netlist
passes on all eight chains, and the traced chains equal the stitching report flop for flop. The reset
simulation from an unknown state passes.

Not checked here: the full sign-off (DRC, LVS, equivalence and the rest), and a rebuild through ``make eco``.
The router's extraction scaled per corner agrees with sign-off's hold to about 20 ps but reads setup 0.17 ns worse.
Setup was therefore judged by its change, which is at most 2 ps, and by sign-off. Fast-corner hold in func
fell from +0.084 to +0.067 ns. The margin lost was the padding on ends that never failed. A margin of 0.08 ns
would cost 144 new cells and 0.10 ns 302.
