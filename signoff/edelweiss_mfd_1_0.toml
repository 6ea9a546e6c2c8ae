# Sign-off of release 1.0
include = ["signoff/edelweiss_mfd.limits.toml", "signoff/edelweiss_mfd.common.toml"]
design = "design.json"

# Modes of the 140 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Routing folder of the layout under sign-off; make passes its own with -D route=DIR. Release 1.0 is the tree
# itself, so these paths also name the own build of a release's copy.
[vars]
route = "build/route"

[files]
synth = "build/synth/edelweiss_mfd.v"
def = "$route/route.def"
gds = "$route/edelweiss_mfd.gds"

# SRAM of the banks, the macro that the release's design file names
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
