# Layout settings of the 150 MHz grade with register clock gating

source [file join [file dirname [info script]] grade_150.tcl]

# Clock trunk
# Only the unit gates (lane remainder, FP32 unit, bank capture) hang on the trunk nodes. The register gates stand
# at the leaves of the taps' trees, each split into copies of at most eight registers, so that a copy drives what
# a leaf buffer would and stands in its place.
set trunk_gate_patterns {*u_lane_cg* *u_fp32_cg* *_capture_cg*}
set gate_leaf_size 8
