#!/usr/bin/env python3
"""Channel widths between the slices"""

# Run with: openroad -python -no_splash scripts/measure_channels.py --odb build/gsu/final.odb

import argparse
import os
import re
import sys

import odb

LIMIT_UM = 12.0
SLICE = re.compile(r"^u_slice_r([01])_c([0-3])$")


def finish(failures):
    for failure in failures:
        print(f"channels: FAIL {failure}")
    if not failures:
        print("channels: PASS")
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
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"channels: reading {args.odb} ({block.getName()})")

    # Find the slices
    boxes = {}
    for inst in block.getInsts():
        match = SLICE.match(inst.getName())
        if match and inst.getMaster().isBlock():
            if not inst.isPlaced():
                finish([f"{inst.getName()} is not placed"])
            box = inst.getBBox()
            boxes[(int(match.group(1)), int(match.group(2)))] = tuple(
                value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if len(boxes) != 8:
        finish([f"found {len(boxes)} of the 8 slices"])

    # Find the strip's east edge, the west side of the blockage that keeps logic out of the first channel
    column0_west = min(boxes[(0, 0)][0], boxes[(1, 0)][0])
    strip_east = None
    die = block.getDieArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() / dbu == column0_west and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            strip_east = box.xMin() / dbu
    if strip_east is None:
        finish(["no blockage marks the channel between the strip and column 0"])

    # Measure every channel
    channels = []
    for row in (0, 1):
        channels.append((f"strip to r{row}_c0", boxes[(row, 0)][0] - strip_east))
        for column in range(3):
            channels.append((f"r{row}_c{column} to r{row}_c{column + 1}",
                             boxes[(row, column + 1)][0] - boxes[(row, column)][2]))
    for column in range(4):
        channels.append((f"centre at c{column}", boxes[(1, column)][1] - boxes[(0, column)][3]))

    failures = []
    for name, width in channels:
        print(f"channels: {name:<14} {width:7.3f} um")
        if width > LIMIT_UM + 1e-6:
            failures.append(f"channel {name} is {width:.3f} um, over {LIMIT_UM:.0f} um")
        if width < 0:
            failures.append(f"channel {name} is negative ({width:.3f} um): the slices overlap")
    widest = max(width for _, width in channels)
    print(f"channels: widest {widest:.3f} um, limit {LIMIT_UM:.0f} um")
    finish(failures)


if __name__ == "__main__":
    main()
