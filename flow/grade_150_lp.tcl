# Layout settings of the 150 MHz grade with register clock gating

source [file join [file dirname [info script]] grade_150.tcl]

# Clock trunk
# Only the unit gates (lane remainder, FP32 unit, bank capture) hang on the trunk nodes. The register gates stand
# at the leaves of the taps' trees, each split into copies of at most eight registers, so that a copy drives what
# a leaf buffer would and stands in its place.
set trunk_gate_patterns {*u_lane_cg* *u_fp32_cg* *_capture_cg*}
set gate_leaf_size 8
set gate_leaf_buffer sg13g2_buf_4

# Global routing
# With the register gates' leaf buffers, one vertical gcell edge in the inner passage at a bank corner came one
# track over its capacity. The passage holds no cells, so the Metal2 tracks kept for pin access there go unused,
# and a smaller cut on Metal2 leaves the router the track it needs.
set route_adjustments {Metal2 0.15 Metal3 0.2 Metal4 0.05 Metal5 0.05}
