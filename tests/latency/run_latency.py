#!/usr/bin/env python3
"""Fixed lane latency of every slice in the gsu RTL."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "sim", "latency")
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SLICES = 8
COLUMNS = 4
LIMIT = 4

SOURCES = [
    "rtl/gsu_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_256x128.sv", "rtl/sram_256x64.sv",
    "rtl/slice_*.sv", "rtl/gsu_slice.sv", "rtl/top_*.sv", "rtl/gsu.sv",
    "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v",
    "tests/latency/gsu_latency_tb.sv",
]


def build_and_run():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = os.path.join(flow_home, CELLS)
    os.makedirs(BUILD, exist_ok=True)
    files = []
    for pattern in SOURCES:
        matched = subprocess.run(["sh", "-c", f"ls {pattern}"], cwd=ROOT, capture_output=True, text=True)
        if matched.returncode != 0:
            print(f"latency: FAIL, no file for {pattern}")
            sys.exit(1)
        files += matched.stdout.split()
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "gsu_latency_tb",
               "--Mdir", os.path.join(BUILD, "obj"), "-o", "latency"] + files + [cells]
    print("latency: building the gsu RTL with the probe")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        print(f"latency: FAIL, build failed, see {BUILD}/build.log")
        sys.exit(1)
    print("latency: running")
    log_path = os.path.join(BUILD, "run.log")
    with open(log_path, "w") as log:
        try:
            subprocess.run([os.path.join(BUILD, "obj", "latency")], cwd=ROOT, stdout=log,
                           stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            print("latency: FAIL, simulation timed out")
            sys.exit(1)
    return log_path


def check(log_path):
    pattern = re.compile(r"^LATENCY (row|credit) slice (\d+) column (\d+) cycles (-?\d+)$")
    measured = {(kind, s): [] for kind in ("row", "credit") for s in range(SLICES)}
    failures = []
    done = False
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("latency:"):
                print(line)
            if not line.startswith("LATENCY"):
                continue
            if line == "LATENCY DONE":
                done = True
                continue
            match = pattern.match(line)
            if not match:
                failures.append(f"unread line: {line}")
                continue
            kind, slice_index, column, cycles = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
            if column != slice_index % COLUMNS:
                failures.append(f"slice {slice_index} reported column {column}")
            measured[(kind, slice_index)].append(cycles)
    if not done:
        failures.append("simulation did not finish")

    print(f"{'slice':>5} {'instance':>14} {'expected':>8} {'row':>10} {'credit':>10}")
    for s in range(SLICES):
        column = s % COLUMNS
        expected = column + 1
        cells = []
        for kind in ("row", "credit"):
            values = measured[(kind, s)]
            if not values:
                failures.append(f"slice {s}: no {kind} latency measured")
                cells.append("none")
                continue
            cells.append(",".join(str(v) for v in sorted(set(values))))
            for value in set(values):
                if value > LIMIT or value != expected:
                    failures.append(f"slice {s} {kind} latency {value}, expected {expected} and at most {LIMIT}")
        instance = f"u_slice_r{s // COLUMNS}_c{column}"
        print(f"{s:>5} {instance:>14} {expected:>8} {cells[0]:>10} {cells[1]:>10}")

    for failure in failures:
        print(f"latency: {failure}")
    if failures:
        print("latency: FAIL")
        return 1
    print("latency: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="check a saved simulation log instead of running")
    arguments = parser.parse_args()
    log_path = arguments.log if arguments.log else build_and_run()
    sys.exit(check(log_path))


if __name__ == "__main__":
    main()
