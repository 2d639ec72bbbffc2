#!/usr/bin/env python3
"""Slice utilization"""

# Run with: openroad -python -no_splash scripts/measure_utilization.py --odb build/gsu_slice/final.odb

import argparse
import math
import os
import sys

import odb

# The specification gives 48%. The flow sizes the core for 47.5%, and the routed slice must
# land inside the window below.
SPECIFIED_PCT = 48.0
WINDOW_LOW_PCT = 47.0
WINDOW_HIGH_PCT = SPECIFIED_PCT
DESIGN = "gsu_slice"


def finish(failures):
    for failure in failures:
        print(f"utilization: FAIL {failure}")
    if not failures:
        print("utilization: PASS")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        finish([f"missing database {args.odb}"])

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        finish([f"{args.odb} holds no design"])
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"utilization: reading {args.odb} ({block.getName()})")
    if block.getName() != DESIGN:
        finish([f"{args.odb} holds {block.getName()}, not {DESIGN}"])

    # Count cells with taps, and macros, but not fill or decap
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    taps = 0
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.isFiller() or master.getName().startswith("DECAP"):
            left_out += 1
        else:
            cell_area += area
            cells += 1
            if master.getType() == "CORE_WELLTAP":
                taps += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        finish([f"{args.odb} has no core area"])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization: {cells} cells {cell_area:.1f} um2 with {taps} taps, macros {macro_area:.1f} um2, "
          f"core {core_area:.1f} um2, {left_out} fill and decap cells left out")
    print(f"utilization: {utilization:.2f}% (window {WINDOW_LOW_PCT:.1f}% to {WINDOW_HIGH_PCT:.1f}%, "
          f"specified {SPECIFIED_PCT:.0f}%)")

    failures = []
    if macro_area == 0:
        failures.append(f"{args.odb} holds no macro")
    if cells == 0:
        failures.append(f"{args.odb} holds no standard cell")
    if not math.isfinite(utilization):
        failures.append(f"utilization of {args.odb} is not a number")
    elif utilization > WINDOW_HIGH_PCT:
        failures.append(f"utilization {utilization:.2f}% is above {WINDOW_HIGH_PCT:.1f}%")
    elif utilization < WINDOW_LOW_PCT:
        failures.append(f"utilization {utilization:.2f}% is under {WINDOW_LOW_PCT:.1f}%")
    finish(failures)


if __name__ == "__main__":
    main()
