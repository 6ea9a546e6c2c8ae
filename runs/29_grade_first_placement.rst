Run 29: release 1.2 at 6.666 ns through placement
================================================

The first run of the 150 MHz grade took release 1.2's RTL and floorplan unchanged and made them at 6.666 ns with
the grade's constraints (constraints/grade_150/func.sdc: 0.21 ns setup uncertainty, 5% OCV at the slow corner,
the port budgets of 3.2 and 3.6 ns), scan flip-flops, the nine clock gates and the spare clusters placed with the
design. It ran in a copy of the tree with release 1.2's patches and the grade's design patch, and was run again
later from the same files to produce the class table below, with equal results.

Synthesis gave 54,907 cells, 52,002 without buffers and ties, and 6,902 flip-flops. Placement with an ideal
clock met setup with +0.114 ns and fast hold with +0.099 ns after 1,340 hold cells.

Worst path of each class at placement (``make path-classes``, slow corner, estimated wires, ideal clock):

.. code-block:: text

   sram_read_capture     0.116 ns    5 points  lane_bank[2].u_bank.u_sram/A_DOUT[1] -> lane_bank[2].u_bank.lr_a_data[1]/D
   accumulate            0.114 ns   33 points  lane_bank[5].u_lane.lm2_first/Q -> lane_bank[5].u_lane.la_distance[27]/D
   lane_operand          0.249 ns   21 points  u_axis_in.skid_valid/Q -> lane_bank[7].u_lane.lb_multiplicand[13]/D
   multiply              0.116 ns   28 points  lane_bank[2].u_lane.lm1_carry[0]/Q -> lane_bank[2].u_lane.lm2_product[29]/D
   fp32_stages           0.122 ns   31 points  u_fp32.u_mul.fm1_high_pass/Q -> u_fp32.u_mul.fm1_product[46]/D
   control_fanout        0.338 ns   26 points  lane_bank[2].u_lane.lb_pass[1]/Q -> lane_bank[2].u_lane.la_b_data[23]/D
   input_ports           0.470 ns   11 points  m_axis_tready -> u_axis_out.slot_data[1][18]/D
   output_ports          0.551 ns    8 points  lane_bank[4].u_lane.lb_centroid[8]/Q -> scan_out[5]
   clock_gating          1.285 ns   28 points  u_sequencer.state[2]/Q -> lane_bank[7].u_lane_cg.u_icg/GATE

Per-stage slack at placement (``make stage-slack``), worst lane of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst ns
     - Lanes, ns
   * - ``lb_``
     - 0.249
     - 0.249 to 0.611
   * - ``lm1_``
     - 1.021
     - 1.021 to 1.223
   * - ``lm2_``
     - 0.116
     - 0.116 to 0.397
   * - ``la_``
     - 0.114
     - 0.114 to 0.302
   * - ``lr_``
     - 0.116
     - 0.116 to 0.215
   * - ``fm1_``, ``fm2_``, ``fa1_``, ``fa2_``, ``fd_``
     - 0.122
     - 0.122, 0.934, 0.140, 0.318, 0.168

The tightest stage stood at 0.114 ns and every stage lay within 1.5 ns of it. After the clock tree and global
route the setup slack was -0.039 ns (``la_partial`` of lane 6), fast hold -0.030 ns before repair, and one gcell
edge was over capacity by one track, at lane 6's bank corner (1569.6, 583.2).

The read capture is the path the grade cannot leave to chance. At global route the worst capture path was:

.. code-block:: text

   2.120  lane_bank[2].u_bank.u_sram/A_CLK
   5.605  7.728  A_DOUT[3]               (SRAM clock-to-output with 5% derate and its load)
   0.081  7.810  remap18628/Y (inv_8)
   0.080  7.890  rebuffer17615/Y (inv_16)
   0.183  8.073  remap24631/X (a21o_2)   (the capture enable)
   8.554         lr_a_data[3]/CLK        (a leaf of the centre strip's tree)
  -0.321         library setup of sg13g2_sdfrbpq_1
          +0.064 slack

The capture flop stood in the centre strip, near its loads, so the SRAM output crossed the inner passage through
two inverters and the enable gate, and only 0.064 ns was left. Run 30 changes the capture. The control fan-out
(band index, pass state and lane enables, already copied per lane since release 1.0) met with 0.338 ns, and the
FP32 stages with 0.122 ns, so neither needed a change and the FP32 sequence keeps its cycles.
