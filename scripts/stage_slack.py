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

# Lane copies of the broadcast control and how many flops each group has
CONTROL_GROUPS = {
    "band_index": ("band index (lb_band)", 4 * LANES),
    "pass_state": ("pass state (lb_pass)", 2 * LANES),
    "lane_enable": ("lane enable (lb_enable)", LANES),
    "class_valid": ("class valid (u_argmin.lane_class_valid)", LANES),
    "class_index": ("class index (u_argmin.lane_class_index)", 3 * LANES),
}
CONTROL_COLUMNS = ["kind", "group", "register", "lane", "loads", "buffers", "tree_ns", "d_slack_ns", "d_start",
                   "q_slack_ns"]
PATH_COLUMNS = ["rank", "slack_ns", "startpoint", "endpoint", "starts_at", "ends_at"]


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


def time_value(text, where):
    """A time in ns, with INF for an untimed pin."""
    if text.upper() in ("INF", "+INF"):
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"{where}: unparsed time {text!r}")


def read_table(path, columns):
    """Rows of a tab-separated table with the given header, as dictionaries."""
    try:
        table = open(path)
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise SystemExit(f"{path}: unexpected header {header}")
        rows = []
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise SystemExit(f"{path}:{number}: unparsed line {line!r}")
            rows.append(dict(zip(columns, fields), where=f"{path}:{number}"))
    return rows


def read_control(path):
    """Copies and central registers of a control table, each with its figures."""
    copies = {}
    sources = []
    for row in read_table(path, CONTROL_COLUMNS):
        if row["group"] not in CONTROL_GROUPS or row["kind"] not in ("copy", "source"):
            raise SystemExit(f"{row['where']}: unknown group or kind")
        for name in ("loads", "buffers"):
            if not row[name].isdigit():
                raise SystemExit(f"{row['where']}: unparsed {name} {row[name]!r}")
            row[name] = int(row[name])
        for name in ("tree_ns", "d_slack_ns", "q_slack_ns"):
            row[name] = time_value(row[name], row["where"])
        if row["kind"] == "copy":
            copies[row["register"]] = row
        else:
            sources.append(row)
    return copies, sources


def text_ns(value):
    return "-" if math.isinf(value) else f"{value:.3f}"


def control_section(placed_path, routed_path, paths_path):
    """Lines of the control register section, and the problems that stop it."""
    placed, placed_sources = read_control(placed_path)
    routed, routed_sources = read_control(routed_path)
    problems = []
    for group, (title, expected) in CONTROL_GROUPS.items():
        for stage, copies in (("placement", placed), ("routed design", routed)):
            found = sum(1 for row in copies.values() if row["group"] == group)
            if found != expected:
                problems.append(f"{title}: {found} copies at the {stage}, expected {expected}")
    for name in sorted(set(placed) ^ set(routed)):
        problems.append(f"copy {name} is in one table only")

    lines = ["", "Control registers", ""]
    lines.append("Every lane registers its own copy of the broadcast control. For each copy: loads and buffers of")
    lines.append("the tree from its output (scan data inputs left out), the delay from the output to the latest")
    lines.append("load, the setup slack into the copy and the worst setup slack of the paths that start at it.")
    lines.append("Placement: estimated wires, ideal clock. Routed: slow corner, max RC. Times in ns.")
    header = (f"{'register':<34} {'lane':>4} {'loads':>9} {'buffers':>9} {'tree delay':>13} "
              f"{'slack into':>13} {'slack from':>13}")
    units = f"{'':<34} {'':>4} {'pl':>4} {'rt':>4} {'pl':>4} {'rt':>4} {'pl':>6} {'rt':>6} {'pl':>6} {'rt':>6} {'pl':>6} {'rt':>6}"
    for group, (title, _) in CONTROL_GROUPS.items():
        names = sorted((name for name, row in routed.items() if row["group"] == group and name in placed),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not names:
            continue
        lines += ["", title, header, units]
        for name in names:
            p, r = placed[name], routed[name]
            lines.append(f"{name:<34} {r['lane']:>4} {p['loads']:>4} {r['loads']:>4} {p['buffers']:>4} "
                         f"{r['buffers']:>4} {text_ns(p['tree_ns']):>6} {text_ns(r['tree_ns']):>6} "
                         f"{text_ns(p['d_slack_ns']):>6} {text_ns(r['d_slack_ns']):>6} "
                         f"{text_ns(p['q_slack_ns']):>6} {text_ns(r['q_slack_ns']):>6}")
        worst = min(routed[name]["q_slack_ns"] for name in names)
        longest = max(routed[name]["tree_ns"] for name in names if not math.isinf(routed[name]["tree_ns"]))
        lines.append(f"routed: longest tree {longest:.3f} ns, worst slack from a copy {text_ns(worst)} ns")

    lines += ["", "Central registers that start the worst path into a copy"]
    lines.append(f"{'stage':<9} {'register':<34} {'copies of':<12} {'loads':>5} {'buffers':>7} {'tree':>6} "
                 f"{'into':>6} {'from':>6}")
    for stage, sources in (("placed", placed_sources), ("routed", routed_sources)):
        for row in sources:
            lines.append(f"{stage:<9} {row['register']:<34} {row['group']:<12} {row['loads']:>5} {row['buffers']:>7} "
                         f"{text_ns(row['tree_ns']):>6} {text_ns(row['d_slack_ns']):>6} {text_ns(row['q_slack_ns']):>6}")

    paths = read_table(paths_path, PATH_COLUMNS)
    if [row["rank"] for row in paths] != [str(rank) for rank in range(1, len(paths) + 1)] or not paths:
        problems.append(f"{paths_path}: the ranks do not run from 1")
    for row in paths:
        time_value(row["slack_ns"], row["where"])
    at_copies = [row for row in paths if row["starts_at"].startswith("copy ") or row["ends_at"] != "-"]
    at_sources = [row for row in paths if row["starts_at"].startswith("source ")]
    lines += ["", f"Worst {len(paths)} setup paths of the routed design, slow corner, max RC, one per endpoint:"]
    lines.append(f"{len(at_copies)} start or end at a lane copy, {len(at_sources)} start at a central register above")
    for row in at_copies + at_sources:
        lines.append(f"  {row['rank']:>3} {row['slack_ns']:>8} {row['startpoint']} -> {row['endpoint']}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="table of register data pins and their worst setup slack in ns")
    parser.add_argument("--band", type=float, default=BAND_NS, help="allowed distance from the tightest stage, ns")
    parser.add_argument("--title", help="corner and parasitics of the endpoint table, for the first line")
    parser.add_argument("--control", nargs=3, metavar=("PLACED", "ROUTED", "PATHS"),
                        help="control register tables at placement and on the routed design, and the worst paths")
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

    if args.title:
        print(f"Worst setup slack of each stage, {args.title}")
        print()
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
    if args.control:
        lines, control_problems = control_section(*args.control)
        print("\n".join(lines))
        for problem in control_problems:
            print(f"FAIL  {problem}")
        problems += control_problems
    if flagged or problems:
        print(f"stage report: FAIL, {flagged} stages outside the band, {len(problems)} other failures")
        return 1
    print("stage report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
