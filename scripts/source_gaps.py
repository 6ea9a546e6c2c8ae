#!/usr/bin/env python3
# Tile time with source gaps

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/gaps/source_gaps_tb.sv"
RELEASE_DIR = "build/release"
BANNER = "Edelweiss-MFD source gap testbench:"
VERDICT = re.compile(r"^source-gaps: (PASS|FAIL)")
CASE_LINE = re.compile(r"^case: N (\d+), P (\d+), (\d+) beats$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
SPAN_LINE = re.compile(r"^span (\w+): cycles (-?\d+), idle (\d+), idle while ready (\d+), longest pause (\d+), "
                       r"waiting (\d+), beats (\d+)$")
TABLE_PATTERNS = ["none", "fixed:16", "fixed:4", "fixed:1", "random:1", "random:2", "random:5", "random:10"]
FRAME_CYCLES = 36

print_lock = threading.Lock()


def report(text):
    with print_lock:
        print("source-gaps: " + text)
        sys.stdout.flush()


class RunError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the source gap bench on release copies, and write the table "
                                                 "of tile times or check a short case against its rule.")
    parser.add_argument("mode", choices=["table", "short"])
    parser.add_argument("--simulator", required=True,
                        help="command that builds and runs a bench; it is given a file list and plusargs")
    parser.add_argument("--models", nargs="+", default=[], help="kit models of the standard cells")
    parser.add_argument("--releases", nargs="+", required=True, help="release copies under " + RELEASE_DIR)
    parser.add_argument("--case", default=None, help="tile case (table: workload, short: r3_p4)")
    parser.add_argument("--cases", help="case folder in place of the copy's own")
    parser.add_argument("--patterns", nargs="+", help="source patterns: none, fixed:N or random:PERCENT")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random patterns")
    parser.add_argument("--seeds", type=int, default=2,
                        help="seeds of the rate search, counted up from --seed; the figure is the highest rate of the "
                             "grid that every seed holds")
    parser.add_argument("--limit", type=int, default=600000, help="tile cycles that the specification allows")
    parser.add_argument("--coarse", default="1:20:1", help="rate search grid in percent, FIRST:LAST:STEP")
    parser.add_argument("--fine", type=float, default=0.1, help="step of the fine rate search in percent")
    parser.add_argument("--cost", action="append", default=[], metavar="KIND=CYCLES",
                        help="rule: cycles lost per idle cycle with s_axis_tready high in passes of KIND "
                             "(configuration, iteration, covariance, scoring), 1 by default")
    parser.add_argument("--frame", type=int, default=None,
                        help="rule: frame of the covariance pass in cycles, 36 for a single-port bank")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of one run")
    return parser.parse_args()


# Release copies
def read_release(release, cases_override):
    design_path = os.path.join(RELEASE_DIR, release, "design.json")
    source = os.path.join(RELEASE_DIR, release, "src")
    if not os.path.isfile(os.path.join(ROOT, design_path)):
        raise RunError("%s is missing; make release-sources writes it" % design_path)
    with open(os.path.join(ROOT, design_path)) as handle:
        design = json.load(handle)
    bench = os.path.join(source, BENCH)
    if not os.path.isfile(os.path.join(ROOT, bench)):
        raise RunError("the copy of release %s has no %s" % (release, BENCH))
    macros = design.get("macros") or []
    if len(macros) != 1:
        raise RunError("%s names %d SRAM macros" % (design_path, len(macros)))
    command = [sys.executable, os.path.join(ROOT, "scripts", "sram_views.py"), "--design", design_path, "models"]
    views = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if views.returncode != 0:
        raise RunError(views.stderr.strip() or views.stdout.strip())
    data = design["bench"].get("data") or []
    cases = cases_override or (data[0] if data else os.path.join(source, "tests", "cases"))
    single_port = "_1P_" in macros[0]
    return {
        "release": release,
        "files": design["files"] + [bench],
        "sram_models": views.stdout.split(),
        "cases": cases,
        "period": design["clocks"][0]["period_ns"],
        "single_port": single_port,
        "frame": FRAME_CYCLES if single_port else None,
    }


