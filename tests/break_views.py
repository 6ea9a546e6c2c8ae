#!/usr/bin/env python3
# Hand-off view faults
"""Write a copy of a hand-off view with one fault, to see a view check fail."""

import argparse
import re
import sys


def drop_antenna(text, pin):
    match = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text,
                      re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"break_views: no pin {pin}")
    body = match.group(0)
    kept = "".join(line for line in body.splitlines(keepends=True)
                   if not re.match(r"\s*ANTENNA(GATE|DIFF)AREA\b", line))
    if kept == body:
        sys.exit(f"break_views: pin {pin} has no antenna area")
    print(f"break_views: pin {pin} without its gate and diffusion areas")
    return text[:match.start()] + kept + text[match.end():]


def add_obstruction(text, layer):
    match = re.search(r"^  OBS\n", text, re.MULTILINE)
    if not match:
        sys.exit("break_views: no obstruction section")
    print(f"break_views: obstruction on {layer} added")
    return text[:match.end()] + f"    LAYER {layer} ;\n      RECT 100 100 200 200 ;\n" + text[match.end():]


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("break_views: unbalanced braces")


def remove_arc(text, pin, kind):
    match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)', text, re.MULTILINE)
    if not match:
        sys.exit(f"break_views: no pin {pin}")
    end = group_end(text, match.end())
    position = match.end()
    while True:
        arc = re.compile(r"^\s*timing\s*\(\s*\)", re.MULTILINE).search(text, position, end)
        if not arc:
            sys.exit(f"break_views: pin {pin} has no {kind} arc")
        arc_end = group_end(text, arc.end())
        if re.search(r"timing_type\s*:\s*" + kind + r"\s*;", text[arc.start():arc_end]):
            print(f"break_views: {kind} arc of {pin} removed")
            return text[:arc.start()] + text[arc_end:]
        position = arc_end


def name_driver_library(text, library):
    text, count = re.subn(r"^set_driving_cell ", f"set_driving_cell -library {library} ", text, flags=re.MULTILINE)
    if not count:
        sys.exit("break_views: no driving cell")
    print(f"break_views: {count} driving cells named in {library}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop-antenna", metavar="PIN", help="LEF: remove the pin's antenna areas")
    fault.add_argument("--obstruct", metavar="LAYER", help="LEF: add an obstruction on the layer")
    fault.add_argument("--remove-arc", nargs=2, metavar=("PIN", "TYPE"),
                       help="Liberty: remove the pin's first arc of the timing type")
    fault.add_argument("--driver-library", metavar="LIBRARY", help="SDC: name the library in every driving cell")
    arguments = parser.parse_args()

    text = open(arguments.view).read()
    if arguments.drop_antenna:
        text = drop_antenna(text, arguments.drop_antenna)
    elif arguments.obstruct:
        text = add_obstruction(text, arguments.obstruct)
    elif arguments.remove_arc:
        text = remove_arc(text, *arguments.remove_arc)
    else:
        text = name_driver_library(text, arguments.driver_library)

    with open(arguments.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
