# Sign-off of release 2.0, the 150 MHz speed grade
include = ["signoff/edelweiss_mfd_150.limits.toml", "signoff/edelweiss_mfd.common.toml"]
design = "$design"

# Release 2.0 is release 1.2's function laid out anew at 150 MHz, in the release's copy of the tree. The copy's
# own make runs its early sign-off with -D tree=. -D design=design.json.
[vars]
tree = "build/release/2.0/src"
design = "build/release/2.0/design.json"
route = "build/release/2.0/build/route"

[files]
synth = "$tree/build/synth/edelweiss_mfd.v"
def = "$route/route.def"
gds = "$route/edelweiss_mfd.gds"

# Modes of the 150 MHz grade. Scan shift is the same as the 140 MHz grade's.
[[mode]]
name = "func"
sdc = ["$tree/constraints/grade_150/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$tree/constraints/shift.sdc"]

# The grade drops into release 1.2's place in the chip, so its outline, ports, pins and pin order are release
# 1.2's. Its placement and netlist are its own.
[frozen]
start = "build/release/1.2/build/route/route.def"
keep = ["ports", "pins", "pin_order", "outline"]

# SRAM of the banks, the macro that the release's design file names
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