def write_list(folder, release, models):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "files.f")
    names = [os.path.join(ROOT, name) for name in release["files"]] + models + release["sram_models"]
    for name in names:
        if not os.path.isfile(name):
            raise RunError("%s is missing" % name)
    with open(path, "w") as handle:
        handle.write("".join(name + "\n" for name in names))
    return path


# Patterns
def pattern_plusargs(pattern, seed):
    kind, _, value = pattern.partition(":")
    if kind == "none" and not value:
        return ["+pattern=none"]
    every, _, run = value.partition(":")
    if kind == "fixed" and every.isdigit() and int(every) > 0 and (not run or run.isdigit() and int(run) > 0):
        return ["+pattern=fixed", "+every=%s" % every, "+idle_run=%s" % (run or "1")]
    if kind == "random":
        try:
            rate = float(value)
        except ValueError:
            rate = 0.0
        if 0.0 < rate <= 90.0:
            return ["+pattern=random", "+idle_percent=%s" % value, "+seed=%d" % seed]
    raise RunError("unknown source pattern %s" % pattern)


def pattern_label(pattern):
    kind, _, value = pattern.partition(":")
    if kind == "fixed":
        every, _, run = value.partition(":")
        idle = "1 idle cycle" if run in ("", "1") else "%s idle cycles" % run
        return "%s after every beat" % idle if every == "1" else "%s after every %s beats" % (idle, every)
    if kind == "random":
        return "random %s%%" % value
    return "no gaps"


def rate_text(rate):
    return ("%.2f" % rate).rstrip("0").rstrip(".")


# One bench run
def run_bench(simulator, file_list, release, case, pattern, seed, folder, seconds):
    name = "%s_%s_s%d" % (case, pattern.replace(":", "_"), seed)
    log_path = os.path.join(folder, name + ".log")
    arguments = shlex.split(simulator) + [file_list]
    if release["single_port"]:
        arguments.append("+define+SINGLE_PORT")
    arguments += ["+cases=%s" % release["cases"], "+case=%s" % case, "+period_ns=%s" % release["period"],
                  "+run_cycles=%d" % 5000000] + pattern_plusargs(pattern, seed)
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(a) for a in arguments) + "\n")
        log.flush()
        try:
            status = subprocess.run(arguments, cwd=ROOT, stdin=subprocess.DEVNULL, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            raise RunError("%s: no end after %d s, log %s" % (name, seconds, log_path))
        except OSError as error:
            raise RunError("cannot start the simulator: %s" % error)
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log][1:]
    result = parse_log(lines, name, log_path, status)
    result.update(release=release["release"], case=case, pattern=pattern, seed=seed, log=log_path,
                  seconds=time.time() - started)
    return result


def parse_log(lines, name, log_path, status):
    """Every run must start, end with one verdict line and give its figures and spans."""
    if not any(line.startswith(BANNER) for line in lines):
        raise RunError("%s: the bench did not start (exit %d), log %s" % (name, status, log_path))
    verdicts = [match.group(1) for match in map(VERDICT.match, lines) if match]
    errors = [line for line in lines if line.startswith("ERROR")]
    if len(verdicts) != 1:
        raise RunError("%s: %d verdict lines (exit %d), log %s" % (name, len(verdicts), status, log_path))
    result = {"name": name, "passed": verdicts[0] == "PASS" and status == 0 and not errors,
              "errors": errors, "status": status}
    if not result["passed"]:
        return result
    figures = {match.group(1): int(match.group(2)) for match in map(FIGURE_LINE.match, lines) if match}
    cases = [match for match in map(CASE_LINE.match, lines) if match]
    spans = [match for match in map(SPAN_LINE.match, lines) if match]
    missing = [figure for figure in ("tile_cycles", "latency_cycles") if figure not in figures]
    if missing or len(cases) != 1:
        raise RunError("%s: no %s in the log %s" % (name, ", ".join(missing) or "case line", log_path))
    passes = int(cases[0].group(2))
    if len(spans) != passes + 3:
        raise RunError("%s: %d span lines for P = %d, log %s" % (name, len(spans), passes, log_path))
    result.update(pixels=int(cases[0].group(1)), passes=passes, beats=int(cases[0].group(3)),
                  tile=figures["tile_cycles"], latency=figures["latency_cycles"],
                  spans=[{"name": span.group(1), "cycles": int(span.group(2)), "idle": int(span.group(3)),
                          "ready_idle": int(span.group(4)), "longest_pause": int(span.group(5)),
                          "waiting": int(span.group(6)), "beats": int(span.group(7))} for span in spans])
    if sum(span["cycles"] for span in result["spans"]) != result["tile"]:
        raise RunError("%s: the spans do not add up to the tile time, log %s" % (name, log_path))
    return result


