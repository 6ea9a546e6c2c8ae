Run 35: release 2.1's first layout with register clock gates
============================================================

Release 2.1's RTL patch (commit f178da1) adds 215 register clock gates to release 2.0's 25 on the groups that run
34 chose, and moves each lane's unit gate into the lane for its ungated rest. The locked bench passed all nine runs
on it, coverage was 98.3% of lines and 97.6% of branches, and sign-off's mutants caught 27 of 30 and 17 of 20
(release 2.0: 26 and 16). The layout was made by ``make release-make RELEASE=2.1`` in the copy, with
flow/grade_150_lp.tcl, which hangs only the unit gates (lane rest, FP32, capture) on the trunk nodes and the
register gates on the taps. Synthesis gave 45,956 cells, 7,038 registers and 240 clock gates.

Placement
---------

Worst setup path of each class at placement (estimated wires, ideal clock, slow corner):

.. code-block:: text

   sram_read_capture     0.565 ns    1 points  lane_bank[5].u_bank.u_sram/B_DOUT[31] -> lane_bank[5].u_bank.lr_b_data[31]$_DFF_PP0_/D
   accumulate            0.410 ns   25 points  lane_bank[3].u_lane.lb_step[3]$_DFFE_PP0P_/Q -> lane_bank[3].u_lane.la_b_data[14]$_DFF_P_/D
   lane_operand          0.455 ns   28 points  u_axis_in.skid_valid$_DFF_PP0_/Q -> lane_bank[7].u_lane.lb_multiplicand[13]$_DFF_P_/D
   multiply              0.433 ns   28 points  lane_bank[0].u_lane.lm1_sum[1]$_DFF_P_/Q -> lane_bank[0].u_lane.lm2_product[29]$_DFF_P_/D
   fp32_stages           0.367 ns   42 points  u_fp32.running_in_adder$_DFFE_PP0P_/Q -> u_fp32.u_add.fa1_magnitude[28]$_DFFE_PP_/D
   control_fanout        0.717 ns   23 points  lane_bank[1].u_lane.lb_pass[1]$_DFF_PP0_/Q -> lane_bank[1].u_lane.la_b_data[17]$_DFF_P_/D
   input_ports           0.697 ns   14 points  m_axis_tready -> u_axis_out.slot_data[2][8]$_DFF_PP0_/D
   output_ports          0.675 ns    5 points  u_axis_in.ready$_DFF_PP0_/Q -> s_axis_tready
   clock_gating          1.054 ns   33 points  u_axis_in.pixel[2]$_DFF_PP0_/Q -> lane_bank[2].u_lane.centroid_store[11].u_centroid_cg.u_icg/GATE

Every stage lay within 1.5 ns of the tightest (``fa1_`` at 0.367 ns); ``lb_`` ran from 0.455 to 0.646 ns, against
0.447 to 0.643 ns in release 2.0 (runs/32). The gate enables are the loosest class, although every register gate's
enable carries its lane's enable, which is the deepest control term.

First clock tree
----------------

With each register gate whole, 199 of the 215 gates drive more than a leaf may (the input stream's pixel copy 192
registers, the lanes' write data 64, each centroid band 12), so the tree builder built a tree below each gate, and
the gate and its tree came on top of the taps' trees:

.. code-block:: text

   clock trunk: 215 register gates on the taps, 199 with trees below
   clock trunk: round 0, latest 2.573 ns, 39 trees earlier by over 0.1 ns
   clock trunk: round 11, latest 2.567 ns, 1 trees earlier by over 0.1 ns
     1.287         network latency u_axis_in.config_passes[2]$_DFFE_PP0P_/CLK
             2.567 network latency u_axis_in.post_pixel[169]$_DFF_P_/CLK
             1.280 skew

The latest sink came 0.52 ns later than release 2.0's (2.048 ns at the same point), and twelve rounds of balancing
buffers did not bring the early trees up to it. The skew broke the shift paths' hold: after repair 0.646 ns were
still missing at the fast corner (``u_fp32.u_divsqrt.fd_quotient[8]`` scan input). This is the nested-level case of
the review's finding P2, with the tree below the gate as the extra level.

Fix: the clock trunk splits each register gate into copies of at most eight registers, grouped by place, each
copy at its group's centre (``gate_leaf_size`` 8), so that each copy drives a leaf net and stands where a leaf buffer
would. The 199 gates became 561 gates with no tree below them. The tree builder's ``-balance_levels`` was tried
first and changed nothing.

.. code-block:: text

   clock trunk: 199 register gates split into leaf groups of at most 8, 346 copies added
   clock trunk: round 0, latest 2.112 ns, 40 trees earlier by over 0.1 ns
   clock trunk: round 5, latest 2.100 ns, 0 trees earlier by over 0.1 ns
             2.100 latency, 0.450 skew (estimated wires)

Routed
------

The layout then routed with no overflow. The own checks of the routed layout (``make signoff RELEASE=2.1``, run 36)
read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 32)
     - Release 2.1, this layout
   * - Setup, slow corner, max RC
     - +0.280 ns
     - +0.291 ns
   * - Hold, fast corner, min RC
     - +0.074 ns
     - +0.060 ns
   * - Clock insertion / skew, slow corner, max RC
     - 2.211 / 0.249 ns
     - 2.269 / 0.344 ns
   * - Tightest stage, routed
     - ``lb_`` +0.280 ns
     - +0.336 ns
   * - Power at the workload, 150 MHz, typical
     - 78.0 mW
     - 57.9 mW

The power figure is sign-off's ``power`` check alone (``--only power``) on a copy of the tree built with the same
files, whose routed DEF is equal to this one (sha256 42add2e0...). By group it is 18.5 mW of clock (21.8 before),
21.9 mW of registers (38.3), 13.9 mW of combinational logic (14.3) and 3.6 mW of SRAMs. The centroids' own power
fell from 8.71 to 0.07 mW, but their 256 gate copies and the tree above them still take 2.78 mW, so the gates'
clock pins are now the largest part of what the gated groups cost.
