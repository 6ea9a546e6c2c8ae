# Layout settings of the 150 MHz grade with register clock gating, in a smaller outline (release 3.0)

source [file join [file dirname [info script]] grade_150_lp.tcl]

# Floorplan
# The outline is derived from the recovered netlist's measured area at 54 % utilization and about 1.6:1, as a whole
# number of sites and rows: 4,706 sites of 0.48 um by 373 rows of 3.78 um (see the specification's release 3.0
# section). The columns, halos and passages keep their widths, so the centre strip is what the outline leaves.
set core_width 2258.88
set core_height 1409.94
set centre_strip 670.0
# A bank's pin edge is lowered to a line of the routing grid, which leaves the channels below banks 1 and 5 at
# 168.11 um in this outline; the lane regions make up their area in the centre strip
set lane_channel 165.0

# Spare cells: the same 98 clusters as release 2.1, shared out over the smaller unit areas
set spare_clusters 98

# Placement
# The timing-driven placement's own repair passes, kept, buffered and sized for wires of a half-spread placement
# (about 76,000 um2 in release 2.1's); none is kept, and repair after placement works on the placed wires.
set place_keep_repair 0
# The flops without a reset held their reset pin high through one tie net, which became a buffer tree or a tie
# cell for every few loads; neighbours now share a tie cell, eight at most.
set tie_group_size 8
# The scan enable's buffers are built as a tree of squares, eight pins a buffer, rather than by repair, which gave
# it 1,473 buffers for some 7,300 pins
set scan_enable_tree 1
# Hold is padded once, behind the clock tree, on propagated clocks and the earlier SRAM clock, rather than also
# with the ideal clock and its wider margin at placement
set place_hold_repair 0

# Clock tree
# A balancing buffer drives only the root of its tree beside it; a buf_4 delays it as a buf_8 does, in 62% of the
# area (about 160 of them)
set balance_buffer sg13g2_buf_4
# Each SRAM is clocked 0.35 ns ahead of its lane's registers at the slow corner, so that its input hold needs less
# padding. The read capture gains as much, and the SRAM input setup paths, with several ns to spare, lose it. The
# skew over every register and SRAM clock pin (0.246 ns in release 2.1) stays within its limit of 0.6 ns.
set sram_clock_advance 0.35

# Global routing
# In the smaller outline the inner passage below the bottom banks, where the lanes' and the BIST port's wires turn
# up past the bank corners, carried one or two wires over its capacity on the vertical layers. The passage holds
# no cells, so the Metal2 tracks kept for pin access go unused there, and a smaller cut on Metal2 and Metal4 leaves
# the router the tracks that it needs.
set route_adjustments {Metal2 0.10 Metal3 0.2 Metal4 0.0 Metal5 0.05}

# Setup is not repaired on the global routes but in the ECO on the extracted wires: the global routes read a
# miss of 0.05 ns that the tree's estimate had not shown, and its repair added 1,124 buffers
set grt_setup_repair 0

# Timing ECO
# The ECO's setup margin of 0.3 ns on the slow corner's RC stood in for the difference from sign-off's extraction,
# which releases 2.0 and 2.1 showed to be under 0.01 ns (runs 32 and 37): its repair bought 0.3 ns of slack with
# 1,155 buffers (12,000 um2) in the trial. A margin of 0.1 ns is kept.
set eco_setup_margin 0.1
# Cells on paths with 0.15 ns of setup slack or more are tried one size smaller on the routed design, where setup
# stays at the ECO's margin around them
set downsize_slack 0.15
set downsize_margin 0.1
set downsize_passes 3
# Downsizing before the repair leaves setup a little short once the changed nets are routed again, so a second
# round repairs what is left under 0.05 ns
set eco_rounds 2
# Sign-off read one net 2 fF over the load limit of 300 fF that the ECO's stand-in extraction read under it, so the
# ECO keeps 5% of every load limit in hand
set eco_cap_margin 5
