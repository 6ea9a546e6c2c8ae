#!/usr/bin/env python3
# Mutants of the bank's read capture and of the lanes' schedule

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
LANE = "rtl/lane.sv"
SEQUENCER = "rtl/sequencer.sv"
UNIT_SCRIPT = "tests/unit/run_unit.sh"
# The unit benches that build each mutated file
UNIT_BENCHES = {
    BANK: ["bank_tb", "bist_port_tb"],
    LANE: ["lane_tb"],
    SEQUENCER: ["sequencer_tb"],
}
BANNER = "Edelweiss-MFD testbench:"
UNCHANGED = "unchanged"

# Each mutant replaces one text of one RTL file, which must appear there exactly once

# Two-port bank, releases 2.0 to 3.0
A_ENABLE = "    .enable(a_read_issued || !rst_n),\n"
B_ENABLE = "    .enable(b_read_issued || !rst_n),\n"
A_SCAN = A_ENABLE + "    .scan_en(scan_en),\n"
B_SCAN = B_ENABLE + "    .scan_en(scan_en),\n"
A_CAPTURE = "      lr_a_data <= sram_a_dout;\n"
A_CLEAR = "  always_ff @(posedge a_capture_clk or negedge rst_n) begin\n"
B_CLEAR = "  always_ff @(posedge b_capture_clk or negedge rst_n) begin\n"
A_ISSUED = "      a_read_issued <= bist_mode ? (bist_a_men & bist_a_ren) : (a_men & a_ren);\n"

