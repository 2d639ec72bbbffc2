#!/usr/bin/env python3
"""SLVT share of the cells at each level"""

# Run with: openroad -python -no_splash scripts/measure_slvt.py --slice build/gsu_slice/final.odb --top build/gsu/final.odb

import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 28.0
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SLICE_COPIES = 8


def finish(failures):
    for failure in failures:
        print(f"slvt: FAIL {failure}")
    if not failures:
        print("slvt: PASS")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def count(path, failures):
    """Logic cells by flavour; fill, decap, taps, macros and slices are left out."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        match = FLAVOR.search(master.getName())
        if not match:
            failures.append(f"{inst.getName()} in {path} is a {master.getName()}, of no known flavour")
            continue
        counts[match.group(1)] += 1
    return counts


def show(level, counts):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    print(f"slvt: {level:<10} cells {total:>7}  LVT {counts['L']:>7}  RVT {counts['R']:>7}  SLVT {counts['SL']:>6}  "
          f"SLVT share {share:5.2f}%")
    return total, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    missing = [path for path in (args.slice, args.top) if not os.path.isfile(path)]
    if missing:
        finish([f"missing database {path}" for path in missing])

    failures = []
    print(f"slvt: reading {args.slice} and {args.top}")
    slice_counts = count(args.slice, failures)
    top_counts = count(args.top, failures)
    overall = {flavor: top_counts[flavor] + SLICE_COPIES * slice_counts[flavor] for flavor in slice_counts}
    for level, counts in (("slice", slice_counts), ("top", top_counts), ("overall", overall)):
        total, share = show(level, counts)
        if not total:
            failures.append(f"the {level} has no logic cells")
        elif share > LIMIT_PCT:
            failures.append(f"SLVT is {share:.2f}% of the {level}'s cells, over {LIMIT_PCT:.0f}%")
    print(f"slvt: limit {LIMIT_PCT:.0f}% at each level and overall, with the slice counted {SLICE_COPIES} times")
    finish(failures)


if __name__ == "__main__":
    main()
