#!/usr/bin/env python3
# Mutants of the error word's cause bit

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEQUENCER = "rtl/sequencer.sv"
SCORE = "rtl/score.sv"
BANNER = "Edelweiss-MFD testbench:"
UNCHANGED = "unchanged"

# Each mutant replaces one text of one RTL file, which must appear there exactly once
CAPTURE = ("    end else if (state == Idle || state == Run) begin\n"
           "      error_cause <= error_config;\n")
CAUSE = "      error_cause <= error_config;\n"
RESULT = ("        push_data <= {2'd0, clamp_flag, 1'b0, pixel_invalid, pixel_class, "
          "pixel_invalid ? 24'd0 : clamped};\n")
ERROR = "        push_data <= {1'b0, error_cause, 30'h1000_0000};\n"

MUTANTS = [
    ("not_captured", "cause taken only in Idle, so a configuration beat in Run is never captured", SEQUENCER,
     CAPTURE, CAPTURE.replace("(state == Idle || state == Run)", "(state == Idle)")),
    ("every_error", "cause captured on every tile error", SEQUENCER,
     CAUSE, "      error_cause <= error_now;\n"),
    ("never_cleared", "cause kept until reset", SEQUENCER,
     CAUSE, "      error_cause <= error_cause || error_config;\n"),
    ("not_gated", "bit 30 of every result word carries the cause", SCORE,
     RESULT, RESULT.replace("{2'd0, clamp_flag,", "{1'b0, error_cause, clamp_flag,")),
    ("stuck_low", "bit 30 of the error word stuck at 0", SCORE,
     ERROR, ERROR.replace("error_cause", "1'b0")),
    ("stuck_high", "bit 30 of the error word stuck at 1", SCORE,
     ERROR, ERROR.replace("error_cause", "1'b1")),
]

# Bench runs of design.json that hold the error streams and the resets around error words
RUN_TESTS = ["+test=errors", "+test=resets"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the bench on mutants of the error cause; each must be caught.")
    parser.add_argument("--simulator", required=True,
                        help="command that builds and runs the bench; it is given a file list and plusargs")
    parser.add_argument("--models", nargs="+", default=[], help="kit models of the cells and SRAM macros")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--only", nargs="+", help="mutants to run, by name")
    parser.add_argument("--add", nargs=4, action="append", default=[], metavar=("NAME", "FILE", "OLD", "NEW"),
                        help="another mutant: replace the text OLD of the RTL file FILE by NEW")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of one run")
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


def run_copy(name, target, old, new, design, runs, arguments, stop_at_failure):
    """Runs the bench runs on a copy with one text replaced; returns the verdicts of the runs made, or None."""
    folder = os.path.join(arguments.out, name)
    copy = write_copy(folder, target, old, new)
    if copy is None:
        print("cause-mutants: %s: the text to replace is not found exactly once in %s" % (name, target))
        return None
    if old == new and name != UNCHANGED:
        print("cause-mutants: %s: note: the replacement equals the text it replaces" % name)
    file_list = write_list(folder, design, target, copy, arguments.models)

    verdicts = []
    for run in runs:
        label = run.split(" +period_ns")[0].replace("+", "").replace(" ", ",")
        log_path = os.path.join(folder, label + ".log")
        started = time.time()
        verdict, detail = run_bench(arguments.simulator, file_list, run, log_path, arguments.seconds)
        print("cause-mutants: %s: run %s: %s after %.0f s%s" % (name, label, verdict, time.time() - started,
                                                               ", " + detail if detail else ""))
        sys.stdout.flush()
        verdicts.append(verdict)
        if verdict == "error":
            print("cause-mutants: %s: see %s" % (name, log_path))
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
            print("cause-mutants: FAIL, model %s is missing" % path)
            return 1

    # pick the runs, each with the clock period that sign-off adds
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs + " +period_ns=%s" % period for plusargs in design["bench"]["plusargs"]
            if plusargs.split()[0] in RUN_TESTS]
    missing = [test for test in RUN_TESTS if not any(run.split()[0] == test for run in runs)]
    if missing:
        print("cause-mutants: FAIL, design.json has no bench run %s" % ", ".join(missing))
        return 1

    mutants = MUTANTS + [(name, "added on the command line", target, old, new)
                         for name, target, old, new in arguments.add]
    unknown_files = sorted({target for _, _, target, _, _ in mutants} - set(design["files"]))
    if unknown_files:
        print("cause-mutants: FAIL, %s is not an RTL file of design.json" % ", ".join(unknown_files))
        return 1
    if arguments.only:
        unknown = set(arguments.only) - {mutant[0] for mutant in mutants}
        if unknown:
            print("cause-mutants: FAIL, no mutant named %s" % ", ".join(sorted(unknown)))
            return 1
        mutants = [mutant for mutant in mutants if mutant[0] in arguments.only]

    # Every run must pass on the unchanged copy, or a failing run would prove nothing
    print("cause-mutants: runs %s" % "; ".join(runs))
    baseline = run_copy(UNCHANGED, SEQUENCER, CAUSE, CAUSE, design, runs, arguments, False)
    if baseline is None or baseline != ["pass"] * len(runs):
        print("cause-mutants: FAIL, the bench does not pass on the unchanged RTL")
        return 1

    # apply each mutant in turn
    verdicts = []
    for name, description, target, old, new in mutants:
        print("cause-mutants: %s: %s (%s)" % (name, description, target))
        sys.stdout.flush()
        made = run_copy(name, target, old, new, design, runs, arguments, True)
        if made is None or "error" in made:
            verdicts.append((name, "error"))
        elif "fail" in made:
            verdicts.append((name, "caught"))
        else:
            verdicts.append((name, "survived"))

    for name, verdict in verdicts:
        print("cause-mutants: %-16s %s" % (name, verdict))
    caught = sum(1 for _, verdict in verdicts if verdict == "caught")
    print("cause-mutants: %d of %d caught, %d survived, %d not run to a verdict" % (
        caught, len(verdicts), sum(1 for _, verdict in verdicts if verdict == "survived"),
        sum(1 for _, verdict in verdicts if verdict == "error")))
    if caught != len(verdicts):
        print("cause-mutants: FAIL")
        return 1
    print("cause-mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
