#!/usr/bin/env python3
"""Four-state Icarus run of gsu: no control output is unknown after reset."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "sim", "xprop")
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def sources():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    rtl = os.path.join(ROOT, "rtl")
    files = [os.path.join(rtl, name) for name in ("gsu_pkg.sv", "clock_gate.sv", "sram_256x128.sv", "sram_256x64.sv")]
    files += sorted(glob.glob(os.path.join(rtl, "slice_*.sv"))) + [os.path.join(rtl, "gsu_slice.sv")]
    files += sorted(glob.glob(os.path.join(rtl, "top_*.sv"))) + [os.path.join(rtl, "gsu.sv")]
    files += [os.path.join(ROOT, "tb/models/fakeram_256x128.v"), os.path.join(ROOT, "tb/models/fakeram_256x64.v"),
              os.path.join(flow_home, CELLS), os.path.join(ROOT, "tests/xprop/gsu_xprop_tb.sv")]
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reset-cycles", type=int, default=3, help="rising edges with rst_n low (default: the minimum)")
    parser.add_argument("--run-cycles", type=int, default=3000)
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    files = sources()
    for name in files:
        if not os.path.exists(name):
            print(f"xprop: FAIL, missing {name}")
            sys.exit(1)

    # compile
    image = os.path.join(BUILD, "gsu_xprop.vvp")
    print("xprop: compiling with iverilog -g2012")
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "gsu_xprop_tb", "-o", image] + files,
                              cwd=ROOT, capture_output=True, text=True)
    compile_log = compiled.stdout + compiled.stderr
    with open(os.path.join(BUILD, "compile.log"), "w") as log:
        log.write(compile_log)
    if compiled.returncode != 0:
        # the cell library's specify blocks give 'sorry' lines that do not stop the build
        for line in compile_log.splitlines():
            if "ifnone with an edge-sensitive path" not in line:
                print(f"xprop: {line}")
        print(f"xprop: FAIL, Icarus could not compile the RTL (exit {compiled.returncode})")
        sys.exit(1)

    # run
    print(f"xprop: running with rst_n low at {arguments.reset_cycles} edge(s)")
    try:
        ran = subprocess.run(["vvp", "-n", image, f"+reset_cycles={arguments.reset_cycles}",
                              f"+run_cycles={arguments.run_cycles}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print("xprop: FAIL, simulation timed out")
        sys.exit(1)
    with open(os.path.join(BUILD, "run.log"), "w") as log:
        log.write(ran.stdout + ran.stderr)

    failures = []
    done = False
    unknowns = None
    for line in ran.stdout.splitlines():
        if line.startswith("xprop:"):
            print(line)
            match = re.search(r"(\d+) unknown control outputs", line)
            if match:
                unknowns = int(match.group(1))
        elif line.startswith("XPROP X"):
            print(line)
            failures.append(line)
        elif line == "XPROP DONE":
            done = True
    if ran.returncode != 0 or not done:
        failures.append(f"simulation did not finish (exit {ran.returncode})")
    if unknowns is None:
        failures.append("no count of unknown outputs")
    elif unknowns:
        failures.append(f"{unknowns} unknown control outputs")
    if failures:
        print("xprop: FAIL")
        sys.exit(1)
    print("xprop: PASS")


if __name__ == "__main__":
    main()
