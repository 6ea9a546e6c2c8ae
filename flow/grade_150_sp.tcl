# Layout settings of the 150 MHz grade with register clock gating and single-port banks (release 4.0)

source [file join [file dirname [info script]] grade_150_compact.tcl]

# Floorplan
# The outline is derived from the measured area of the first layout in the planned core of 4,176 sites by 332 rows
# (927,240 um2 of standard cells with 395,908 um2 of SRAMs) at 54 % utilization and about 1.6:1, as a whole number
# of sites and rows: 4,125 sites of 0.48 um by 327 rows of 3.78 um (see the specification's release 4.0 section)
set core_width 1980.00
set core_height 1236.06
# The banks stand in release 3.0's two columns, each at the top of its band with its pins down. The narrower bank
# leaves a lane channel of about 170 um below it, and the lane regions make up the rest of each lane's area beside
# the channel, toward the centre.
set bank_topology columns
# A bank's pin edge is lowered to a line of the routing grid, which can leave a channel a gcell short of the band's
set lane_channel 165.0
set centre_strip 560.0

# The floorplan's estimate of the final cells takes the growth measured in the planned core (runs/45): clock tree,
# gate copies and repair 13 % of the scan netlist rather than 15 %, and hold padding worth 820 delay cells rather
# than 1,600, since the recovery settings of release 3.0 hold here too
set tree_repair_growth 0.13
set hold_pad_cells 820

# Clock tree
# The single-port macro's address and control pins have the two-port macro's setup and hold windows at both
# corners, and its data and mask pins hold 0.04 to 0.12 ns less, so each SRAM keeps release 3.0's clock 0.35 ns
# ahead of its lane; its clock-to-output, 0.13 ns shorter, adds to the read capture's slack
set sram_clock_advance 0.35

# Placement
# The lanes hold about four fifths of the logic, and the smaller outline leaves about 51 % of the placeable area to
# the final cells, so the lane regions are sized for a density of 0.52 rather than release 3.0's 0.40 and the
# placer's target follows them
set place_density 0.52
