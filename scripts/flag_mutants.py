#!/usr/bin/env python3
# Mutants of the score-clamped flag

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET = "rtl/score.sv"
BANNER = "Edelweiss-MFD testbench:"
UNCHANGED = "unchanged"

# Each mutant replaces one text of the score unit, which must appear there exactly once
FLAG = "  assign clamp_flag = overflow && !pixel_invalid;\n"
RESULT = ("        push_data <= {2'd0, clamp_flag, 1'b0, pixel_invalid, pixel_class, "
          "pixel_invalid ? 24'd0 : clamped};\n")
ERROR = "        push_data <= 32'h1000_0000;\n"

MUTANTS = [
    ("high_missed", "flag only on negative clamps", FLAG,
     "  assign clamp_flag = overflow && sum[31] && !pixel_invalid;\n"),
    ("low_missed", "flag only on positive clamps", FLAG,
     "  assign clamp_flag = overflow && !sum[31] && !pixel_invalid;\n"),
    ("on_top_bound", "flag also on a score of exactly 2^23 - 1", FLAG,
     "  assign clamp_flag = (overflow || clamped == 24'h7f_ffff) && !pixel_invalid;\n"),
    ("on_bottom_bound", "flag also on a score of exactly -2^23", FLAG,
     "  assign clamp_flag = (overflow || clamped == 24'h80_0000) && !pixel_invalid;\n"),
    ("bit_stuck", "bit 29 of the result register stuck at 0", RESULT,
     RESULT.replace("{2'd0, clamp_flag, 1'b0,", "{2'd0, 1'b0, 1'b0,")),
    ("invalid_kept", "no clear on an invalid class", FLAG,
     "  assign clamp_flag = overflow;\n"),
    ("error_word", "error word carries the flag", ERROR,
     "        push_data <= {2'd0, clamp_flag, 29'h1000_0000};\n"),
]

# Bench runs of design.json that hold the clamp cases
RUN_TESTS = ["+test=special", "+test=errors"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the bench on mutants of the clamp flag; each must be caught.")
    parser.add_argument("--simulator", required=True,
                        help="command that builds and runs the bench; it is given a file list and plusargs")
    parser.add_argument("--models", nargs="+", default=[], help="kit models of the cells and SRAM macros")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--only", nargs="+", help="mutants to run, by name")
    parser.add_argument("--add", nargs=3, action="append", default=[], metavar=("NAME", "OLD", "NEW"),
                        help="another mutant: replace the text OLD of the score unit by NEW")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of one run")
    return parser.parse_args()


def write_copy(folder, old, new):
    """Copy of the score unit with one text replaced; None when the text is missing or repeated."""
    with open(os.path.join(ROOT, TARGET)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        return None
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(TARGET))
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return path


def write_list(folder, design, score_path, models):
    files = [score_path if name == TARGET else os.path.join(ROOT, name) for name in design["files"]]
    files += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    files += models
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("".join(name + "\n" for name in files))
    return path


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


def run_copy(name, old, new, design, runs, arguments, stop_at_failure):
    """Runs the bench runs on a copy with one text replaced; returns the verdicts of the runs made, or None."""
    folder = os.path.join(arguments.out, name)
    score_path = write_copy(folder, old, new)
    if score_path is None:
        print("flag-mutants: %s: the text to replace is not found exactly once in %s" % (name, TARGET))
        return None
    if old == new and name != UNCHANGED:
        print("flag-mutants: %s: note: the replacement equals the text it replaces" % name)
    file_list = write_list(folder, design, score_path, arguments.models)

    verdicts = []
    for run in runs:
        label = run.split(" +period_ns")[0].replace("+", "").replace(" ", ",")
        log_path = os.path.join(folder, label + ".log")
        started = time.time()
        verdict, detail = run_bench(arguments.simulator, file_list, run, log_path, arguments.seconds)
        print("flag-mutants: %s: run %s: %s after %.0f s%s" % (name, label, verdict, time.time() - started,
                                                              ", " + detail if detail else ""))
        sys.stdout.flush()
        verdicts.append(verdict)
        if verdict == "error":
            print("flag-mutants: %s: see %s" % (name, log_path))
            break
        if verdict == "fail" and stop_at_failure:
            break
    return verdicts


def main():
    arguments = parse_arguments()
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    arguments.out = os.path.abspath(arguments.out)
    arguments.models = [os.path.abspath(path) for path in arguments.models]
    for path in arguments.models:
        if not os.path.isfile(path):
            print("flag-mutants: FAIL, model %s is missing" % path)
            return 1

    # pick the runs, each with the clock period that sign-off adds
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs + " +period_ns=%s" % period for plusargs in design["bench"]["plusargs"]
            if plusargs.split()[0] in RUN_TESTS]
    missing = [test for test in RUN_TESTS if not any(run.split()[0] == test for run in runs)]
    if missing:
        print("flag-mutants: FAIL, design.json has no bench run %s" % ", ".join(missing))
        return 1

    mutants = MUTANTS + [(name, "added on the command line", old, new) for name, old, new in arguments.add]
    if arguments.only:
        unknown = set(arguments.only) - {name for name, _, _, _ in mutants}
        if unknown:
            print("flag-mutants: FAIL, no mutant named %s" % ", ".join(sorted(unknown)))
            return 1
        mutants = [mutant for mutant in mutants if mutant[0] in arguments.only]

    # Every run must pass on the unchanged copy, or a failing run would prove nothing
    print("flag-mutants: runs %s" % "; ".join(runs))
    baseline = run_copy(UNCHANGED, FLAG, FLAG, design, runs, arguments, False)
    if baseline is None or baseline != ["pass"] * len(runs):
        print("flag-mutants: FAIL, the bench does not pass on the unchanged RTL")
        return 1

    # apply each mutant in turn
    verdicts = []
    for name, description, old, new in mutants:
        print("flag-mutants: %s: %s" % (name, description))
        sys.stdout.flush()
        made = run_copy(name, old, new, design, runs, arguments, True)
        if made is None or "error" in made:
            verdicts.append((name, "error"))
        elif "fail" in made:
            verdicts.append((name, "caught"))
        else:
            verdicts.append((name, "survived"))

    for name, verdict in verdicts:
        print("flag-mutants: %-16s %s" % (name, verdict))
    caught = sum(1 for _, verdict in verdicts if verdict == "caught")
    print("flag-mutants: %d of %d caught, %d survived, %d not run to a verdict" % (
        caught, len(verdicts), sum(1 for _, verdict in verdicts if verdict == "survived"),
        sum(1 for _, verdict in verdicts if verdict == "error")))
    if caught != len(verdicts):
        print("flag-mutants: FAIL")
        return 1
    print("flag-mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
