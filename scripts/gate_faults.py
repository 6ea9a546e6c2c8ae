#!/usr/bin/env python3
"""Clock gate fault planting"""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RUNNER = ROOT / "tests" / "unit" / "run_gates.sh"

GATE_LINE = re.compile(r"^gate (\S+): (\d+) edges, (\d+) gated, (\d+) opened by load, (\d+) closed, (\d+) mismatches$")


def gate_kind(name):
    """Kind of a gate, from its place in the design."""
    leaf = name.rsplit(".", 1)[-1]
    in_lane = re.match(r"lane_bank\[\d+\]\.u_lane\.", name) is not None
    if in_lane and leaf == "u_lane_cg":
        return "lane unit"
    if name == "u_fp32_cg":
        return "fp32 unit"
    if re.fullmatch(r"u_([ab]_)?capture_cg", leaf):
        return "capture"
    if in_lane and ".centroid_store[" in name:
        return "centroid"
    if in_lane:
        return "lane register"
    if "." in name:
        return "unit register"
    sys.exit("faults: gate %s is of no known kind" % name)


def natural_key(name):
    """Sort key that orders generate indices by value."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_runs(build):
    runs = []
    for line in (build / "runs.txt").read_text().splitlines():
        if not line.strip():
            continue
        label, _, plusargs = line.partition(":")
        runs.append((label, plusargs.split()))
    if not runs:
        sys.exit("faults: no bench runs in %s" % (build / "runs.txt"))
    return runs


def read_coverage(build, runs):
    """Per run, each gate's count of edges opened by its load condition and of closed edges."""
    coverage = {}
    order = []
    for label, _ in runs:
        log = build / ("run_%s.log" % label)
        gates = {}
        for line in log.read_text(errors="replace").splitlines():
            match = GATE_LINE.match(line)
            if match:
                gates[match.group(1)] = (int(match.group(4)), int(match.group(5)))
                if match.group(1) not in order:
                    order.append(match.group(1))
        if not gates:
            sys.exit("faults: %s reports no gate" % log)
        coverage[label] = gates
    return coverage, order


def pick(gates, count):
    """Evenly spaced gates of a kind in name order, so the same table always gives the same sample."""
    ordered = sorted(gates, key=natural_key)
    if count >= len(ordered):
        return ordered
    if count == 1:
        return [ordered[len(ordered) // 2]]
    return [ordered[(i * (len(ordered) - 1)) // (count - 1)] for i in range(count)]


def plant(binary, build, runs, coverage, gate, stuck, timeout):
    # Use the first run in which the fault changes the gate's clock
    column = 0 if stuck == 0 else 1
    chosen = [(label, plusargs) for label, plusargs in runs if coverage[label].get(gate, (0, 0))[column] > 0]
    if not chosen:
        return "missed", "no run shows the fault", 0.0
    label, plusargs = chosen[0]
    safe = re.sub(r"[^A-Za-z0-9_]+", "_", gate).strip("_")
    log = build / "faults" / ("%s.stuck%d.log" % (safe, stuck))
    command = [str(binary)] + plusargs + ["+verilator+error+limit+1000000",
                                          "+gate_fault=%s" % gate, "+gate_stuck=%d" % stuck]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return "timed out", "%s after %d s, see %s" % (label, timeout, log), time.monotonic() - start
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    mismatch = re.search(r"gate %s: \d+ gated edges at edge (\d+)" % re.escape(gate), text)
    caught = "gates: fault on %s caught" % gate in text
    if result.returncode != 0:
        return "crashed", "%s with status %d, see %s" % (label, result.returncode, log), seconds
    if "enable of %s stuck at %d" % (gate, stuck) not in text:
        return "missed", "%s: fault not planted, see %s" % (label, log), seconds
    if not (caught and mismatch):
        return "missed", "%s ran to its end, see %s" % (label, log), seconds
    return "caught", "%s, edge %s" % (label, mismatch.group(1)), seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "gates"), help="build folder of the gate check")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--sample", type=int, default=2, help="gates of each kind (default 2)")
    choice.add_argument("--all", action="store_true", help="every gate")
    parser.add_argument("--jobs", type=int, default=4, help="runs and build threads in parallel (default 4)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a fault run may take (default 300)")
    parser.add_argument("--no-build", action="store_true", help="reuse the built bench, still run the clean runs")
    args = parser.parse_args()
    if args.jobs < 1 or args.sample < 1:
        parser.error("--jobs and --sample take a positive count")

    build = pathlib.Path(args.build).resolve()
    binary = build / "gates_tb" / "gates_tb"

    # Build, and pass the clean runs first, whose logs list the gates and where each opens and closes
    print("faults: clean runs", flush=True)
    mode = "run" if args.no_build else "all"
    if subprocess.run(["bash", str(RUNNER), str(build), mode, str(args.jobs)], cwd=ROOT).returncode != 0:
        print("faults: FAIL, the clean runs do not pass")
        return 1

    runs = read_runs(build)
    coverage, order = read_coverage(build, runs)
    kinds = {}
    for gate in order:
        kinds.setdefault(gate_kind(gate), []).append(gate)
    for kind in sorted(kinds):
        print("faults: %d %s gates" % (len(kinds[kind]), kind))

    selected = []
    for kind in sorted(kinds):
        chosen = sorted(kinds[kind], key=natural_key) if args.all else pick(kinds[kind], args.sample)
        if not args.all:
            print("faults: %s sample: %s" % (kind, ", ".join(chosen)))
        selected += chosen
    plan = [(gate, stuck) for gate in selected for stuck in (1, 0)]
    print("faults: planting %d faults on %d gates, %d jobs" % (len(plan), len(selected), args.jobs), flush=True)

    (build / "faults").mkdir(exist_ok=True)
    missed = []
    caught = 0
    done = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(plant, binary, build, runs, coverage, gate, stuck, args.timeout): (gate, stuck)
                   for gate, stuck in plan}
        for future in concurrent.futures.as_completed(futures):
            gate, stuck = futures[future]
            verdict, detail, seconds = future.result()
            done += 1
            if verdict == "caught":
                caught += 1
            else:
                missed.append((natural_key(gate), stuck, verdict))
            print("faults: [%d/%d] %s enable stuck at %d: %s (%s, %.1f s)"
                  % (done, len(plan), gate, stuck, verdict, detail, seconds), flush=True)

    for key, stuck, verdict in sorted(missed):
        print("faults: %s enable stuck at %d %s" % ("".join(str(part) for part in key), stuck, verdict))
    print("faults: %d of %d planted faults caught" % (caught, len(plan)))
    print("faults: PASS" if not missed else "faults: FAIL")
    return 0 if not missed else 1


if __name__ == "__main__":
    sys.exit(main())
