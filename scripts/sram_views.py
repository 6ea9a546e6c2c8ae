#!/usr/bin/env python3
"""Kit views of the SRAM macro that the design file names."""

import argparse
import json
import os
import sys

# Behavioral core that the model of each kind of macro instantiates
CORE_MODELS = {
    "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


def fail(message):
    sys.exit(f"sram views: FAIL, {message}")


def macro_name(design):
    names = json.load(open(design)).get("macros") or []
    if len(names) != 1:
        fail(f"{design} names {len(names)} macros, and the flow takes exactly one")
    return names[0]


def view_paths(cell, kit, view):
    if view == "cell":
        return [cell]
    if view in ("lef", "gds"):
        return [os.path.join(kit, view, f"{cell}.{view}")]
    if view.startswith("lib:"):
        return [os.path.join(kit, "lib", f"{cell}_{view[4:]}.lib")]
    if view == "models":
        kind = cell.split("_")[2] if cell.count("_") >= 2 else ""
        if kind not in CORE_MODELS:
            fail(f"{cell} is of no known kind ({', '.join(CORE_MODELS)}), so its behavioral core is unknown")
        return [os.path.join(kit, "verilog", f"{cell}.v"), os.path.join(kit, "verilog", CORE_MODELS[kind])]
    fail(f"unknown view {view}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", metavar="VIEW", help="cell, lef, gds, lib:CORNER or models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--kit", help="the kit's SRAM folder, by default under $PDK_ROOT")
    arguments = parser.parse_args()

    kit = arguments.kit
    if kit is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    cell = macro_name(arguments.design)

    # Print the views on one line, in the order asked, each file checked to exist
    words = []
    for view in arguments.views:
        paths = view_paths(cell, kit, view)
        missing = [path for path in paths if view != "cell" and not os.path.isfile(path)]
        if missing:
            fail(f"the kit has no {', '.join(missing)}")
        words += paths
    print(" ".join(words))


if __name__ == "__main__":
    main()
