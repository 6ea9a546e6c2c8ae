#!/usr/bin/env python3
# Mutants of the bank's read capture

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BANK = "rtl/bank.sv"
UNIT_SCRIPT = "tests/unit/run_unit.sh"
# The unit benches that build the bank
UNIT_BENCHES = ["bank_tb", "bist_port_tb"]
BANNER = "Edelweiss-MFD testbench:"
UNCHANGED = "unchanged"

# Each mutant replaces one text of one RTL file, which must appear there exactly once
A_ENABLE = "    .enable(a_read_issued || !rst_n),\n"
B_ENABLE = "    .enable(b_read_issued || !rst_n),\n"
A_SCAN = A_ENABLE + "    .scan_en(scan_en),\n"
B_SCAN = B_ENABLE + "    .scan_en(scan_en),\n"
A_CAPTURE = "      lr_a_data <= sram_a_dout;\n"
A_CLEAR = "  always_ff @(posedge a_capture_clk or negedge rst_n) begin\n"
B_CLEAR = "  always_ff @(posedge b_capture_clk or negedge rst_n) begin\n"
A_ISSUED = "      a_read_issued <= bist_mode ? (bist_a_men & bist_a_ren) : (a_men & a_ren);\n"

MUTANTS = [
    ("open_a", "port A gate always open", BANK,
     A_ENABLE, "    .enable(1'b1),\n"),
    ("open_b", "port B gate always open", BANK,
     B_ENABLE, "    .enable(1'b1),\n"),
    ("shut_in_reset_a", "port A gate not opened in reset", BANK,
     A_ENABLE, A_ENABLE.replace(" || !rst_n", "")),
    ("shut_in_reset_b", "port B gate not opened in reset", BANK,
     B_ENABLE, B_ENABLE.replace(" || !rst_n", "")),
    ("other_read_a", "port A gate opened by port B's read", BANK,
     A_ENABLE, A_ENABLE.replace("a_read_issued", "b_read_issued")),
    ("other_read_b", "port B gate opened by port A's read", BANK,
     B_ENABLE, B_ENABLE.replace("b_read_issued", "a_read_issued")),
    ("other_data_a", "port A captures port B's output", BANK,
     A_CAPTURE, A_CAPTURE.replace("sram_a_dout", "sram_b_dout")),
    ("scan_low_a", "scan enable of port A's gate tied low", BANK,
     A_SCAN, A_SCAN.replace(".scan_en(scan_en)", ".scan_en(1'b0)")),
    ("scan_low_b", "scan enable of port B's gate tied low", BANK,
     B_SCAN, B_SCAN.replace(".scan_en(scan_en)", ".scan_en(1'b0)")),
    ("no_clear_a", "port A capture register without its asynchronous clear", BANK,
     A_CLEAR, A_CLEAR.replace(" or negedge rst_n", "")),
    ("no_clear_b", "port B capture register without its asynchronous clear", BANK,
     B_CLEAR, B_CLEAR.replace(" or negedge rst_n", "")),
    ("bist_read_a", "port A gate opened by a BIST read request without its memory enable", BANK,
     A_ISSUED, A_ISSUED.replace("(bist_a_men & bist_a_ren)", "bist_a_ren")),
    ("read_a", "port A gate opened by a read request without its memory enable", BANK,
     A_ISSUED, A_ISSUED.replace("(a_men & a_ren)", "a_ren")),
]

UNIT_SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
UNIT_FAILURE = re.compile(r"^unit: .*(FAILED|missed the fault|without the expected assertion)")

print_lock = threading.Lock()


