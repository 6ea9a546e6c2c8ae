include = "signoff/edelweiss_mfd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/edelweiss_mfd.v"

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
