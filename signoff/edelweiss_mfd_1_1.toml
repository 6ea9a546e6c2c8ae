# Sign-off of release 1.1
include = ["signoff/edelweiss_mfd.limits.toml", "signoff/edelweiss_mfd.common.toml"]
design = "build/release/1.1/design.json"

# Release 1.1 is release 1.0's layout with the functional ECO of the score-clamped flag, built in the release's
# copy of the tree. files.synth is the synthesis of the changed RTL.

# Modes of the 140 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
route = "build/release/1.1/build/route"

[files]
synth = "build/release/1.1/build/synth/edelweiss_mfd.v"
def = "$route/route.def"
gds = "$route/edelweiss_mfd.gds"

[frozen]
start = "build/route/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_059510_", "spare_*_flop"]
reason = "_059510_ held bit 29 of the result register at 0 and drives nothing once the flag's logic feeds that register, so the patch removes it; the spare scan flip-flops are new flip-flops off the clock tree, their clock pins tied low until a metal-only ECO uses one"

# What the ECO changed in run 20 is the most it may change
[[goal]]
figure = "cells_added"
max = 1276

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# SRAM of the banks, the macro that the release's design file names
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
