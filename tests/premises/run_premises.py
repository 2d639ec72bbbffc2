#!/usr/bin/env python3
"""Prove the slice pipeline premises from reset, with free inputs at the slice's ports."""

import argparse
import csv
import os
import shutil
import signal
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
PROOF = "premises.sby"
PREFIX = "gsu_slice.\\u_premises."
TOOLS = ["sby", "yosys", "yosys-abc", "yosys-witness"]
TIMEOUT = 1500

# Every premise must pass. Every reach target must fail, which shows that the premises are not
# vacuous.
PREMISES = [
    "read_stage_single_load",
    "token_stages_empty",
    "token_record_zero",
    "token_write_clear",
    "token_write_unforwarded",
    "token_write_cycle",
    "token_record_cleared",
    "sweep_without_updates",
    "sweep_stages_clear",
    "sweep_record_cleared",
]
TARGETS = ["reach_update_behind_token"]


def fail(message):
    print(f"PREMISES FAIL: {message}", flush=True)
    sys.exit(1)


def run_task(task, build):
    """Run one task of the proof and return its verdict and the last status of each property."""
    workdir = os.path.join(build, task)
    command = ["sby", "-f", "--live", "csv", "-d", workdir, PROOF, task]
    statuses = {}
    verdict = None
    started = time.monotonic()
    with open(os.path.join(build, f"{task}.log"), "w") as log:
        process = subprocess.Popen(command, cwd=HERE, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        watchdog = threading.Timer(TIMEOUT, os.killpg, (process.pid, signal.SIGTERM))
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                if "] csv: " in line:
                    fields = next(csv.reader([line.split("] csv: ", 1)[1].strip()]))
                    if len(fields) != 10 or fields[0] == "time":
                        continue
                    name = fields[4].removeprefix(PREFIX)
                    statuses[name] = (fields[7], fields[8], fields[9])
                    step = f" at step {fields[9]}" if fields[9] else ""
                    print(f"premises: {task}: {name} {fields[7]}{step} after {float(fields[0]):.1f} s", flush=True)
                elif "] DONE (" in line:
                    verdict = line.split("] DONE (", 1)[1].split(",", 1)[0]
        finally:
            process.wait()
            watchdog.cancel()
    if time.monotonic() - started >= TIMEOUT:
        fail(f"{task} stopped after {TIMEOUT} s without a verdict, see {build}/{task}.log")
    print(f"premises: {task}: {verdict or 'no verdict'} in {time.monotonic() - started:.0f} s", flush=True)
    return verdict, statuses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal", "premises"))
    arguments = parser.parse_args()

    for tool in TOOLS:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    print(f"premises: proving {os.path.join(ROOT, 'rtl')} into {build}", flush=True)

    # prove the premises
    started = time.monotonic()
    verdict, statuses = run_task("proof", build)
    failed = [name for name in PREMISES if statuses.get(name, ("",))[0] == "FAIL"]
    failed.sort(key=lambda name: int(statuses[name][2] or 0))
    proved = [name for name in PREMISES if statuses.get(name, ("",))[0] == "PASS"]
    unknown = sorted(set(statuses) - set(PREMISES))
    if failed:
        reports = [f"{name} fails at step {statuses[name][2]} (trace {statuses[name][1]})" for name in failed]
        fail(f"{', '.join(reports)}, {len(proved)} proved, {len(PREMISES) - len(proved) - len(failed)} undecided")
    if unknown:
        fail(f"the proof reports properties that this script does not list: {', '.join(unknown)}")
    if verdict != "PASS" or len(proved) != len(PREMISES):
        undecided = [name for name in PREMISES if name not in proved]
        fail(f"proof task ended {verdict or 'without a verdict'}, undecided: {', '.join(undecided)}")
    proof_time = time.monotonic() - started

    # reach the premises' conditions
    verdict, statuses = run_task("reach", build)
    reached = []
    for name in TARGETS:
        status, trace, step = statuses.get(name, ("", "", ""))
        if status != "FAIL" or not step:
            fail(f"{name} was not reached ({status or 'no status'}, task ended {verdict or 'without a verdict'})")
        reached.append(f"{name} at step {step}")
    unknown = sorted(set(statuses) - set(TARGETS))
    if unknown:
        fail(f"the reach task reports properties that this script does not list: {', '.join(unknown)}")

    print(f"PREMISES PASS: {len(proved)} properties proved from reset by abc pdr in {proof_time:.0f} s, "
          f"reached {', '.join(reached)}", flush=True)


if __name__ == "__main__":
    main()