def report(text):
    with print_lock:
        print("capture-mutants: " + text)
        sys.stdout.flush()


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Run the bench and the unit benches on mutants of the bank's read capture; each must be caught.")
    parser.add_argument("--simulator", required=True,
                        help="command that builds and runs the bench; it is given a file list and plusargs")
    parser.add_argument("--models", nargs="+", default=[], help="kit models of the cells and SRAM macros")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--only", nargs="+", help="mutants to run, by name")
    parser.add_argument("--add", nargs=4, action="append", default=[], metavar=("NAME", "FILE", "OLD", "NEW"),
                        help="another mutant: replace the text OLD of the RTL file FILE by NEW")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of one run")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at a time")
    parser.add_argument("--unit-first", action="store_true",
                        help="run the bench only on the mutants that the unit benches miss, several mutants at a time")
    return parser.parse_args()


def write_copy(folder, target, old, new):
    """Copy of one RTL file with one text replaced; None when the text is missing or repeated."""
    path = os.path.join(ROOT, target)
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        return None
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(target))
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    return copy


def write_list(folder, design, target, copy, models):
    files = [copy if name == target else os.path.join(ROOT, name) for name in design["files"]]
    files += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    files += models
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("".join(name + "\n" for name in files))
    return path


def write_unit_tree(folder, target, copy):
    """Copy of the RTL and unit benches, with the mutated file in place, for the unit script to build."""
    tree = os.path.join(folder, "tree")
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
    shutil.copytree(os.path.join(ROOT, "tests", "unit"), os.path.join(tree, "tests", "unit"),
                    ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copyfile(copy, os.path.join(tree, target))
    return tree


def run_bench(command, file_list, plusargs, log_path, seconds):
    """Returns "pass", "fail" with the first error line, or "error" with the reason."""
    arguments = shlex.split(command) + [file_list] + shlex.split(plusargs)
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(a) for a in arguments) + "\n")
        log.flush()
        try:
            status = subprocess.run(arguments, cwd=ROOT, stdin=subprocess.DEVNULL, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return "error", "no end after %d s" % seconds
        except OSError as error:
            return "error", "cannot start the simulator: %s" % error
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log][1:]

    # A run that never printed the bench's first line was not built or did not start
    if not any(line.startswith(BANNER) for line in lines):
        return "error", "the bench did not start (exit %d)" % status
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if status == 0 and verdicts == ["BENCH PASS"]:
        return "pass", ""
    if "BENCH FAIL" in verdicts or status != 0:
        first = next((line for line in lines if line.startswith("ERROR")), "exit %d" % status)
        return "fail", first
    return "error", "no verdict line (exit %d)" % status


def run_units(tree, log_path, seconds):
    """Runs the unit script of a tree; returns "pass", "fail" with the first failed bench, or "error"."""
    arguments = [os.path.join(tree, UNIT_SCRIPT), os.path.join(os.path.dirname(log_path), "unit")] + UNIT_BENCHES
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(a) for a in arguments) + "\n")
        log.flush()
        try:
            status = subprocess.run(arguments, cwd=tree, stdin=subprocess.DEVNULL, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return "error", "no end after %d s" % seconds
        except OSError as error:
            return "error", "cannot start the unit script: %s" % error
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log][1:]

    # A bench that does not build, or a script stopped before its summary, gives no verdict
    unbuilt = next((line for line in lines if " does not build" in line), None)
    if unbuilt:
        return "error", unbuilt
    summary = next((UNIT_SUMMARY.match(line) for line in reversed(lines) if UNIT_SUMMARY.match(line)), None)
    if summary is None:
        return "error", "no summary line (exit %d)" % status
    if status == 0 and summary.group(2) == "0":
        return "pass", ""
    if status != 0 and summary.group(2) != "0":
        first = next((line for line in lines if UNIT_FAILURE.match(line)), "exit %d" % status)
        return "fail", first
    return "error", "summary %s against exit %d" % (summary.group(0), status)


