Run 13: own routed checks at the corners' RC
=============================================

The own checks of the routed design read one SPEF with typical RC, extracted with 2 ohm on each via of Via1 to
Via4, and timed it with the kit's own cell views. Sign-off times the slow corner on max RC and the fast corner on
min RC, with 20 ohm a via and the cell views of the kit's OpenROAD platform. The own checks now do the same, on
the signed-off layout of run 11 (build/route/final.odb) with the constraints of ``func``.

Three differences were found. The layout stages set 2 ohm a via for their wire estimates (set_wire_values), and
the routed database keeps that value, so the old extraction had a quarter of sign-off's resistance. The
extraction now restores the LEF's cut resistances, which brings the total resistance to within 0.4% of
sign-off's. The cell views of the kit (revision 0.1.4) are slower than those that sign-off reads (0.1.3): on
sign-off's own SPEFs they move the worst setup slack from +0.068 to -0.115 ns. The own checks now read
sign-off's views. Last, the corner RC: the own SPEF is scaled to max RC at the slow corner and to min RC at
the fast corner.

.. code-block:: text

   routed timing: slow corner, max RC, setup slack 0.045 ns, u_sequencer.update_index[6]$_DFFE_PP0P_/Q to lane_bank[6].u_lane_cg.u_icg/GATE
   routed timing: fast corner, min RC, hold slack 0.087 ns, u_bist_port.bank_a_din[11]$_DFF_PP0_/Q to lane_bank[3].u_bank.u_sram/A_BIST_DIN[11]
   lm1_      5        71       4     1.616          1.501  FLAG
   clock tree: slow corner, max RC, insertion delay 2.837 ns (limit 2.700), skew 0.431 ns (limit 0.600)
   clock tree: fast corner, min RC, insertion delay 1.260 ns, skew 0.211 ns (no limit)

.. list-table::
   :header-rows: 1

   * - Figure
     - Own, before (typical RC)
     - Own, now (corner RC)
     - Sign-off, run 11
   * - Setup slack, slow corner
     - +0.113 ns
     - +0.045 ns
     - +0.068 ns
   * - Hold slack, slow corner
     - +0.217 ns
     - +0.271 ns
     - +0.261 ns
   * - Setup slack, fast corner
     - +2.367 ns
     - +2.390 ns
     - +2.455 ns
   * - Hold slack, fast corner
     - +0.096 ns
     - +0.087 ns
     - +0.084 ns
   * - Clock insertion delay / skew, slow corner
     - 2.651 / 0.339 ns
     - 2.837 / 0.431 ns
     - 2.543 ns mean / 0.406 ns
   * - Clock insertion delay / skew, fast corner
     - not measured
     - 1.260 / 0.211 ns
     - 1.121 ns mean
   * - Stages within 1.5 ns of the tightest
     - 45 of 45
     - 44 of 45 (``lm1_`` of lane 5 at 1.501 ns)
     - not judged

The own setup slack at the slow corner is 23 ps below sign-off's, and the hold slack at the fast corner 3 ps
above it. A session with the same settings on sign-off's SPEFs gives +0.068 ns and +0.084 ns, so derates,
uncertainty, the reading of the constraints and the cell views agree, and the 23 ps come from the extraction.
(The own check itself refuses sign-off's SPEFs, which leave the unread inputs ``s_axis_tdata[15:12]`` without
parasitics.) The own extraction
gives the double-width clock trunk 13 to 15% more capacitance than sign-off's, and the small nets about 6% more.

Two limits of the specification are missed on max RC. The clock insertion delay is 2.837 ns against 2.7 ns
(2.824 ns on sign-off's SPEF), and ``lm1_`` of lane 5 lies 1.501 ns above the tightest stage (1.541 ns on
sign-off's SPEF). Neither was visible on typical RC with 2 ohm vias. Sign-off judges neither figure, so run 11's
``SIGNOFF PASS`` stands, but ``make routed-timing`` and ``make routed-clock-tree`` now fail on this layout.

None of the 88 lane copies of the broadcast control starts or ends one of the worst 100 setup paths. Fourteen of
those paths start at central control registers whose broadcast reaches the lanes without a copy
(``u_sequencer.state[3]``, ``u_axis_in.in_last``, ``u_axis_in.skid_valid``), the first at rank 3
(+0.135 ns). The worst path runs from ``u_sequencer.update_index[6]`` to the clock-gate enable of lane 6.

Not checked: the own port-path slacks against sign-off's beyond the worst output (they count from different
reference registers), and the guards of flow/extract.tcl on the LEF's cut resistances and the SPEF's unit line.