TWO_PORT_MUTANTS = [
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

# One-port bank, release 4.0
ENABLE = "    .enable(read_issued || !rst_n),\n"
SCAN = ENABLE + "    .scan_en(scan_en),\n"
CAPTURE = "      lr_data <= sram_dout;\n"
CLEAR = "  always_ff @(posedge capture_clk or negedge rst_n) begin\n"
ISSUED = "      read_issued <= bist_mode ? (bist_men & bist_ren) : (men & ren);\n"

ONE_PORT_MUTANTS = [
    ("open", "capture gate always open", BANK,
     ENABLE, "    .enable(1'b1),\n"),
    ("shut_in_reset", "capture gate not opened in reset", BANK,
     ENABLE, ENABLE.replace(" || !rst_n", "")),
    ("scan_low", "scan enable of the capture gate tied low", BANK,
     SCAN, SCAN.replace(".scan_en(scan_en)", ".scan_en(1'b0)")),
    ("no_clear", "capture register without its asynchronous clear", BANK,
     CLEAR, CLEAR.replace(" or negedge rst_n", "")),
    ("bist_read", "capture gate opened by a BIST read request without its memory enable", BANK,
     ISSUED, ISSUED.replace("(bist_men & bist_ren)", "bist_ren")),
    ("read", "capture gate opened by a read request without its memory enable", BANK,
     ISSUED, ISSUED.replace("(men & ren)", "ren")),
    ("write", "capture gate opened by a write as well", BANK,
     ISSUED, ISSUED.replace("(men & ren)", "men")),
    ("mode", "capture gate opened by the requests of the other mode", BANK,
     ISSUED, "      read_issued <= bist_mode ? (men & ren) : (bist_men & bist_ren);\n"),
    ("held", "capture register keeps its word", BANK,
     CAPTURE, "      lr_data <= lr_data;\n"),
]

# Covariance schedule of release 4.0: the lanes' frame positions, the hand-over from pending to running pixel,
# the stage loads, the one bank request a cycle, and the sequencer's beat slots and drain
SCHEDULE_MUTANTS = [
    ("class_position", "class taken at frame position 32", LANE,
     "  localparam logic [5:0] FrameClass     = 6'd33;\n", "  localparam logic [5:0] FrameClass     = 6'd32;\n"),
    ("second_read_position", "second centering word read at frame position 2", LANE,
     "  localparam logic [5:0] FrameSecondRead = 6'd0;\n", "  localparam logic [5:0] FrameSecondRead = 6'd2;\n"),
    ("first_word_position", "first centering word taken at frame position 2", LANE,
     "  localparam logic [5:0] FrameFirstWord = 6'd0;\n", "  localparam logic [5:0] FrameFirstWord = 6'd2;\n"),
    ("second_word_position", "second centering word taken at frame position 4", LANE,
     "  localparam logic [5:0] FrameSecondWord = 6'd3;\n", "  localparam logic [5:0] FrameSecondWord = 6'd4;\n"),
    ("last_issue", "last product issued at frame position 29", LANE,
     "  localparam logic [5:0] FrameLastIssue = 6'd31;\n", "  localparam logic [5:0] FrameLastIssue = 6'd29;\n"),
    ("first_product_position", "first product issued at frame position 33", LANE,
     "(lb_frame == FrameLast || (lb_frame[0]", "(lb_frame == 6'd33 || (lb_frame[0]"),
    ("slot_number", "product slot one behind its frame position", LANE,
     "  assign slot = lb_frame == FrameLast ? 5'd0 : 5'(lb_frame[5:1] + 5'd1);\n",
     "  assign slot = lb_frame == FrameLast ? 5'd0 : 5'(lb_frame[5:1]);\n"),
    ("next_slot", "pair lookup of the first slot one cycle late", LANE,
     "  assign slot_next = lb_frame >= 6'd34 ? 5'd0 : 5'(lb_frame[5:1] + 5'd1);\n",
     "  assign slot_next = lb_frame == 6'd35 ? 5'd0 : 5'(lb_frame[5:1] + 5'd1);\n"),
    ("run_early", "pixel runs from its class on, without waiting for its centering words", LANE,
     "      lb_run <= lb_pending;\n", "      lb_run <= class_valid;\n"),
    ("run_class", "running pixel takes the class that arrives", LANE,
     "      lb_run_class <= lb_pending_class;\n", "      lb_run_class <= class_index;\n"),
    ("pending_kept", "pending pixel never handed on", LANE,
     "      lb_pending <= class_valid;\n", "      lb_pending <= class_valid || lb_pending;\n"),
    ("first_stage_band", "first stage centers the second band", LANE,
     "    lb_first_stage <= {1'b0, pixel_data[11:0]} - {1'b0, lr_data[11:0]};\n",
     "    lb_first_stage <= {1'b0, pixel_data[23:12]} - {1'b0, lr_data[11:0]};\n"),
    ("second_stage_band", "second stage centers the first band", LANE,
     "    lb_second_stage <= {1'b0, pixel_data[23:12]} - {1'b0, lr_data[11:0]};\n",
     "    lb_second_stage <= {1'b0, pixel_data[11:0]} - {1'b0, lr_data[11:0]};\n"),
    ("stages_swapped", "stages broadcast in the other order", LANE,
     "    lb_center_difference <= {lb_second_stage, lb_first_stage};\n",
     "    lb_center_difference <= {lb_first_stage, lb_second_stage};\n"),
    ("broadcast_on_class", "broadcast loaded when a class arrives rather than when one is pending", LANE,
     "  assign center_load = frame_turn && lb_pending;\n", "  assign center_load = frame_turn && class_valid;\n"),
    ("no_second_read", "second centering word never read", LANE,
     "  assign read_load = class_valid || second_read || covariance_step || request_read;\n",
     "  assign read_load = class_valid || covariance_step || request_read;\n"),
    ("write_reads", "writes issued with the read enable", LANE,
     "      la_read <= read_load;\n", "      la_read <= read_load || write_load;\n"),
    ("no_write_enable", "writes issued without the memory enable", LANE,
     "      la_enable <= read_load || write_load;\n", "      la_enable <= read_load;\n"),
    ("second_address_class", "covariance pass reads the second centering word of the other passes' class", LANE,
     "{4'd0, covariance ? lb_pending_class : lb_class, 1'b0}", "{4'd0, lb_class, 1'b0}"),
    ("second_read_step", "second centering word read a cycle late outside the covariance pass", LANE,
     "  assign second_read = covariance ? lb_pending && lb_frame == FrameSecondRead : lb_step == 3'd1;\n",
     "  assign second_read = covariance ? lb_pending && lb_frame == FrameSecondRead : lb_step == 3'd2;\n"),
    ("covariance_address_class", "covariance words of the pending pixel's class", LANE,
     "  assign covariance_address = {lb_run_class, 4'b0000} + {5'b00000, lb_run_class} + {3'b000, slot};\n",
     "  assign covariance_address = {lb_pending_class, 4'b0000} + {5'b00000, lb_pending_class} + {3'b000, slot};\n"),
    ("first_band_position", "band 0 paced at frame position 35", SEQUENCER,
     "  localparam logic [5:0] FrameFirstBand = 6'd34;\n", "  localparam logic [5:0] FrameFirstBand = 6'd35;\n"),
    ("band_positions_odd", "bands 1 to 15 paced at odd frame positions", SEQUENCER,
     "position == {1'b0, 4'(beat_band - 4'd1), 1'b0}", "position == {1'b0, 4'(beat_band - 4'd1), 1'b1}"),
    ("frame_length", "frame of 35 cycles", SEQUENCER,
     "  localparam logic [5:0] FrameLast = 6'd35;\n", "  localparam logic [5:0] FrameLast = 6'd34;\n"),
    ("slot_of_this_cycle", "beat enable looks up the slot of this cycle's frame position", SEQUENCER,
     "                          && beat_slot(pass_kind_next, post_count_next, frame_next, band_next);\n",
     "                          && beat_slot(pass_kind_next, post_count_next, frame, band_next);\n"),
    ("score_slots", "scoring beats kept off the multipliers a cycle late", SEQUENCER,
     "    return kind == PassScoring && (count == 7'd8 || count == 7'd9);\n",
     "    return kind == PassScoring && (count == 7'd9 || count == 7'd10);\n"),
    ("drain_short", "covariance pass drained after 79 cycles", SEQUENCER,
     "  localparam logic [6:0] PostIdleCovariance = 7'd80;\n",
     "  localparam logic [6:0] PostIdleCovariance = 7'd79;\n"),
    ("drain_equal", "drain ends only at its exact count", SEQUENCER,
     "  assign post_idle = post_count >= (covariance ? PostIdleCovariance : PostIdle);\n",
     "  assign post_idle = post_count == (covariance ? PostIdleCovariance : PostIdle);\n"),
]

UNIT_SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
UNIT_FAILURE = re.compile(r"^unit: .*(FAILED|missed the fault|without the expected assertion)")

print_lock = threading.Lock()
prefix = "capture-mutants"
# Unit benches of every file that the chosen set mutates, which the unchanged copy must pass
set_benches = []


def report(text):
    with print_lock:
        print(prefix + ": " + text)
        sys.stdout.flush()


def read_rtl(name):
    path = os.path.join(ROOT, name)
    if not os.path.isfile(path):
        return ""
    with open(path) as handle:
        return handle.read()


def choose_mutants(kind):
    """Mutants of a set and the text that the unchanged copy keeps, chosen from the RTL's content, or a reason."""
    if kind == "capture":
        bank = read_rtl(BANK)
        if "RM_IHPSG13_1P_" in bank:
            return ONE_PORT_MUTANTS, (BANK, CAPTURE), "one-port bank"
        if "RM_IHPSG13_2P_" in bank:
            return TWO_PORT_MUTANTS, (BANK, A_CAPTURE), "two-port bank"
        return None, None, "%s instantiates neither SRAM macro" % BANK
    if "FrameClass" not in read_rtl(LANE):
        return None, None, "%s has no covariance frame, which came with release 4.0" % LANE
    return SCHEDULE_MUTANTS, (LANE, "      lb_run <= lb_pending;\n"), "covariance frame schedule"


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Run the bench and the unit benches on mutants of the bank's read capture or of the lanes' "
                    "schedule; each must be caught.")
    parser.add_argument("--set", dest="kind", choices=["capture", "schedule"], default="capture",
                        help="mutants of the bank's read capture (default) or of the covariance schedule")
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
    """Copy of the design file, RTL and unit benches, with the mutated file in place, for the unit script to build."""
    tree = os.path.join(folder, "tree")
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    shutil.copyfile(os.path.join(ROOT, "design.json"), os.path.join(tree, "design.json"))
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


