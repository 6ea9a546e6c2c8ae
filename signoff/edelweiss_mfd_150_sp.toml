# Sign-off of release 4.0, the 150 MHz grade with register-level clock gating and single-port banks
include = ["signoff/edelweiss_mfd_150_sp.limits.toml", "signoff/edelweiss_mfd.common.toml"]
design = "$design"

# Release 4.0 is release 3.0's function with a single-port SRAM in each lane's bank, laid out anew at 150 MHz in an
# outline of its own, in the release's copy of the tree. The copy's own make runs its early sign-off with
# -D tree=. -D design=design.json.
[vars]
tree = "build/release/4.0/src"
design = "build/release/4.0/design.json"
route = "build/release/4.0/build/route"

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

# The release is a derivative with its own footprint and BIST port: port b's BIST pins are gone, so no earlier
# release's ports are kept, and the order of the remaining pins is held by the project's own pin-order check.

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
