# Sign-off of release 2.1, the 150 MHz grade with register-level clock gating
include = ["signoff/edelweiss_mfd_150_lp.limits.toml", "signoff/edelweiss_mfd.common.toml"]
design = "$design"

# Release 2.1 is release 2.0's function with register clock gates, laid out anew at 150 MHz in the release's copy
# of the tree. The copy's own make runs its early sign-off with -D tree=. -D design=design.json.
[vars]
tree = "build/release/2.1/src"
design = "build/release/2.1/design.json"
route = "build/release/2.1/build/route"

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

# The release drops into release 2.0's place in the chip, so its outline, ports, pins and pin order are release
# 2.0's. Its placement and netlist are its own.
[frozen]
start = "build/release/2.0/build/route/route.def"
keep = ["ports", "pins", "pin_order", "outline"]

# SRAM of the banks, the macro that the release's design file names
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
