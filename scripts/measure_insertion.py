#!/usr/bin/env python3
"""Clock insertion and skew across both levels"""

import argparse
import os
import re
import sys

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
LINE = re.compile(r"^(\S+) (\S+) (-?\d+(?:\.\d+)?|none)$")
SLICE = re.compile(r"^(u_slice_r[01]_c[0-3])/")


def read_arrivals(path):
    groups = {}
    problems = []
    try:
        handle = open(path)
    except OSError as error:
        return None, [f"cannot read {path}: {error.strerror}"]
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                problems.append(f"{path}:{number}: unparsed line: {line}")
                continue
            pin, cell, value = match.groups()
            if value == "none":
                problems.append(f"{path}:{number}: no clock arrives at {pin}")
                continue
            slice_match = SLICE.match(pin)
            group = slice_match.group(1) if slice_match else "top"
            groups.setdefault(group, []).append((float(value), pin, cell))
    return groups, problems


def spread(entries):
    low = min(entries)
    high = max(entries)
    return low, high, high[0] - low[0]


def report(label, groups):
    print(f"insertion: {label}")
    print(f"insertion: {'group':<14} {'sinks':>6} {'SRAMs':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}")
    for group in sorted(groups):
        entries = groups[group]
        low, high, skew = spread(entries)
        srams = sum(1 for entry in entries if entry[2].startswith("fakeram"))
        print(f"insertion: {group:<14} {len(entries):>6} {srams:>6} {low[0]:>8.1f} {high[0]:>8.1f} {skew:>8.1f}")
    slices = [entry for group, entries in groups.items() if group != "top" for entry in entries]
    everything = [entry for entries in groups.values() for entry in entries]
    for name, entries in (("all slices", slices), ("with the top", everything)):
        if entries:
            low, high, skew = spread(entries)
            print(f"insertion: {name:<14} {len(entries):>6} {'':>6} {low[0]:>8.1f} {high[0]:>8.1f} {skew:>8.1f}")
    return slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="arrival list of the slow corner, which is judged")
    parser.add_argument("--information", help="arrival list of another corner, printed only")
    parser.add_argument("--built-from", nargs="*", default=[], help="netlists and parasitics the lists must be newer than")
    args = parser.parse_args()

    failures = []
    for source in args.built_from:
        if not os.path.isfile(source):
            failures.append(f"missing {source}, which the arrival lists are built from")
            continue
        for listed in filter(None, (args.arrivals, args.information)):
            if os.path.isfile(listed) and os.path.getmtime(listed) < os.path.getmtime(source):
                failures.append(f"{listed} is older than {source}: run the flat timing again")
    groups, problems = read_arrivals(args.arrivals)
    failures += problems
    if groups is not None:
        slices = report(f"from clk at {args.arrivals}", groups)
        missing = [f"u_slice_r{row}_c{column}" for row in (0, 1) for column in range(4)
                   if f"u_slice_r{row}_c{column}" not in groups]
        if missing:
            failures.append(f"no clock sinks listed for {', '.join(missing)}")
        if slices:
            low, high, skew = spread(slices)
            print(f"insertion: slice insertion max {high[0]:.1f} ps at {high[1]}, limit {INSERTION_LIMIT_PS:.0f} ps")
            print(f"insertion: slice skew {skew:.1f} ps ({low[1]} to {high[1]}), limit under {SKEW_LIMIT_PS:.0f} ps")
            if high[0] > INSERTION_LIMIT_PS:
                over = sum(1 for entry in slices if entry[0] > INSERTION_LIMIT_PS)
                failures.append(f"{over} slice sinks are over {INSERTION_LIMIT_PS:.0f} ps, the worst {high[0]:.1f} ps at {high[1]}")
            if skew >= SKEW_LIMIT_PS:
                failures.append(f"skew over the slices is {skew:.1f} ps, not under {SKEW_LIMIT_PS:.0f} ps")
        else:
            failures.append(f"{args.arrivals} lists no clock sink")

    if args.information:
        other, problems = read_arrivals(args.information)
        if other is None or problems:
            failures += problems
        else:
            report(f"for information, {args.information}", other)

    for failure in failures:
        print(f"insertion: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("insertion: PASS")


if __name__ == "__main__":
    main()
