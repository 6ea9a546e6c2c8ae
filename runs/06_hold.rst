Run 06: hold repair at placement, slow and fast corners
========================================================

Until this run the placement stage loaded only the slow corner and repaired no hold. With the ideal clock the
SRAM inputs then missed hold wherever a short path led to them from a flop, because the SRAM needs its data,
mask and address held far longer than a flop takes to change its output. At the slow corner the SRAM needs 0.91 ns of hold
on ``B_BM`` and the driving flop's clock-to-output is 0.31 ns:

.. code-block:: text

   Startpoint: lane_bank[1].u_lane.la_b_mask[3]$_DFFE_PP_
   Endpoint: lane_bank[1].u_bank.u_sram
   Corner: slow
      0.012    0.103    0.305    0.305 ^ lane_bank[1].u_lane.la_b_mask[3]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
               0.138    0.000    0.305 ^ lane_bank[1].u_bank.u_sram/B_BM[3] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.913    0.963   library hold time
                                -0.658   slack (VIOLATED)

The same path misses by 0.264 ns at the fast corner (0.132 ns against 0.346 ns). Every endpoint that failed
hold, at either corner, was an SRAM input.

Fix
---

The stage now loads both corners in one session: the slow one (cells and SRAM at 1.08 V and 125 C) and the
fast one (cells at 1.32 V and -40 C, the SRAM at 1.32 V and -55 C, its only fast view). Setup binds at the slow
corner, where the worst slack is 0.405 ns against 1.91 ns at the fast one. After setup repair and ahead of
detailed placement, ``repair_timing -hold`` pads every endpoint at both corners to a margin of 0.10 ns beyond
the 0.05 ns hold uncertainty. Delay cells are allowed in layout, although synthesis never uses them.

The margin stands in for the clock slew that the ideal clock leaves out. The SRAM's hold time grows with the
slew at its clock pin. Read from its Liberty tables at a clock slew of 0.107 ns instead of 0.008 ns:

.. list-table::
   :header-rows: 1

   * - SRAM input
     - Slow corner
     - Fast corner
   * - Data and mask (``DIN``, ``BM``)
     - +0.032 ns
     - +0.011 ns
   * - Address (``ADDR``)
     - +0.094 ns
     - +0.051 ns
   * - Enables (``MEN``)
     - +0.086 ns
     - +0.051 ns

A margin of 0.10 ns therefore keeps the SRAM inputs met up to about 0.1 ns of clock slew at the SRAM. The
repair after the clock tree, with the propagated clock, settles what the real slew and skew move.

Both corners share one session. Corners mix there only in the latency of generated clocks and in written
timing views, and this design has one clock, no generated clock, and writes no view from this stage.

Results
-------

``make place`` at four layout threads, in mode ``func`` with the ideal clock, 5% derate, 0.21 ns setup and
0.05 ns hold uncertainty, wires estimated from placement. The first column is the placement of run 05b, timed at
both corners afterwards. The second is the new stage without the hold repair.
The report ``place_hold.rpt`` of the stage gives:

.. code-block:: text

   slow setup                 worst   0.405 ns, total     0.000 ns over    0 failing endpoints
   slow hold                  worst   0.122 ns, total     0.000 ns over    0 failing endpoints
   slow hold at SRAM inputs   worst   0.122 ns, total     0.000 ns over    0 failing endpoints
   fast hold                  worst   0.098 ns, total     0.000 ns over    0 failing endpoints
   fast hold at SRAM inputs   worst   0.098 ns, total     0.000 ns over    0 failing endpoints
   hold cells 1526, 20863.8 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner only, no hold repair
     - Both corners, no hold repair
     - Both corners, hold repair
   * - Setup WNS, slow (ns)
     - 0.505
     - 0.404
     - 0.405
   * - Setup TNS, slow (ns)
     - 0
     - 0
     - 0
   * - Hold WNS, slow (ns)
     - -0.658
     - -0.654
     - 0.122
   * - Hold TNS, slow (ns)
     - -278.0
     - -276.2
     - 0
   * - Failing hold endpoints, slow
     - 636
     - 637
     - 0
   * - Hold WNS, fast (ns)
     - -0.264
     - -0.263
     - 0.098
   * - Hold TNS, fast (ns)
     - -116.0
     - -115.3
     - 0
   * - Failing hold endpoints, fast
     - 654
     - 654
     - 0
   * - Cells named by hold repair
     - 6
     - 14
     - 1,526
   * - Their area (um2)
     - 94
     - 136
     - 20,864
   * - Area, cells and SRAMs (um2)
     - 1,710,540
     - 1,711,966
     - 1,732,895
   * - Utilization after detailed placement
     - 51.5%
     - 51.5%
     - 52.1%
   * - Global-route overflow
     - 5,891
     - not run
     - 5,685
   * - Stages within 1.5 ns of the tightest
     - 45 of 45
     - not run
     - 45 of 45