def run_units(tree, benches, log_path, seconds):
    """Runs the unit script of a tree; returns "pass", "fail" with the first failed bench, or "error"."""
    arguments = [os.path.join(tree, UNIT_SCRIPT), os.path.join(os.path.dirname(log_path), "unit")] + benches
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
        benches = set_benches if name == UNCHANGED else UNIT_BENCHES.get(target, set_benches)
        verdict, detail = run_units(tree, benches, os.path.join(folder, "unit.log"), arguments.seconds)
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
    global prefix
    started = time.time()
    arguments = parse_arguments()
    prefix = arguments.kind + "-mutants"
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

    # Choose the set that the RTL holds
    chosen, anchor, what = choose_mutants(arguments.kind)
    if chosen is None:
        report("FAIL, %s" % what)
        return 1
    report("mutants of the %s" % what)
    mutants = chosen + [(name, "added on the command line", target, old, new)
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

    for _, _, target, _, _ in mutants:
        for bench in UNIT_BENCHES.get(target, []):
            if bench not in set_benches:
                set_benches.append(bench)
    if not set_benches:
        set_benches.extend(UNIT_BENCHES[BANK])

    # Every bench must pass on the unchanged copy, or a failing run would prove nothing
    report("runs %s" % "; ".join(runs))
    report("unit benches %s from %s, %d simulations at a time" % (", ".join(set_benches), UNIT_SCRIPT, arguments.jobs))
    baseline_lock = threading.Lock()
    baseline_result = []

    def bench_baseline():
        """Runs the bench on the unchanged RTL once, before the first mutant that needs it."""
        with baseline_lock:
            if not baseline_result:
                made = run_copy(UNCHANGED, anchor[0], anchor[1], anchor[1], design, runs, arguments, False)
                baseline_result.append(made is not None and made[0][0] == "pass"
                                       and [run[1] for run in made[1]] == ["pass"] * len(runs))
                if not baseline_result[0]:
                    report("the benches do not pass on the unchanged RTL")
            return baseline_result[0]

    if arguments.unit_first:
        folder = os.path.join(arguments.out, UNCHANGED)
        copy = write_copy(folder, anchor[0], anchor[1], anchor[1])
        if copy is None:
            report("FAIL, the unchanged text is not found exactly once in %s" % anchor[0])
            return 1
        unit_verdict = run_units(write_unit_tree(folder, anchor[0], copy), set_benches,
                                 os.path.join(folder, "unit.log"), arguments.seconds)
        if unit_verdict[0] != "pass":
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

    report("%-24s %-9s %-34s %s" % ("mutant", "verdict", "unit benches", "bench"))
    for name, verdict, unit_result, bench_result in verdicts:
        report("%-24s %-9s %-34s %s" % (name, verdict, unit_result, bench_result))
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