def run_copy(name, target, old, new, design, runs, arguments, stop_at_failure, before_bench=None):
    """Runs the unit benches and the bench runs on a copy with one text replaced.

    Returns the unit verdict and the verdicts of the bench runs made, each with its detail, or None."""
    folder = os.path.join(arguments.out, name)
    copy = write_copy(folder, target, old, new)
    if copy is None:
        report("%s: the text to replace is not found exactly once in %s" % (name, target))
        return None
    if old == new and name != UNCHANGED:
        report("%s: note: the replacement equals the text it replaces" % name)
    file_list = write_list(folder, design, target, copy, arguments.models)
    tree = write_unit_tree(folder, target, copy)
    stop = threading.Event()

    def unit_task():
        started = time.time()
        verdict, detail = run_units(tree, os.path.join(folder, "unit.log"), arguments.seconds)
        report("%s: unit benches: %s after %.0f s%s" % (name, verdict, time.time() - started,
                                                        ", " + detail if detail else ""))
        if verdict == "error":
            report("%s: see %s" % (name, os.path.join(folder, "unit.log")))
        return verdict, detail

    def bench_task(run):
        label = run.split(" +period_ns")[0].replace("+", "").replace(" ", ",")
        if stop.is_set():
            return label, "skipped", ""
        log_path = os.path.join(folder, label + ".log")
        started = time.time()
        verdict, detail = run_bench(arguments.simulator, file_list, run, log_path, arguments.seconds)
        report("%s: run %s: %s after %.0f s%s" % (name, label, verdict, time.time() - started,
                                                  ", " + detail if detail else ""))
        if verdict == "error":
            report("%s: see %s" % (name, log_path))
            stop.set()
        if verdict == "fail" and stop_at_failure:
            stop.set()
        return label, verdict, detail

    # Run the unit benches first where they decide, and the bench runs only on a mutant that they miss
    if before_bench is not None:
        unit_verdict = unit_task()
        if unit_verdict[0] != "pass" or not before_bench():
            return unit_verdict, []
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            bench_verdicts = list(pool.map(bench_task, runs))
        return unit_verdict, [made for made in bench_verdicts if made[1] != "skipped"]

    # Run the unit benches beside the bench runs
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        unit = pool.submit(unit_task)
        benches = [pool.submit(bench_task, run) for run in runs]
        unit_verdict = unit.result()
        bench_verdicts = [future.result() for future in benches]
    return unit_verdict, [made for made in bench_verdicts if made[1] != "skipped"]