class Runner:
    def __init__(self, arguments, releases):
        self.arguments = arguments
        self.releases = releases
        self.lists = {}
        self.done = {}
        for name, release in releases.items():
            folder = os.path.join(arguments.out, name)
            self.lists[name] = write_list(folder, release, arguments.models)

    def run(self, jobs):
        """Runs (release, case, pattern, seed) keys, each once; returns their results in order."""
        todo = [key for key in dict.fromkeys(jobs) if key not in self.done]

        def task(key):
            release, case, pattern, seed = key
            result = run_bench(self.arguments.simulator, self.lists[release], self.releases[release], case,
                               pattern, seed, os.path.join(self.arguments.out, release), self.arguments.seconds)
            if result["passed"]:
                report("release %s, %s, %s, seed %d: PASS, %s cycles, latency %d, %.0f s" % (
                    release, case, pattern_label(pattern), seed, "{:,}".format(result["tile"]), result["latency"],
                    result["seconds"]))
            else:
                report("release %s, %s, %s, seed %d: FAIL, %s" % (
                    release, case, pattern_label(pattern), seed,
                    result["errors"][0] if result["errors"] else "exit %d" % result["status"]))
                report("see %s" % result["log"])
            return key, result

        with ThreadPoolExecutor(max_workers=self.arguments.jobs) as pool:
            for key, result in pool.map(task, todo):
                self.done[key] = result
        return [self.done[key] for key in jobs]


# Rule
def pass_kind(span_name):
    return span_name.split("_")[0]


def parse_costs(items):
    costs = {"configuration": 1.0, "iteration": 1.0, "covariance": 1.0, "scoring": 1.0}
    for item in items:
        kind, _, value = item.partition("=")
        if kind not in costs:
            raise RunError("--cost names no pass kind: %s" % item)
        try:
            costs[kind] = float(value)
        except ValueError:
            raise RunError("--cost needs a number: %s" % item)
    return costs


def check_rule(base, gapped, costs, frame):
    """Checks a gapped run against the no-gap run of the same case; returns the broken parts.

    Every pass loses its cost for each idle cycle in which s_axis_tready is high, give or take its longest pause,
    which can straddle the pass's start. With a frame, the covariance pass instead loses whole frames, at most one
    for each such idle cycle; the span after it is taken with it, since the covariance pass's last beat can be
    accepted before its frame position."""
    broken = []
    lines = []
    spans = list(zip(base["spans"], gapped["spans"]))
    index = 0
    while index < len(spans):
        before, after = spans[index]
        lost = after["cycles"] - before["cycles"]
        kind = pass_kind(after["name"])
        if frame and kind == "covariance" and index + 1 < len(spans):
            next_before, next_after = spans[index + 1]
            lost += next_after["cycles"] - next_before["cycles"]
            rest = lost - costs[pass_kind(next_after["name"])] * next_after["ready_idle"]
            frames = round(rest / frame)
            slack = rest - frames * frame
            ok = abs(slack) <= max(2, next_after["longest_pause"]) and 0 <= frames <= after["ready_idle"]
            lines.append("%s and %s: %d cycles lost, %d of them beyond the %s pass's cost, %d frames of %d cycles %+d, "
                         "with %d idle cycles ready in the covariance pass: %s" % (
                             after["name"], next_after["name"], lost, rest, next_after["name"], frames, frame, slack,
                             after["ready_idle"], "held" if ok else "BROKEN"))
            index += 2
        else:
            expected = costs[kind] * after["ready_idle"]
            ok = abs(lost - expected) <= max(1, after["longest_pause"])
            lines.append("%s: %d cycles lost, %d idle cycles of which %d ready, longest pause %d, rule %g: %s" % (
                after["name"], lost, after["idle"], after["ready_idle"], after["longest_pause"], expected,
                "held" if ok else "BROKEN"))
            index += 1
        if not ok:
            broken.append(lines[-1])
    return lines, broken


