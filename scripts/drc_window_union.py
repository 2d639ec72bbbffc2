#!/usr/bin/env python3
"""DRC windows covered by several sign-off draws"""

# Run with: $PYTHON_EXE scripts/drc_window_union.py --def build/gsu/final.def [--jobs N] DRAW_FOLDER...
#
# Sign-off's deck runs on a sample of 10 um windows of the die and writes each
# window's shapes (whole, 0.6 um around it, plus the nearest tap) to drc/windowN.gds.
# The window of a file is the grid square whose margin touches the most of its
# shapes; a file where two squares tie, or a draw whose files name one square
# twice, stops the count.

import argparse
import math
import multiprocessing
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / lines
    print(f"drc windows: die {width:.3f} x {height:.3f} um, {columns} x {lines} = {columns * lines} windows")

    union = set()
    for draw in args.draws:
        files = sorted(Path(draw, "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"drc windows: FAIL, no window files in {draw}/drc")
        try:
            with multiprocessing.Pool(args.jobs) as pool:
                squares = pool.starmap(square_of, [(path, pitch_x, pitch_y, columns, lines) for path in files])
        except ValueError as error:
            sys.exit(f"drc windows: FAIL, {error}")
        if len(set(squares)) != len(files):
            sys.exit(f"drc windows: FAIL, {draw} has {len(files)} files but {len(set(squares))} distinct windows")
        union |= set(squares)
        print(f"drc windows: {draw} {len(files)} windows, {len(union)} distinct so far")

    print(f"drc windows: {len(args.draws)} draws cover {len(union)} of {columns * lines} windows "
          f"({100 * len(union) / (columns * lines):.1f}%)")


if __name__ == "__main__":
    main()
