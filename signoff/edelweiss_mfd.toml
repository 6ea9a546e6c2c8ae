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