# Short case
def run_short(arguments, runner):
    costs = parse_costs(arguments.cost)
    case = arguments.case or "r3_p4"
    patterns = arguments.patterns or ["fixed:4", "fixed:16:3", "fixed:16:4", "random:10", "random:25"]
    failures = 0
    for name, release in runner.releases.items():
        frame = arguments.frame if arguments.frame is not None else release["frame"]
        report("release %s, case %s: rule with cost %s per idle cycle ready%s" % (
            name, case, ", ".join("%s %g" % item for item in costs.items()),
            ", covariance frame %d cycles" % frame if frame else ""))
        keys = [(name, case, "none", arguments.seed)] + [(name, case, pattern, arguments.seed) for pattern in patterns]
        results = runner.run(keys)
        failed = [result for result in results if not result["passed"]]
        if failed:
            failures += len(failed)
            continue
        base = results[0]
        for result in results[1:]:
            lines, broken = check_rule(base, result, costs, frame)
            for line in lines:
                report("  %s, %s" % (pattern_label(result["pattern"]), line))
            if broken:
                failures += 1
                report("release %s, %s: FAIL, %s cycles against %s without gaps, rule broken in %d spans" % (
                    name, pattern_label(result["pattern"]), "{:,}".format(result["tile"]),
                    "{:,}".format(base["tile"]), len(broken)))
            else:
                report("release %s, %s: %s cycles against %s without gaps, rule held" % (
                    name, pattern_label(result["pattern"]), "{:,}".format(result["tile"]),
                    "{:,}".format(base["tile"])))
    return failures


# Table
def rate_grid(first, last, step):
    rates = []
    rate = first
    while rate <= last + 1e-9:
        rates.append(round(rate, 4))
        rate += step
    return rates


def search_rates(arguments, runner, combinations, case):
    """Highest random rate of the grid at which the tile keeps within the limit, for each release and seed."""
    first, last, step = (float(value) for value in arguments.coarse.split(":"))
    coarse = rate_grid(first, last, step)
    results = {combination: {} for combination in combinations}
    keys = [(release, case, "random:%s" % rate_text(rate), seed) for release, seed in combinations for rate in coarse]
    for key, result in zip(keys, runner.run(keys)):
        results[(key[0], key[3])][float(key[2].split(":")[1])] = result

    # Refine between the last coarse rate within the limit and the next
    keys = []
    for combination in combinations:
        found = results[combination]
        failed = [rate for rate, result in found.items() if not result["passed"]]
        if failed:
            raise RunError("release %s, seed %d: runs failed at %s%%" % (combination + (
                ", ".join(map(rate_text, failed)),)))
        within = [rate for rate in coarse if all(found[lower]["tile"] <= arguments.limit for lower in coarse
                                                 if lower <= rate)]
        if not within or within[-1] == coarse[-1]:
            raise RunError("release %s, seed %d: the grid %s does not bracket the limit" % (combination + (
                arguments.coarse,)))
        fine = [rate for rate in rate_grid(within[-1] + arguments.fine, within[-1] + step, arguments.fine)
                if rate < within[-1] + step - 1e-9]
        keys += [(combination[0], case, "random:%s" % rate_text(rate), combination[1]) for rate in fine]
    for key, result in zip(keys, runner.run(keys)):
        if not result["passed"]:
            raise RunError("release %s, seed %d: the run at %s failed" % (key[0], key[3], key[2]))
        results[(key[0], key[3])][float(key[2].split(":")[1])] = result

    searches = {}
    for combination, found in results.items():
        rates = sorted(found)
        over = [rate for rate in rates if found[rate]["tile"] > arguments.limit]
        first_over = over[0]
        within = max(rate for rate in rates if rate < first_over)
        above = [rate for rate in rates if rate > first_over and found[rate]["tile"] <= arguments.limit]
        searches[combination] = {"within": within, "within_tile": found[within]["tile"], "over": first_over,
                                 "over_tile": found[first_over]["tile"], "not_monotonic": above, "runs": len(rates)}
    return searches


