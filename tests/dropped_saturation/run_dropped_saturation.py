#!/usr/bin/env python3
"""Dropped-count saturation at 2^32 - 1 in the gsu RTL."""

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RTL_ORDER = ["gsu_pkg.sv", "clock_gate.sv", "sram_256x128.sv", "sram_256x64.sv", "slice_*.sv", "gsu_slice.sv",
             "top_*.sv", "gsu.sv"]
MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v",
          "tests/count_saturation/ICGx1_ASAP7_75t_R.sv", "tests/dropped_saturation/dropped_saturation_tb.sv"]


def sources(rtl):
    files = []
    for pattern in RTL_ORDER:
        matched = sorted(glob.glob(os.path.join(rtl, pattern)))
        if not matched:
            print(f"dropped_saturation: FAIL, no file for {os.path.join(rtl, pattern)}")
            sys.exit(1)
        files += matched
    for name in MODELS:
        path = os.path.join(ROOT, name)
        if not os.path.exists(path):
            print(f"dropped_saturation: FAIL, missing {path}")
            sys.exit(1)
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: the project's)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb", "dropped_saturation"))
    parser.add_argument("--expect-wrapped", action="store_true", help="expect counts that wrap, which must fail")
    arguments = parser.parse_args()

    # build
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "dropped_saturation_tb",
               "--Mdir", os.path.join(build, "obj"), "-o", "dropped_saturation"] + sources(arguments.rtl)
    print(f"dropped_saturation: building {arguments.rtl} into {build}")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(build, "build.log"), "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if built.returncode != 0:
        print(f"dropped_saturation: FAIL, build failed, see {build}/build.log")
        sys.exit(1)

    # run
    plusargs = ["+expect_wrapped"] if arguments.expect_wrapped else []
    print("dropped_saturation: running" + (" with +expect_wrapped" if plusargs else ""))
    try:
        ran = subprocess.run([os.path.join(build, "obj", "dropped_saturation")] + plusargs, cwd=ROOT,
                             capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("dropped_saturation: FAIL, simulation timed out")
        sys.exit(1)
    output = ran.stdout + ran.stderr
    with open(os.path.join(build, "run.log"), "w") as log:
        log.write(output)
    lines = output.splitlines()
    for line in lines:
        if not line.startswith("- "):
            print(f"  {line}")

    # read the verdict
    passed = [line for line in lines if line.startswith("DROPPED SATURATION PASS")]
    missed = [line for line in lines if line.startswith("MISS") or "FAIL" in line]
    if ran.returncode != 0 or len(passed) != 1 or missed:
        print(f"dropped_saturation: FAIL (exit {ran.returncode}, {len(missed)} failing lines)")
        sys.exit(1)
    print("dropped_saturation: PASS")


if __name__ == "__main__":
    main()
