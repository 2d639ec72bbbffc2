#!/usr/bin/env python3
"""DRC windows covered by several sign-off draws"""

# Run with: $PYTHON_EXE scripts/drc_window_union.py --def build/gsu/final.def [--jobs N] DRAW_FOLDER...
#   add --slice-def build/gsu_slice/final.def [--slice-draws SLICE_DRAW_FOLDER...] to count
#   the slice's own area under the deck, in its own draws or in any of its places in the top
#
# Sign-off's deck runs on a sample of 10 um windows of the die and writes each
# window's shapes (whole, 0.6 um around it, plus the nearest tap) to drc/windowN.gds.
# A kept draw may have its window files compressed (windowN.gds.gz), which KLayout reads alike.
# The window of a file is the grid square whose margin touches the most of its
# shapes; a file where two squares tie, or a draw whose files name one square
# twice, stops the count. The top's windows hold the slices' shapes, flattened.

import argparse
import math
import multiprocessing
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db
import numpy

WINDOW_UM = 10.0
MARGIN_UM = 0.6


def die_size(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        sys.exit(f"drc windows: FAIL, no UNITS or DIEAREA in {def_path}")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in area.groups())
    return right - left, top - bottom


def square_of(path, pitch_x, pitch_y, columns, lines):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = [shape.dbbox() for index in layout.layer_indexes() for shape in top.shapes(index).each()]
    if not boxes:
        raise ValueError(f"{path} holds no shapes")

    # Score the squares around the median shape
    middle_x = statistics.median(box.center().x for box in boxes)
    middle_y = statistics.median(box.center().y for box in boxes)
    first_x, first_y = int(middle_x / pitch_x), int(middle_y / pitch_y)
    scores = []
    for column in range(max(0, first_x - 2), min(columns, first_x + 3)):
        for line in range(max(0, first_y - 2), min(lines, first_y + 3)):
            zone = db.DBox(column * pitch_x, line * pitch_y, (column + 1) * pitch_x, (line + 1) * pitch_y).enlarged(MARGIN_UM)
            scores.append((sum(1 for box in boxes if box.touches(zone)), column, line))
    scores.sort(reverse=True)
    if len(scores) > 1 and scores[0][0] == scores[1][0]:
        raise ValueError(f"{path} fits squares {scores[0][1:]} and {scores[1][1:]} alike")
    return scores[0][1], scores[0][2]


def window_grid(def_path):
    width, height = die_size(def_path)
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    return width, height, columns, lines, width / columns, height / lines


def draw_union(draws, grid, jobs, label):
    width, height, columns, lines, pitch_x, pitch_y = grid
    print(f"drc windows: {label} die {width:.3f} x {height:.3f} um, {columns} x {lines} = {columns * lines} windows")
    union = set()
    for draw in draws:
        files = sorted(Path(draw, "drc").glob("window*.gds")) + sorted(Path(draw, "drc").glob("window*.gds.gz"))
        names = [path.name.split(".")[0] for path in files]
        if len(set(names)) != len(names):
            sys.exit(f"drc windows: FAIL, {draw}/drc holds a window both plain and compressed")
        if not files:
            sys.exit(f"drc windows: FAIL, no window files in {draw}/drc")
        try:
            with multiprocessing.Pool(jobs) as pool:
                squares = pool.starmap(square_of, [(path, pitch_x, pitch_y, columns, lines) for path in files])
        except ValueError as error:
            sys.exit(f"drc windows: FAIL, {error}")
        if len(set(squares)) != len(files):
            sys.exit(f"drc windows: FAIL, {draw} has {len(files)} files but {len(set(squares))} distinct windows")
        union |= set(squares)
        print(f"drc windows: {draw} {len(files)} windows, {len(union)} distinct so far")
    print(f"drc windows: {len(draws)} draws cover {len(union)} of {columns * lines} {label} windows "
          f"({100 * len(union) / (columns * lines):.1f}%)")
    missed = [f"({column},{line})" for line in range(lines) for column in range(columns) if (column, line) not in union]
    if missed:
        print(f"drc windows: {label} windows that no draw reached (column, line from the south-west): {' '.join(missed)}")
    return union


def slice_places(def_path, master):
    text = Path(def_path).read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    places = re.findall(rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    if not places:
        sys.exit(f"drc windows: FAIL, no instance of {master} in {def_path}")
    for name, _, _, orient in places:
        if orient not in ("N", "FS"):
            sys.exit(f"drc windows: FAIL, {name} is placed {orient}, and only N and FS are handled")
    return [(name, int(x) / scale, int(y) / scale, orient) for name, x, y, orient in places]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--slice-def", help="the slice's DEF, to count its area under the deck")
    parser.add_argument("--slice-master", default="gsu_slice")
    parser.add_argument("--slice-draws", nargs="*", default=[])
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    places = slice_places(args.def_path, args.slice_master) if args.slice_def else []
    grid = window_grid(args.def_path)
    union = draw_union(args.draws, grid, args.jobs, "top")
    if not args.slice_def:
        return

    # Mark the slice's area on a 0.1 um raster, from its own draws and from each of its places
    slice_grid = window_grid(args.slice_def)
    slice_width, slice_height = slice_grid[0], slice_grid[1]
    step = 0.1
    own = numpy.zeros((round(slice_height / step), round(slice_width / step)), dtype=bool)
    in_top = numpy.zeros_like(own)

    def mark(raster, left, bottom, right, top):
        left, right = max(left, 0.0), min(right, slice_width)
        bottom, top = max(bottom, 0.0), min(top, slice_height)
        if right > left and top > bottom:
            raster[round(bottom / step):round(top / step), round(left / step):round(right / step)] = True

    if args.slice_draws:
        slice_union = draw_union(args.slice_draws, slice_grid, args.jobs, "slice")
        pitch_x, pitch_y = slice_grid[4], slice_grid[5]
        for column, line in slice_union:
            mark(own, column * pitch_x, line * pitch_y, (column + 1) * pitch_x, (line + 1) * pitch_y)

    pitch_x, pitch_y = grid[4], grid[5]
    for column, line in union:
        left, bottom = column * pitch_x, line * pitch_y
        right, top = left + pitch_x, bottom + pitch_y
        for _, x, y, orient in places:
            if orient == "N":
                mark(in_top, left - x, bottom - y, right - x, top - y)
            else:
                mark(in_top, left - x, slice_height - (top - y), right - x, slice_height - (bottom - y))

    def share(raster):
        return 100.0 * raster.sum() / raster.size

    either = own | in_top
    print(f"drc windows: {len(places)} places of {args.slice_master}; its area under the deck: "
          f"{share(own):.1f}% in its own draws, {share(in_top):.1f}% in the top's, {share(either):.1f}% in either")

    # List the slice windows that keep area no draw reached
    pitch_x, pitch_y = slice_grid[4], slice_grid[5]
    missed = []
    for line in range(slice_grid[3]):
        for column in range(slice_grid[2]):
            part = either[round(line * pitch_y / step):round((line + 1) * pitch_y / step),
                          round(column * pitch_x / step):round((column + 1) * pitch_x / step)]
            if not part.all():
                missed.append(f"({column},{line}) {100.0 * (~part).sum() / part.size:.0f}%")
    print(f"drc windows: {len(missed)} of {slice_grid[2] * slice_grid[3]} {args.slice_master} windows keep area "
          f"that no draw reached{': ' + ', '.join(missed) if missed else ''}")


if __name__ == "__main__":
    main()
