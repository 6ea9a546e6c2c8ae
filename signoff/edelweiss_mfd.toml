# Sign-off of release 1.2, the newest release of the 140 MHz grade
include = ["signoff/edelweiss_mfd.limits.toml", "signoff/edelweiss_mfd.common.toml"]
design = "build/release/1.2/design.json"

# Release 1.2 is release 1.1's layout with a metal-only ECO on its spare cells, built in the release's copy of
# the tree. files.synth is the synthesis of the changed RTL.

# Modes of the 140 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
route = "build/release/1.2/build/route"

[files]
synth = "build/release/1.2/build/synth/edelweiss_mfd.v"
def = "$route/route.def"
gds = "$route/edelweiss_mfd.gds"

[frozen]
start = "build/release/1.1/build/route/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_077_flop"]
reason = "spare_077_flop is the spare flip-flop that release 1.2 takes for u_sequencer.error_cause, so its clock pin leaves its tie net for a leaf net of the clock tree and the tree gains one sink; the change is limited to Metal1 to Metal5 and their vias, so the layers above them are held with the base layers"

# A metal-only ECO changes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# SRAM of the banks, the macro that the release's design file names
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
