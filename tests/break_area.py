#!/usr/bin/env python3
"""Faulty copies of a routed DEF for the utilization check"""

import argparse
import re
import sys
from pathlib import Path


def widen(text, factor):
    # Move the east edge of the die out, so that the core is larger and the cells fill less of it
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        sys.exit("break area: FAIL, no rectangular DIEAREA")
    x0, y0, x1, y1 = map(int, match.groups())
    wider = x0 + round((x1 - x0) * factor)
    return text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {wider} {y1} ) ;" + text[match.end():]


def add_cells(text, share):
    # Copy a share of the logic cells under new names, so that the cells fill more of the core
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("break area: FAIL, no COMPONENTS section")
    entries = [entry for entry in section.group(2).split(";\n") if entry.strip()]
    logic = [entry for entry in entries if re.match(r"\s*- _\d+_ sg13g2_", entry)]
    copies = [re.sub(r"- (_\d+_) ", r"- \1copy ", entry, count=1) for entry in logic[: int(len(logic) * share)]]
    if not copies:
        sys.exit("break area: FAIL, no logic cell to copy")
    count = int(section.group(1)) + len(copies)
    body = ";\n".join(entries + copies) + ";\n"
    return text[:section.start()] + f"COMPONENTS {count} ;\n" + body + text[section.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    text = args.def_path.read_text()
    args.out.mkdir(parents=True, exist_ok=True)
    faults = {"wider_die": widen(text, 1.04), "more_cells": add_cells(text, 0.15)}
    for name, faulty in faults.items():
        path = args.out / f"{name}.def"
        path.write_text(faulty)
        print(f"break area: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