def common_rates(arguments, runner, searches, case):
    """Highest rate of the grid that every seed holds, for each release. Every seed is run at that rate, since a
    seed whose own search went higher did not run the fine steps below its bracket."""
    first = float(arguments.coarse.split(":")[0])
    candidates = {release: min(found["within"] for (name, _), found in searches.items() if name == release)
                  for release in runner.releases}
    seeds = sorted({seed for _, seed in searches})
    overs = {release: [(found["over"], seed) for (name, seed), found in searches.items() if name == release]
             for release in candidates}
    figures = {}
    while len(figures) < len(candidates):
        open_releases = [release for release in candidates if release not in figures]
        keys = [(release, case, "random:%s" % rate_text(candidates[release]), seed)
                for release in open_releases for seed in seeds]
        results = dict(zip(keys, runner.run(keys)))
        for release in open_releases:
            rate = candidates[release]
            found = {key[3]: result for key, result in results.items() if key[0] == release}
            failed = [seed for seed, result in found.items() if not result["passed"]]
            if failed:
                raise RunError("release %s: the run at %s%% failed with seed %d" % (
                    release, rate_text(rate), failed[0]))
            tiles = {seed: result["tile"] for seed, result in found.items()}
            if max(tiles.values()) <= arguments.limit:
                over = min(rate for rate, _ in overs[release])
                figures[release] = {"rate": rate, "seeds": len(seeds), "lowest_tile": min(tiles.values()),
                                    "highest_tile": max(tiles.values()), "over": over,
                                    "over_seeds": sorted({seed for found, seed in overs[release] if found == over})}
                continue
            overs[release] += [(rate, seed) for seed, tile in tiles.items() if tile > arguments.limit]
            report("release %s: over %s cycles at %s%% with seed %s, one step lower" % (
                release, format_cycles(arguments.limit), rate_text(rate),
                ", ".join(str(seed) for seed, tile in tiles.items() if tile > arguments.limit)))
            candidates[release] = round(rate - arguments.fine, 4)
            if candidates[release] < first - 1e-9:
                raise RunError("release %s: no rate of the grid is held by every seed" % release)
    return figures


