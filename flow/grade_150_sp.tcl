# Layout settings of the 150 MHz grade with register clock gating and single-port banks (release 4.0)

source [file join [file dirname [info script]] grade_150_compact.tcl]

# Floorplan
# First estimate of the outline: release 3.0's standard-cell area with eight single-port SRAMs at 54 % utilization
# and about 1.6:1, as 4,176 sites of 0.48 um by 332 rows of 3.78 um (see the specification's release 4.0 section)
set core_width 2004.48
set core_height 1254.96
# The banks stand in release 3.0's two columns, each at the top of its band with its pins down. The narrower bank
# leaves a lane channel of about 175 um below it, and the lane regions make up the rest of each lane's area beside
# the channel, toward the centre.
set bank_topology columns
set lane_channel 170.0
set centre_strip 560.0

# Placement
# The lanes hold about four fifths of the logic, and the smaller outline leaves about 51 % of the placeable area to
# the final cells, so the lane regions are sized for a density of 0.52 rather than release 3.0's 0.40 and the
# placer's target follows them
set place_density 0.52
