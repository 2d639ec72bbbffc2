#!/usr/bin/env python3
"""Murphi model run"""

import argparse
import os
import re
import subprocess
import sys
import time


def fail(name, message):
    print(f"murphi: {name}: FAIL ({message})")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Compile a Murphi model with rumur, run it and report.")
    parser.add_argument("model", help="Murphi source")
    parser.add_argument("--name", help="run name (default: the model's base name)")
    parser.add_argument("--build", default="build/model/murphi", help="folder for generated files")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace a constant of the model")
    parser.add_argument("--expect-error", metavar="TEXT",
                        help="pass only if the verifier reports this error")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for the verifier")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    name = arguments.name or os.path.splitext(os.path.basename(arguments.model))[0]
    os.makedirs(arguments.build, exist_ok=True)
    base = os.path.join(arguments.build, name)

    # Write the source with its constants replaced
    with open(arguments.model) as handle:
        source = handle.read()
    for setting in arguments.set:
        constant, _, value = setting.partition("=")
        pattern = re.compile(rf"^(\s*{re.escape(constant)}\s*:\s*)[^;]+;", re.MULTILINE)
        source, replaced = pattern.subn(rf"\g<1>{value};", source, count=1)
        if replaced != 1:
            return fail(name, f"no constant {constant} in {arguments.model}")
    with open(base + ".m", "w") as handle:
        handle.write(source)
    settings = ", ".join(arguments.set) or "as written"
    print(f"murphi: {name}: {arguments.model}, {settings}")

    # Generate and compile the verifier
    generate = subprocess.run(["rumur", "--threads", str(arguments.threads), "--output", base + ".c", base + ".m"],
                              capture_output=True, text=True)
    if generate.returncode != 0:
        sys.stdout.write(generate.stderr)
        return fail(name, "rumur did not generate a verifier")
    compile_step = subprocess.run(["gcc", "-O2", "-mcx16", "-o", base, base + ".c", "-lpthread"],
                                  capture_output=True, text=True)
    if compile_step.returncode != 0:
        sys.stdout.write(compile_step.stderr)
        return fail(name, "gcc did not compile the verifier")

    # Run the verifier
    start = time.monotonic()
    try:
        verifier = subprocess.run([base], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(name, f"still running after {arguments.timeout} s")
    elapsed = time.monotonic() - start
    with open(base + ".out", "w") as handle:
        handle.write(verifier.stdout)
        handle.write(verifier.stderr)

    # Read the verdict
    output = verifier.stdout
    explored = re.findall(r"(\d+) states, (\d+) rules fired", output)
    if not explored:
        return fail(name, f"no state count in {base}.out")
    states = int(explored[-1][0])
    clean = "No error found." in output
    errors = re.findall(r"The following is the error trace for the error:\s*\n\s*(.+)", output)
    summary = f"{states} states in {elapsed:.1f} s"

    if arguments.expect_error is None:
        if verifier.returncode == 0 and clean and not errors:
            print(f"murphi: {name}: {summary}, PASS (no error found)")
            return 0
        reason = errors[0].strip() if errors else f"verifier exit {verifier.returncode}"
        return fail(name, f"{summary}, {reason}, trace in {base}.out")

    if verifier.returncode != 0 and errors and arguments.expect_error in errors[0]:
        print(f"murphi: {name}: {summary}, counterexample as expected: {errors[0].strip()}")
        for line in output.splitlines():
            if line.startswith("Rule ") or line.startswith("Startstate "):
                print(f"murphi: {name}:   {line}")
        print(f"murphi: {name}: PASS (expected error found)")
        return 0
    found = errors[0].strip() if errors else "no error"
    return fail(name, f"{summary}, expected '{arguments.expect_error}', got {found}")


if __name__ == "__main__":
    sys.exit(main())