def format_cycles(value):
    return "{:,}".format(value)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def write_table(path, arguments, tables, searches, figures, rules):
    releases = list(tables)
    lines = [".. Generated by scripts/source_gaps.py (make gap-table) from runs of tb/gaps/source_gaps_tb.sv on the",
             "   release copies. Do not edit; run make gap-table again.", "",
             "Tile time with source gaps", "==========================", "",
             "Each run feeds the %s tile (N = %s, P = %d) with the sink always ready and the source idle in part of "
             "the cycles. Every result word, TLAST, tile_done and the latency of every pixel were checked in every run." % (
                 arguments.case or "workload", format_cycles(tables[releases[0]][0]["pixels"]), tables[releases[0]][0]["passes"]),
             "A fixed pattern holds ``s_axis_tvalid`` low for one cycle after every N beats taken, counted over the "
             "whole tile. A random pattern holds it low, in each cycle in which no beat is on the bus, with the given "
             "probability (seed %d). A beat once offered stays on the bus until it is taken." % arguments.seed, ""]

    # Tile times
    header = ["Source"] + sum([["Release %s cycles" % release, "Added", "Idle share"] for release in releases], [])
    rows = []
    for index, pattern in enumerate(TABLE_PATTERNS):
        row = [pattern_label(pattern)]
        for release in releases:
            result = tables[release][index]
            idle = sum(span["idle"] for span in result["spans"])
            row += [format_cycles(result["tile"]), format_cycles(result["tile"] - tables[release][0]["tile"]),
                    "%.2f%%" % (100.0 * idle / result["tile"])]
        rows.append(row)
    lines += ["Tile times", "----------", "",
              "Tile cycles are counted from the edge at which beat 0 of the configuration packet is accepted to the "
              "edge at which ``tile_done`` is seen high. The limit is %s cycles. The idle share is the source's idle "
              "cycles over the tile's cycles." % format_cycles(arguments.limit), ""]
    lines += list_table(header, rows)

    # Cycles lost per idle cycle
    lines += ["Cycles lost per idle source cycle", "---------------------------------", "",
              "A pass owns the cycles after the edge at which the previous pass's last beat is accepted, up to the "
              "edge at which its own last beat is accepted, so that the centroid update and the FP32 phase fall to "
              "the pass after them. The configuration packet starts at its beat 0, and the scoring pass ends at "
              "``tile_done``. Each figure is the pass's added cycles over its idle source cycles.", ""]
    for release in releases:
        spans = [span["name"] for span in tables[release][0]["spans"]]
        header = ["Source"] + [name.replace("_", " ").capitalize() for name in spans]
        rows = []
        for result in tables[release][1:]:
            row = [pattern_label(result["pattern"])]
            for before, after in zip(tables[release][0]["spans"], result["spans"]):
                lost = after["cycles"] - before["cycles"]
                row.append("%.3f" % (lost / after["idle"]) if after["idle"] else "(no idle)")
            rows.append(row)
        lines += ["Release %s" % release, "~" * len("Release %s" % release), ""] + list_table(header, rows)

    # Rule
    lines += ["Rule", "----", "",
              "In every pass a cycle is lost for each idle source cycle in which ``s_axis_tready`` is high, and the "
              "other idle cycles cost nothing. The count holds to within the pass's longest pause (at least one "
              "cycle), since a pause can straddle the pass's start. Release 4.0's covariance pass is the exception: "
              "it loses whole frames of 36 cycles, at most one for each idle cycle in which ``s_axis_tready`` is "
              "high, and is taken together with the scoring pass. The table gives, for the covariance pass, the idle "
              "cycles, those with ``s_axis_tready`` high, the longest pause and the cycles lost.", ""]
    header = ["Source"] + sum([["Release %s idle, ready, longest" % release, "Lost"] for release in releases], [])
    rows = []
    for index, pattern in enumerate(TABLE_PATTERNS[1:], start=1):
        row = [pattern_label(pattern)]
        for release in releases:
            base = tables[release][0]["spans"]
            spans = tables[release][index]["spans"]
            position = [span["name"] for span in spans].index("covariance")
            row += ["%s, %s, %s" % (format_cycles(spans[position]["idle"]), format_cycles(spans[position]["ready_idle"]),
                                    format_cycles(spans[position]["longest_pause"])),
                    format_cycles(spans[position]["cycles"] - base[position]["cycles"])]
        rows.append(row)
    lines += list_table(header, rows)
    lines += ["The rule held in all %d runs with gaps of the table." % rules, ""]

    # Highest rate
    seeds = sorted({seed for _, seed in searches})
    if len(seeds) == 1:
        seed_text = "seed %d" % seeds[0]
    else:
        seed_text = "seeds %d %s %d" % (seeds[0], "and" if len(seeds) == 2 else "to", seeds[-1])
    lines += ["Highest random rate", "-------------------", "",
              "The rate was searched with %s, on a grid of %s%% from %s%% to %s%% and then in steps of %s%%. The "
              "figure is the highest rate of the grid that every seed holds, and every seed was run at it." % (
                  seed_text, rate_text(float(arguments.coarse.split(":")[2])),
                  rate_text(float(arguments.coarse.split(":")[0])), rate_text(float(arguments.coarse.split(":")[1])),
                  rate_text(arguments.fine)), ""]
    header = ["Release", "Seeds", "Highest rate that every seed holds", "Tile cycles there, lowest to highest",
              "Lowest rate over"]
    rows = []
    for release, figure in figures.items():
        rows.append([release, figure["seeds"], "%s%%" % rate_text(figure["rate"]),
                     "%s to %s" % (format_cycles(figure["lowest_tile"]), format_cycles(figure["highest_tile"])),
                     "%s%% (seed%s %s)" % (rate_text(figure["over"]), "s" if len(figure["over_seeds"]) > 1 else "",
                                         ", ".join(str(seed) for seed in figure["over_seeds"]))])
    lines += list_table(header, rows)
    lines += ["Each seed's highest rate within the limit and lowest rate over it, with the tile cycles:", ""]
    header = ["Seed"] + sum([["Release %s within" % release, "Over"] for release in releases], [])
    rows = []
    for seed in seeds:
        row = [seed]
        for release in releases:
            found = searches[(release, seed)]
            row += ["%s%% (%s)" % (rate_text(found["within"]), format_cycles(found["within_tile"])),
                    "%s%% (%s)" % (rate_text(found["over"]), format_cycles(found["over_tile"]))]
        rows.append(row)
    lines += list_table(header, rows)
    odd = [(key, found) for key, found in searches.items() if found["not_monotonic"]]
    for (release, seed), found in odd:
        lines += ["With seed %d, release %s came within the limit again at %s%%, above its lowest rate over." % (
            seed, release, ", ".join("%s%%" % rate_text(rate) for rate in found["not_monotonic"])), ""]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(path + ".new", path)


