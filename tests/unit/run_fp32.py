#!/usr/bin/env python3
"""Build and run the FP32 operator and unit benches in Verilator against the reference model."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
RTL = os.path.join(ROOT, "rtl")
OPERATOR_SOURCES = ["fp32_add.sv", "fp32_mul.sv", "fp32_divsqrt.sv", "fp32_quantize.sv"]
UNIT_SOURCES = ["fp32.sv"] + OPERATOR_SOURCES


def run(command, log=None):
    print("run_fp32: " + " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    return result.returncode, result.stdout


def build(top, sources, folder, threads):
    command = ["verilator", "--binary", "--timing", "--assert", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(threads), "-Wno-fatal", "-Wno-DECLFILENAME", "--top-module", top,
               "-Mdir", os.path.join(folder, "obj_" + top)]
    command += [os.path.join(HERE, top + ".sv")] + [os.path.join(RTL, name) for name in sources]
    code, _ = run(command, os.path.join(folder, top + "_build.log"))
    if code != 0:
        print("run_fp32: build of %s failed, see %s" % (top, os.path.join(folder, top + "_build.log")))
        return None
    return os.path.join(folder, "obj_" + top, "V" + top)


def simulate(binary, arguments, folder, name, seed):
    # Registers without reset start from random values
    random_start = ["+verilator+seed+%d" % seed, "+verilator+rand+reset+2"]
    code, output = run([binary] + arguments + random_start, os.path.join(folder, name + ".log"))
    for line in output.splitlines():
        if line.startswith(("fp32_", "FAIL", "FIGURE")):
            print("  " + line)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", output, re.MULTILINE)
    if code != 0 or summary is None or int(summary.group(2)) != 0 or int(summary.group(1)) == 0:
        print("run_fp32: %s failed (exit %d)" % (name, code))
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fp32", "unit"), help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=int, default=20000, help="random vectors per operation")
    parser.add_argument("--cases", type=int, default=16, help="bank images of eight classes")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # Generate vectors and bank images from the model
    vector_file = os.path.join(args.build, "vectors.hex")
    case_file = os.path.join(args.build, "cases.hex")
    for command in ([sys.executable, os.path.join(HERE, "fp32_vectors.py"), vector_file,
                     "--seed", str(args.seed), "--count", str(args.vectors)],
                    [sys.executable, os.path.join(HERE, "fp32_cases.py"), case_file,
                     "--seed", str(args.seed), "--cases", str(args.cases)]):
        code, output = run(command)
        print(output, end="")
        if code != 0:
            print("run_fp32: generator failed")
            print("0 passed, 2 failed")
            return 1
    with open(vector_file) as handle:
        vector_count = sum(1 for _ in handle)

    # Build and run both benches
    results = []
    binary = build("fp32_ops_tb", OPERATOR_SOURCES, args.build, args.threads)
    results.append(binary is not None and
                   simulate(binary, ["+vectors=" + vector_file, "+count=%d" % vector_count], args.build, "fp32_ops_tb", args.seed))
    binary = build("fp32_tb", UNIT_SOURCES, args.build, args.threads)
    results.append(binary is not None and
                   simulate(binary, ["+cases=" + case_file, "+count=%d" % args.cases], args.build, "fp32_tb", args.seed))

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
