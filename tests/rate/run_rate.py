#!/usr/bin/env python3
"""Sustained row rate of the gsu RTL at the smallest and largest queue depths."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "sim")
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
DEPTHS = [6, 12]
RUNS = ["workload_spread", "workload_pairs"]
GOAL = 3960
PERIOD_NS = "0.8889"


def copy_design(depth):
    folder = os.path.join(BUILD, f"rate_depth{depth}")
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)

    # change only the package's queue depth in the copy
    package = os.path.join(rtl, "gsu_pkg.sv")
    with open(package) as source:
        text = source.read()
    text, count = re.subn(r"(localparam\s+int\s+QUEUE_DEPTH\s*=\s*)\d+\s*;", rf"\g<1>{depth};", text)
    if count != 1:
        print(f"rate: FAIL, found {count} QUEUE_DEPTH settings in the package")
        sys.exit(1)
    with open(package, "w") as target:
        target.write(text)
    return folder


def build(depth, folder):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    rtl = os.path.join(folder, "rtl")
    files = [os.path.join(rtl, name) for name in ("gsu_pkg.sv", "clock_gate.sv", "sram_256x128.sv", "sram_256x64.sv")]
    files += sorted(glob.glob(os.path.join(rtl, "slice_*.sv"))) + [os.path.join(rtl, "gsu_slice.sv")]
    files += sorted(glob.glob(os.path.join(rtl, "top_*.sv"))) + [os.path.join(rtl, "gsu.sv")]
    files += [os.path.join(ROOT, "tb/models/fakeram_256x128.v"), os.path.join(ROOT, "tb/models/fakeram_256x64.v"),
              os.path.join(flow_home, CELLS), os.path.join(ROOT, "tb/gsu_tb.sv")]
    for name in files:
        if not os.path.exists(name):
            print(f"rate: FAIL, missing {name}")
            sys.exit(1)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "gsu_tb",
               "-I" + os.path.join(ROOT, "tb"), "--Mdir", os.path.join(folder, "obj"), "-o", "bench"] + files
    print(f"rate: building depth {depth} in {folder}")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        print(f"rate: FAIL, depth {depth} build failed, see {folder}/build.log")
        sys.exit(1)


def run(depth, folder, test):
    log_path = os.path.join(folder, f"{test}.log")
    print(f"rate: running depth {depth} +test={test}")
    with open(log_path, "w") as log:
        try:
            subprocess.run([os.path.join(folder, "obj", "bench"), f"+test={test}", f"+period_ns={PERIOD_NS}"],
                           cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            log.write("rate: timed out\n")
    return log_path


def read_log(log_path):
    """Return the figure and a list of faults found in one run's log."""
    faults = []
    figure = None
    if not os.path.exists(log_path):
        return None, [f"no log {log_path}"]
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    for line in lines:
        match = re.match(r"^FIGURE rows_per_kcycle (\d+)$", line)
        if match:
            figure = int(match.group(1))
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench_lines):
        faults.append("the bench did not pass")
    if figure is None:
        faults.append("no FIGURE rows_per_kcycle line")
    elif figure < GOAL:
        faults.append(f"{figure} rows per 1000 cycles, below {GOAL}")
    return figure, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", help="check saved logs in this folder (DEPTH_TEST.log) instead of running")
    arguments = parser.parse_args()

    results = []
    for depth in DEPTHS:
        if arguments.logs:
            folder = None
        else:
            folder = copy_design(depth)
            build(depth, folder)
        for test in RUNS:
            if arguments.logs:
                log_path = os.path.join(arguments.logs, f"{depth}_{test}.log")
            else:
                log_path = run(depth, folder, test)
            figure, faults = read_log(log_path)
            results.append((depth, test, figure, faults))

    print(f"{'depth':>5} {'run':>16} {'rows/kcycle':>12}  verdict")
    failed = False
    for depth, test, figure, faults in results:
        shown = "none" if figure is None else str(figure)
        verdict = "pass" if not faults else "; ".join(faults)
        failed = failed or bool(faults)
        print(f"{depth:>5} {test:>16} {shown:>12}  {verdict}")
    if failed:
        print("rate: FAIL")
        sys.exit(1)
    print("rate: PASS")


if __name__ == "__main__":
    main()
