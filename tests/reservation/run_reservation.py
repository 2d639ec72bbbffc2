#!/usr/bin/env python3
"""Sweep reservation and pipeline premises of the gsu_slice RTL under result backpressure."""

import argparse
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
RTL_ORDER = ["gsu_pkg.sv", "clock_gate.sv", "sram_256x128.sv", "sram_256x64.sv", "slice_*.sv", "gsu_slice.sv"]
MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tests/reservation/reservation_tb.sv"]


def fail(message):
    print(f"reservation: FAIL, {message}")
    sys.exit(1)


def sources(rtl):
    files = []
    for pattern in RTL_ORDER:
        matched = sorted(glob.glob(os.path.join(rtl, pattern)))
        if not matched:
            fail(f"no file for {os.path.join(rtl, pattern)}")
        files += matched
    for name in MODELS:
        path = os.path.join(ROOT, name)
        if not os.path.exists(path):
            fail(f"missing {path}")
        files.append(path)
    cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), CELLS)
    if not os.path.exists(cells):
        fail(f"missing {cells}")
    return files + [cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # A copy whose issue_slot is `!read_cycle || state == SWEEP` must fail the stage checks, and one
    # whose group_room compares with `<=` must fail the full-buffer check. make check-selftest also
    # runs copies that keep the sums in swept records or pop a row in the token slot.
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: the project's)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "sim", "reservation"))
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")

    # build
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "reservation_tb",
               "--Mdir", os.path.join(build, "obj"), "-o", "reservation"] + sources(arguments.rtl)
    print(f"reservation: building {arguments.rtl} into {build}")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(build, "build.log"), "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if built.returncode != 0:
        fail(f"build failed, see {build}/build.log")

    # run
    print("reservation: running")
    try:
        ran = subprocess.run([os.path.join(build, "obj", "reservation")], cwd=ROOT, capture_output=True,
                             text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    output = ran.stdout + ran.stderr
    with open(os.path.join(build, "run.log"), "w") as log:
        log.write(output)
    lines = output.splitlines()
    for line in lines:
        if not line.startswith("- "):
            print(f"  {line}")

    # read the verdict
    passed = [line for line in lines if line.startswith("RESERVATION PASS")]
    missed = [line for line in lines if line.startswith("MISS") or "FAIL" in line or "%Error" in line]
    if ran.returncode != 0 or len(passed) != 1 or missed:
        fail(f"exit {ran.returncode}, {len(missed)} failing lines, {len(passed)} pass lines")
    print("reservation: PASS")


if __name__ == "__main__":
    main()