def main():
    started = time.time()
    arguments = parse_arguments()
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    arguments.out = os.path.abspath(arguments.out)
    arguments.models = [os.path.abspath(path) for path in arguments.models]
    for path in arguments.models:
        if not os.path.isfile(path):
            report("FAIL, model %s is missing" % path)
            return 1
    if not os.environ.get("PDK_ROOT"):
        report("FAIL, PDK_ROOT is not set, and the unit benches take their kit models from it")
        return 1
    if not os.path.isfile(os.path.join(ROOT, UNIT_SCRIPT)):
        report("FAIL, %s is missing" % UNIT_SCRIPT)
        return 1
    if arguments.jobs < 1:
        report("FAIL, --jobs must be 1 or more")
        return 1

    # take every run, each with the clock period that sign-off adds
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs if "+period_ns=" in plusargs else plusargs + " +period_ns=%s" % period
            for plusargs in design["bench"]["plusargs"]]
    if not runs:
        report("FAIL, design.json has no bench run")
        return 1

    mutants = MUTANTS + [(name, "added on the command line", target, old, new)
                         for name, target, old, new in arguments.add]
    unknown_files = sorted({target for _, _, target, _, _ in mutants} - set(design["files"]))
    if unknown_files:
        report("FAIL, %s is not an RTL file of design.json" % ", ".join(unknown_files))
        return 1
    outside = sorted({target for _, _, target, _, _ in mutants if not target.startswith("rtl/")})
    if outside:
        report("FAIL, %s is not under rtl/, which the unit benches build from" % ", ".join(outside))
        return 1
    if arguments.only:
        unknown = set(arguments.only) - {mutant[0] for mutant in mutants}
        if unknown:
            report("FAIL, no mutant named %s" % ", ".join(sorted(unknown)))
            return 1
        mutants = [mutant for mutant in mutants if mutant[0] in arguments.only]

    # Every bench must pass on the unchanged copy, or a failing run would prove nothing
    report("runs %s" % "; ".join(runs))
    report("unit benches from %s, %d simulations at a time" % (UNIT_SCRIPT, arguments.jobs))
    baseline_lock = threading.Lock()
    baseline_result = []

    def bench_baseline():
        """Runs the bench on the unchanged RTL once, before the first mutant that needs it."""
        with baseline_lock:
            if not baseline_result:
                made = run_copy(UNCHANGED, BANK, A_CAPTURE, A_CAPTURE, design, runs, arguments, False)
                baseline_result.append(made is not None and made[0][0] == "pass"
                                       and [run[1] for run in made[1]] == ["pass"] * len(runs))
                if not baseline_result[0]:
                    report("the benches do not pass on the unchanged RTL")
            return baseline_result[0]

    if arguments.unit_first:
        folder = os.path.join(arguments.out, UNCHANGED)
        copy = write_copy(folder, BANK, A_CAPTURE, A_CAPTURE)
        unit_verdict = run_units(write_unit_tree(folder, BANK, copy), os.path.join(folder, "unit.log"), arguments.seconds)
        if copy is None or unit_verdict[0] != "pass":
            report("FAIL, the unit benches do not pass on the unchanged RTL, see %s" % os.path.join(folder, "unit.log"))
            return 1
        report("%s: unit benches pass" % UNCHANGED)
    elif not bench_baseline():
        report("FAIL, the benches do not pass on the unchanged RTL")
        return 1

    def run_mutant(mutant):
        name, description, target, old, new = mutant
        report("%s: %s (%s)" % (name, description, target))
        return run_copy(name, target, old, new, design, runs, arguments, True,
                        bench_baseline if arguments.unit_first else None)

    # Apply each mutant, several at a time where the unit benches go first
    if arguments.unit_first:
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(run_mutant, mutants))
    else:
        results = [run_mutant(mutant) for mutant in mutants]
    if arguments.unit_first and baseline_result and not baseline_result[0]:
        report("FAIL, the benches do not pass on the unchanged RTL")
        return 1

    verdicts = []
    for (name, description, target, old, new), made in zip(mutants, results):
        if made is None:
            verdicts.append((name, "error", "not applied", "not applied"))
            continue
        (unit_verdict, unit_detail), bench_made = made
        failed_run = next((label for label, verdict, _ in bench_made if verdict == "fail"), None)
        unit_result = {"pass": "passed", "fail": "caught", "error": "error"}[unit_verdict]
        if unit_verdict == "fail":
            unit_result += " (%s)" % unit_detail.replace("unit: ", "").split(",")[0]
        if any(verdict == "error" for _, verdict, _ in bench_made):
            bench_result = "error"
        elif failed_run:
            bench_result = "caught (run %s)" % failed_run
        elif not bench_made:
            bench_result = "not run"
        else:
            bench_result = "passed %d runs" % len(bench_made)
        if unit_verdict == "error" or bench_result == "error":
            verdict = "error"
        elif unit_verdict == "fail" or failed_run:
            verdict = "caught"
        else:
            verdict = "survived"
        verdicts.append((name, verdict, unit_result, bench_result))

    report("%-16s %-9s %-34s %s" % ("mutant", "verdict", "unit benches", "bench"))
    for name, verdict, unit_result, bench_result in verdicts:
        report("%-16s %-9s %-34s %s" % (name, verdict, unit_result, bench_result))
    caught = sum(1 for _, verdict, _, _ in verdicts if verdict == "caught")
    report("%d of %d caught, %d survived, %d not run to a verdict, after %.0f s" % (
        caught, len(verdicts), sum(1 for _, verdict, _, _ in verdicts if verdict == "survived"),
        sum(1 for _, verdict, _, _ in verdicts if verdict == "error"), time.time() - started))
    if caught != len(verdicts):
        report("FAIL")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
