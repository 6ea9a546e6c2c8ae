# Sign-off of release 3.0, the 150 MHz grade with register-level clock gating in a smaller outline
include = ["signoff/edelweiss_mfd_150_compact.limits.toml", "signoff/edelweiss_mfd.common.toml"]
design = "$design"

# Release 3.0 is release 2.1's function with its standard-cell area recovered, laid out anew at 150 MHz in an
# outline of its own, in the release's copy of the tree. The copy's own make runs its early sign-off with
# -D tree=. -D design=design.json.
[vars]
tree = "build/release/3.0/src"
design = "build/release/3.0/design.json"
route = "build/release/3.0/build/route"

[files]
synth = "$tree/build/synth/edelweiss_mfd.v"
def = "$route/route.def"
gds = "$route/edelweiss_mfd.gds"

# Modes of the 150 MHz grade
[[mode]]
name = "func"
sdc = ["$tree/constraints/grade_150/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$tree/constraints/shift.sdc"]

# The release is a derivative with a smaller footprint: its outline is its own, while its ports and the order of
# its pins are release 2.1's, so that the chip's routing to the block keeps its order. Its pins' places, placement
# and netlist are its own.
[frozen]
start = "build/release/2.1/build/route/route.def"
keep = ["ports", "pin_order"]

# SRAM of the banks, the macro that the release's design file names
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
