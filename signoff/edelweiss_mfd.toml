include = "signoff/edelweiss_mfd.limits.toml"
design = "design.json"

# Routing folder of the layout under sign-off; make passes its own with -D route=DIR
[vars]
route = "build/route"

[files]
synth = "build/synth/edelweiss_mfd.v"
def = "$route/route.def"
gds = "$route/edelweiss_mfd.gds"

# The kit's extra DRC rules are left out above 10,000 cells, as at a release, because on this die they would take
# over an hour on one core
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[coverage.exclude]]
module = "cov_sat_add"
text = ["end else if (exact[32]) begin"]
reason = "covariance saturation is unreachable from the ports: a word stays within 1,073,221,632 after 4,096 pixels (interface specification, Covariance pass); formal/cov_sat_add.sby proves both clamp branches"
