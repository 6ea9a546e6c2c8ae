#!/usr/bin/env python3
# Design file of a release's copy

import argparse
import json
import os
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Write the design file of a release's copy with its paths seen from the project's root.")
    parser.add_argument("source", help="folder of the copy, relative to the project's root")
    parser.add_argument("--cases", default="tests/cases", help="case folder of the bench, within the copy")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    source = arguments.source.rstrip("/")
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    def moved(paths):
        return [os.path.join(source, path) for path in paths]

    # Move the sources, the bench and its data, and the model into the copy
    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc") or [])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench.get("inc") or [])
    bench["data"] = moved(bench.get("data") or [])
    if design.get("model"):
        design["model"] = os.path.join(source, design["model"])

    # Point every bench run at the copy's cases, since the bench runs from the project's root
    cases = os.path.join(source, arguments.cases)
    if cases not in bench["data"]:
        print("release design: FAIL, %s is not among the bench's data folders" % arguments.cases)
        return 1
    bench["plusargs"] = ["%s +cases=%s" % (plusargs, cases) for plusargs in bench["plusargs"]]

    missing = [path for path in design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
               + ([design["model"]] if design.get("model") else []) if not os.path.exists(path)]
    if missing:
        print("release design: FAIL, the copy lacks %s" % ", ".join(missing))
        return 1

    with open(arguments.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(arguments.out + ".new", arguments.out)
    print("release design: %s, %d RTL files, %d bench runs on %s" % (arguments.out, len(design["files"]),
                                                                      len(bench["plusargs"]), cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