Worst hold slack before the repair, by SRAM input (slow and fast corner, ns): ``B_BM`` -0.658 and -0.264,
``B_DIN`` -0.610 and -0.247, ``B_ADDR`` -0.386 and -0.178, ``A_ADDR`` -0.347 and -0.162, ``A_BIST_DIN``
-0.280 and -0.095, ``A_BIST_BM`` -0.113 and -0.046. The enables (``MEN``, ``REN``, ``WEN``) failed only at the
fast corner, by up to 0.032 ns. After the repair the worst SRAM input is ``A_BIST_DIN[2]`` of bank 4 at the
slow corner (0.122 ns) and ``A_BIST_DIN[25]`` of bank 7 at the fast one (0.098 ns, 2 ps under the margin after
legalization).

The 1,526 cells are 929 ``sg13g2_dlygate4sd3_1``, 103 ``sg13g2_dlygate4sd2_1``, 80 ``sg13g2_dlygate4sd1_1``,
399 ``sg13g2_buf_1``, 14 ``sg13g2_buf_2`` and one ``sg13g2_buf_4``. The repair also resized 325 cells. About
1,340 of the cells stand in front of 681 SRAM inputs, in chains of one to three. The rest pad other endpoints that
met hold by less than the margin at the fast corner. The floorplan allows 1,600 ``sg13g2_dlygate4sd3_1``
(26,127 um2) for this padding, so the outline holds.

The 0.1 ns of setup slack that the stage lost comes from loading the fast corner, not from the hold repair: the
same stage without it ends at 0.404 ns. Global placement and ``repair_design`` now see the fast corner as
well (``repair_design`` found 187 slew and 41 load violations instead of 135 and 33), so the placement
differs. The tightest stage is now the FP32 divide step (``fd_remainder``, 0.405 ns).

The placement stage took 43 to 70 s at four threads on a shared machine, of which the hold repair took 1 to
2 s.

Checks
------

- Three placements at four threads, two in the stage folder and one in a fresh folder from the synthesized
  netlist on, wrote the same DEF.
- The floorplan check passes (49 items), scan stitching gives eight chains of 862 and 863 flops, and the
  stage's placement and supply checks pass.
- The per-stage slack report keeps all 45 stages within 1.5 ns of the tightest (0.405 ns).
- The equivalence check proved the placed netlist equal to the RTL (60 s).
- The constraint check of both modes passes on the placed design when it reads the technology and cell
  abstracts of the kit's OpenROAD platform. Run as the make target, it reads the kit's own technology LEF,
  which lacks the grid's via rule ``viagen56``, and stops on the DEF before reading any constraint. This fails
  the same way on the previous placement.
- In mode ``shift`` the placed design also meets hold at both corners with the ideal clock (same worst pins).
- The early sign-off on the placed DEF passes lock, sdc (20 of 20), constrained (19 of 19) and exceptions
  (3 of 3), as in run 05b.

Not run or left open
--------------------

- The clock is ideal. Clock tree, routing, extraction and sign-off timing were not run, so the hold figures
  above hold only until the tree's skew and slew are known. Hold must be repaired again after the tree.
- Both corners use the same per-micron wire values. Sign-off takes the fast corner with minimum RC, so its
  wire delays there will be somewhat smaller than those estimated here.
