#!/usr/bin/env python3
"""Synthesis cell summary"""

import re
import sys

CELL = re.compile(r"^\s+(\d+)\s+([0-9][0-9.eE+-]*)\s+(\S+)$")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_summary.py synth_stat.txt")
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()

    # read the cell table of the last module listed
    cells = {}
    for line in lines:
        match = CELL.match(line)
        if match:
            cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not cells:
        sys.exit("synth_summary: no cell table in the report")

    # count standard cells, flops, macros and Vt shares
    standard = {name: value for name, value in cells.items() if VT.search(name)}
    macros = {name: value for name, value in cells.items() if name not in standard and name != "cells"}
    total = sum(count for count, _ in standard.values())
    area = sum(cell_area for _, cell_area in standard.values())
    flops = sum(count for name, (count, _) in standard.items() if name.startswith(("DFF", "SDF")))
    gates = sum(count for name, (count, _) in standard.items() if name.startswith("ICG"))
    print(f"standard_cells {total}")
    print(f"standard_cell_area_um2 {area:.1f}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    for vt in ("L", "R", "SL"):
        count = sum(value[0] for name, value in standard.items() if VT.search(name).group(1) == vt)
        print(f"vt_{vt} {count} {100.0 * count / total:.1f}%")
    for name, (count, macro_area) in sorted(macros.items()):
        print(f"macro {name} {count} {macro_area:.1f}")


if __name__ == "__main__":
    main()
