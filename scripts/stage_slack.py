#!/usr/bin/env python3
"""Worst setup slack of each register stage."""

import argparse
import math
import re
import sys
from collections import defaultdict

LANE_STAGES = ["lb_", "lm1_", "lm2_", "la_", "lr_"]
FP32_STAGES = ["fm1_", "fm2_", "fa1_", "fa2_", "fd_"]
LANES = 8
BAND_NS = 1.5


def stage_of(pin):
    """Stage prefix and lane of a register data pin, or None for other pins."""
    instance, _, port = pin.rpartition("/")
    if port != "D":
        return None
    register = re.split(r"[./]", instance.replace("\\", ""))[-1]
    for prefix in LANE_STAGES + FP32_STAGES:
        if register.startswith(prefix):
            if prefix in FP32_STAGES:
                return prefix, None
            lane = re.search(r"lane_bank\[(\d+)\]", instance.replace("\\", ""))
            if lane is None:
                raise SystemExit(f"lane register outside a lane: {pin}")
            return prefix, int(lane.group(1))
    return None


def where(key):
    return "the FP32 unit" if key[1] is None else f"lane {key[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="table of register data pins and their worst setup slack in ns")
    parser.add_argument("--band", type=float, default=BAND_NS, help="allowed distance from the tightest stage, ns")
    args = parser.parse_args()

    worst = defaultdict(lambda: math.inf)
    count = defaultdict(int)
    untimed = defaultdict(int)
    with open(args.endpoints) as table:
        header = table.readline().split()
        if header != ["pin", "slack_ns"]:
            raise SystemExit(f"{args.endpoints}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise SystemExit(f"{args.endpoints}:{number}: unparsed line {line!r}")
            pin, text = fields
            try:
                slack = float(text)
            except ValueError:
                if text.upper() not in ("INF", "+INF"):
                    raise SystemExit(f"{args.endpoints}:{number}: unparsed slack {text!r}")
                slack = math.inf
            key = stage_of(pin)
            if key is None:
                continue
            count[key] += 1
            if math.isinf(slack):
                untimed[key] += 1
            else:
                worst[key] = min(worst[key], slack)

    expected = [(stage, lane) for stage in LANE_STAGES for lane in range(LANES)]
    expected += [(stage, None) for stage in FP32_STAGES]
    problems = []
    for key in expected:
        if count[key] == 0:
            problems.append(f"stage {key[0]} of {where(key)} has no register endpoint")
        elif math.isinf(worst[key]):
            problems.append(f"stage {key[0]} of {where(key)} has no timed endpoint")
    timed = [key for key in expected if not math.isinf(worst[key])]
    if not timed:
        raise SystemExit("no stage has a timed endpoint")
    tightest = min(worst[key] for key in timed)

    print(f"{'stage':<6} {'lane':>4} {'endpoints':>9} {'untimed':>7} {'worst ns':>9} {'above tightest':>14}")
    flagged = 0
    for key in expected:
        stage, lane = key
        lane_text = "-" if lane is None else str(lane)
        if math.isinf(worst[key]):
            print(f"{stage:<6} {lane_text:>4} {count[key]:>9} {untimed[key]:>7} {'none':>9}")
            continue
        above = worst[key] - tightest
        flag = "  FLAG" if above > args.band else ""
        flagged += bool(flag)
        print(f"{stage:<6} {lane_text:>4} {count[key]:>9} {untimed[key]:>7} {worst[key]:>9.3f} {above:>14.3f}{flag}")
    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"tightest stage at {tightest:.3f} ns; {flagged} of {len(timed)} stages more than {args.band} ns above it")
    print(f"{len(timed) - flagged} passed, {flagged + len(problems)} failed")
    return 1 if flagged or problems else 0


if __name__ == "__main__":
    sys.exit(main())
