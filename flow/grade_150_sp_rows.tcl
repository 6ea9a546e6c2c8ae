# Trial settings of release 4.0 with its banks in two rows, in the planned core (not taken)

source [file join [file dirname [info script]] grade_150_compact.tcl]

# Floorplan
# The planned core of 4,176 sites by 332 rows, in which both floorplans were tried before the outline was fixed
set core_width 2004.48
set core_height 1254.96
# The banks stand in two rows of four along the north and south edges, pins toward the centre, each lane on its
# bank's pin side and the FP32 unit and the rest in the centre band
set bank_topology rows
set lane_channel 170.0
set centre_strip 560.0

# Placement
# The lanes hold about four fifths of the logic, and the smaller outline leaves about 51 % of the placeable area to
# the final cells, so the lane regions are sized for a density of 0.52 rather than release 3.0's 0.40 and the
# placer's target follows them
set place_density 0.52
