Run 34: release 2.0's power at the workload by group, unit and register group
=============================================================================

Release 2.0 takes 78.0 mW at the workload (one 4,096-pixel tile with four iterations, typical corner, 150 MHz),
against release 2.1's limit of 62.0 mW. This run reads where the power goes, from the sign-off of run 33 (release
2.0's routed netlist, its extracted typical parasitics and the workload's activity at 6.666 ns). Nothing was built.
The tables come from ``scripts/power_table.py`` on that run's ``power/instances.tsv``, ``activity/activity.tcl`` and
``layout/final.v``.

The clock network's power is shared out to the registers and SRAM clock pins below each buffer and clock gate, so
that each unit and register group carries its part of the tree. *Clocked* is the share of cycles in which the
group's flip-flops see a clock edge (0.903 in a lane, behind its clock gate), and *changes* the share of cycles in
which a flip-flop's output changes, a lower bound on how often the group loads a new value.

.. code-block:: text

   By group (mW)
     clock            21.81
     registers        38.31
     combinational    14.29
     srams             3.62

   By unit (mW, clock network shared out to the sinks below it)
     unit                     clock registers    comb   srams   total
     lanes (u_lane)           13.26     29.08    0.00    0.00   42.33
     lanes (u_bank)            2.70      0.89    0.00    3.62    7.22
     u_axis_in                 2.21      2.40    0.00    0.00    4.60
     u_bist_port               1.15      1.58    0.00    0.00    2.73
     u_divider                 0.71      1.27    0.00    0.00    1.98
     u_axis_out                0.43      0.89    0.00    0.00    1.31
     u_sequencer               0.41      0.73    0.00    0.00    1.13
     u_score                   0.31      0.66    0.00    0.00    0.97
     u_fp32                    0.31      0.49    0.00    0.00    0.81
     u_argmin                  0.23      0.21    0.00    0.00    0.44
     top, gates                0.09      0.11   14.28    0.00   14.49

   Register groups (mW)                                flops  clock   regs clocked  changes
     lane_bank[*].u_lane.centroid[*]                    1536   4.46   8.71   0.903   0.0000
     lane_bank[*].u_lane.lm2_product                     240   0.75   2.14   0.903   0.3090
     lane_bank[*].u_lane.lm1_sum                         240   0.76   2.10   0.903   0.3679
     lane_bank[*].u_lane.lm1_carry                       240   0.76   1.97   0.903   0.2777
     lane_bank[*].u_lane.la_distance                     224   0.67   1.88   0.903   0.2664
     lane_bank[*].u_lane.la_b_data                       256   0.80   1.43   0.903   0.0828
     lane_bank[*].u_lane.la_b_mask                       256   0.79   1.45   0.903   0.0000
     lane_bank[*].u_lane.la_partial                      240   0.74   1.38   0.903   0.0069
     u_axis_in.post_pixel                                192   1.03   1.03   1.000   0.0223
     u_axis_in.buffer[*]                                 180   0.86   0.94   1.000   0.0223
     lane_bank[*].u_lane.lb_multiplicand                 128   0.40   1.30   0.903   0.4392
     lane_bank[*].u_lane.lb_center_difference            208   0.65   1.04   0.903   0.0038
     lane_bank[*].u_bank.lr_a_data                       256   0.82   0.60   0.181   0.0801
     lane_bank[*].u_lane.lb_operand                      104   0.32   1.04   0.903   0.4261
     lane_bank[*].u_lane.lb_centroid                      96   0.28   1.00   0.903   0.3582
     u_axis_out.slot_data[*]                             128   0.40   0.83   1.000   0.0016
     u_divider.count[*]                                  104   0.29   0.58   1.000   0.0006
     lane_bank[*].u_lane.la_b_address                     64   0.20   0.34   0.903   0.0571
     lane_bank[*].u_lane.la_a_address                     64   0.19   0.34   0.903   0.0504
     u_bist_port (six 32-bit port registers)             192   0.89   1.26   1.000   0.0000
     u_score.push_data, sum, pixel_mask                   95   0.27   0.58   1.000   0.0033
     u_sequencer.copy_tag[*]                              28   0.10   0.18   1.000   0.0001

A flip-flop that holds its value costs about 5.7 uW of its own and 2.9 uW of the tree at the clock's full rate.
Most of the 38.3 mW of registers and 21.8 mW of clock is therefore spent on groups that seldom load: the centroids
(13.2 mW, loaded once per iteration), the lanes' write data and mask (4.5 mW, loaded on a band sum, a covariance
write or a central write), the score partial sums (2.1 mW, scoring pass only), the centered differences (1.7 mW,
covariance pass only), the input stream's pixel buffers (3.9 mW, once per pixel), the result slots (1.2 mW) and
the divider (2.0 mW, between passes). Together these hold about 3,300 flip-flops and 28 mW. The pipeline registers
of the lanes' multipliers (lb, lm1, lm2; about 11 mW) load in every cycle of the iteration pass and in about half
of the covariance pass, so a gate there would save about a third of their power. The BIST port's registers (2.7 mW)
sit at the port (see the review's finding P5) and stay on the free clock.

Choice for the first RTL change, with the expected saving at the workload (group power times the share of cycles
that the gate closes, less about 3 uW for each gate):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Load condition
     - Expected saving
   * - Centroids, one gate per lane and band
     - 1,536
     - a centroid write to that class and band
     - 12.5 mW
   * - Lane write data and mask, write address, read address
     - 640
     - a band sum, covariance write or central request
     - 5.0 mW
   * - Score partial sums, distances
     - 464
     - the stage's kind (score, distance)
     - 3.0 mW
   * - Centered differences
     - 208
     - the covariance pass's centre step
     - 1.6 mW
   * - Input stream, result slots, divider, score, sequencer
     - about 900
     - each group's own load
     - 7.5 mW

That is about 29 mW, from 78.0 to about 49 mW, before the gates' own trees and any hold cells, against the limit
of 62.0 mW. The exact load duty of each gated group is read from the gated netlist's clock-pin activity, which
equals the gate's enable.
