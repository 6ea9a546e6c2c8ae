Run 40: area recovery trials of release 2.1's netlist in the planned core
=========================================================================

Before the outline was fixed, release 2.1's RTL was placed, given its clock tree and routed globally in the planned
core of 4,706 sites by 373 rows (2,258.88 x 1,409.94 um, die 2,278.08 x 1,425.06 um, 3,246,401 um2), with the
floorplan script's centre-strip minimum set to what that outline gives (677.41 um). Each trial ran in a scratch copy
of release 2.1's tree with the layout settings of ``flow/grade_150_compact.tcl`` as they stood, through the stage
named, at four threads (eight for detailed routing). Pins were placed by the pin script's default branch, not yet
mapped from release 2.1's order. Areas are standard cells without fill, from ``scripts/area_table.py`` on the
stage's database; the utilization counts the 770,133 um2 of SRAM. Slacks are the flow's own estimates at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 10 28

   * - Trial
     - Change (each on top of the one before, unless it was dropped)
     - Area (um2)
     - Stage
     - Result
   * - 1
     - Outline only, and none of the timing-driven placement's own repair passes kept
     - 980,750
     - global route
     - 0 edges over; rebuffers 23,213 um2 (77,230 in release 2.1), slew and fanout buffers 45,004 (16,734),
       ties 11,634; hold 22,455; 93 spare clusters, 5 too few
   * - 2
     - 98 spare clusters shared out by area; ties in 60 um squares; no hold repair at placement; SRAM clock one
       buffer level up
     - 980,591
     - clock tree
     - Hold 15,065; repair split the tie groups again (436 ties added); the level up found every net full and
       changed nothing; 1 edge over after the global-route repair
   * - 3
     - SRAM clock 0.25 ns ahead of its lane's registers, from the net of the ungated tree whose arrival suits;
       tie nets kept from repair
     - 974,973
     - global route
     - 54.79%; hold 16,858; ties 1,317; 0 edges over; setup +0.242 ns
   * - 4
     - Synthesis at high effort
     - 970,635
     - clock tree
     - Synthesized cells 715,029 um2 against 722,713; 2 edges over at placement in the inner passage below
       bank 7; setup +0.102 ns
   * - 5
     - Tree builder held to ``buf_2`` to ``buf_8``; scan enable tree in 60 um squares
     - 971,642
     - clock tree
     - Clock tree -1,395; the squares left the scan enable 1,532 buffers, more than repair's 1,473
   * - 6
     - Ties and scan enable ordered along 30 um rows, eight loads a cell; SRAM clock advance taken out to see its part
     - 974,917
     - clock tree
     - 753 ties, 1,041 scan enable buffers; hold 21,775 without the advance (6,450 more)
   * - 7
     - SRAM clock advance of 0.25 ns again
     - 966,660
     - clock tree
     - 54.53%; skew 0.426 ns and insertion 2.070 ns over every register and SRAM clock pin (limit 0.6 and 2.7);
       1 edge over at placement, inner passage below bank 7
   * - 7b
     - BIST port's registers held in a 200 um square at the core's middle (dropped)
     - 973,636
     - clock tree
     - Repair +7,600; the port's nets to the pins and to the eight banks gained nothing
   * - 8
     - Metal2 and Metal3 cuts of 0 in the passages only, by region, and the layer cuts elsewhere (dropped)
     - 966,660
     - placement
     - 114 edges over by 333 tracks; the region cuts were not looked into further
   * - 9
     - Metal2 cut 0.10 and Metal4 cut 0 over the die; routed, with downsizing from 0.6 ns of slack and the ECO's
       setup margin of 0.3 ns
     - 976,236
     - routed
     - 0 edges over at global route (setup +0.152 ns); the ECO's repair to 0.3 ns added 1,155 buffers (+0.7%),
       downsizing saved 3,794
   * - 10
     - ECO setup margin 0.1 ns; downsizing from 0.4 ns of slack, keeping 0.15 ns around each cell
     - 962,969
     - routed
     - 54.42%; setup +0.100, hold +0.111 ns; downsizing 1,864 cells, 5,015 um2

Trial 10 holds the band with 2,600 um2 to spare at its top. The release's settings take trial 10 with downsizing
from 0.3 ns of slack, keeping the ECO's margin of 0.1 ns around each cell, and its pins mapped from release 2.1's
order (run 41).

What limits the recovery
------------------------

The flip-flops (447,700 um2), their clock gates and the spares are fixed by the function, scan and the spare
rule, and take 48% of the cells. Of the repair cells, the BIST port's 164 nets to all eight banks carry about
2,300 buffers (21,800 um2): they cross the die, and every SRAM input needs an edge under 0.357 ns. The SRAM input
hold, 0.31 ns on the address at the fast corner and up to 0.99 ns on the bit mask at the slow corner, keeps about
14,000 um2 of padding with the SRAM clock 0.25 ns early. So the recovered netlist fills the planned core to about
54.4%. At 54.0% it would need a core of about 3.21 mm2 and a die of about 3.27 mm2, over the goal, and one row
more than the plan's first estimate already breaks the goal. The outline is therefore the planned one, with the
utilization inside the band and above its middle.