def run_table(arguments, runner):
    case = arguments.case or "workload"
    costs = parse_costs(arguments.cost)
    keys = [(release, case, pattern, arguments.seed) for release in runner.releases for pattern in TABLE_PATTERNS]
    results = runner.run(keys)
    tables = {release: [result for key, result in zip(keys, results) if key[0] == release]
              for release in runner.releases}
    failures = 0
    rules = 0
    for release, results in tables.items():
        failed = [result for result in results if not result["passed"]]
        if failed:
            failures += len(failed)
            continue
        frame = arguments.frame if arguments.frame is not None else runner.releases[release]["frame"]
        for result in results[1:]:
            lines, broken = check_rule(results[0], result, costs, frame)
            rules += 1
            for line in broken:
                report("release %s, %s: rule BROKEN, %s" % (release, pattern_label(result["pattern"]), line))
            failures += len(broken)
    if failures:
        return failures

    seeds = range(arguments.seed, arguments.seed + arguments.seeds)
    combinations = [(release, seed) for release in runner.releases for seed in seeds]
    searches = search_rates(arguments, runner, combinations, case)
    for (release, seed), found in searches.items():
        report("release %s, seed %d: within %s cycles up to %s%% (%s), over at %s%% (%s), %d runs%s" % (
            release, seed, format_cycles(arguments.limit), rate_text(found["within"]),
            format_cycles(found["within_tile"]), rate_text(found["over"]), format_cycles(found["over_tile"]),
            found["runs"], ", within again at %s" % ", ".join(map(rate_text, found["not_monotonic"]))
            if found["not_monotonic"] else ""))
    figures = common_rates(arguments, runner, searches, case)
    for release, figure in figures.items():
        report("release %s: every one of %d seeds within %s cycles up to %s%% (%s to %s), first over at %s%%" % (
            release, figure["seeds"], format_cycles(arguments.limit), rate_text(figure["rate"]),
            format_cycles(figure["lowest_tile"]), format_cycles(figure["highest_tile"]), rate_text(figure["over"])))
    write_table(arguments.table, arguments, tables, searches, figures, rules)
    report("wrote %s" % arguments.table)
    return 0


def main():
    started = time.time()
    arguments = parse_arguments()
    arguments.out = os.path.abspath(arguments.out)
    arguments.models = [os.path.abspath(path) for path in arguments.models]
    if arguments.mode == "table" and not arguments.table:
        report("FAIL, table mode needs --table")
        return 1
    if arguments.jobs < 1:
        report("FAIL, --jobs must be 1 or more")
        return 1
    if arguments.seeds < 1:
        report("FAIL, --seeds must be 1 or more")
        return 1
    try:
        releases = {release: read_release(release, arguments.cases) for release in arguments.releases}
        runner = Runner(arguments, releases)
        failures = run_short(arguments, runner) if arguments.mode == "short" else run_table(arguments, runner)
    except RunError as error:
        report("FAIL, %s" % error)
        return 1
    seconds = time.time() - started
    if failures:
        report("FAIL, %d failures after %.0f s" % (failures, seconds))
        return 1
    report("PASS after %.0f s" % seconds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
