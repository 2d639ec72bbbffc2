#!/usr/bin/env python3
"""Verdicts of a make signoff run"""

import argparse
import os
import re
import sys

LEVELS = ("gsu_slice", "gsu")
VERDICT_LINE = re.compile(r"\b(PASS|FAIL|N/A)\b")


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    except OSError:
        pass
    return keys


def last_line(lines, pattern):
    for line in reversed(lines):
        if pattern.search(line):
            return line.strip()
    return lines[-1].strip() if lines else "no output"


def judge(item, directory, pending):
    status_path = os.path.join(directory, "status", item)
    log_path = os.path.join(directory, "logs", item + ".log")
    try:
        with open(status_path) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        return "FAIL", f"no exit status in {status_path}"
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line for line in handle.read().splitlines() if line.strip()]
    except OSError:
        return "FAIL", f"no log at {log_path}"

    if item in LEVELS:
        line = last_line(lines, re.compile(r"^SIGNOFF "))
        match = re.match(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b", line)
        verdict = match.group(1) if match else "FAIL"
        if verdict == "PASS" and status != 0:
            verdict = "FAIL"
        if verdict in ("PARTIAL", "ERROR"):
            verdict = "FAIL"
        return verdict, line

    line = last_line(lines, VERDICT_LINE)
    if status == 0:
        return ("N/A" if "N/A" in line else "PASS"), line
    reasons = [line.strip() for line in lines if re.search(r": (FAIL|ERROR)\b|^failed:", line)]
    reason = reasons[0] if reasons else last_line(lines, re.compile(r"FAIL|ERROR|rror"))
    return ("OPEN" if item in pending else "FAIL"), reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--items", nargs="+", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    rows = [(item, *judge(item, args.dir, pending)) for item in args.items]
    width = max(len(item) for item in args.items)
    text = [f"{item:<{width}}  {verdict:<4}  {line}" for item, verdict, line in rows]
    verdicts = [verdict for _, verdict, _ in rows]
    if all(verdict in ("PASS", "N/A") for verdict in verdicts):
        overall = "PASS"
    elif "FAIL" in verdicts:
        overall = "FAIL"
    else:
        overall = "OPEN"
    counts = ", ".join(f"{verdicts.count(kind)} {kind.lower()}" for kind in ("PASS", "OPEN", "FAIL", "N/A"))
    text.append(f"make signoff: {overall} ({counts})")
    with open(os.path.join(args.dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"signoff: summary in {os.path.join(args.dir, 'summary.txt')}")
    sys.exit(0 if overall == "PASS" else 1)


if __name__ == "__main__":
    main()
