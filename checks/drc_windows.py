#!/usr/bin/env python3
"""Count the die windows that the drc deck has checked over several sign-off runs.

Usage: drc_windows.py DEF COLUMNS ROWS OUT_DIR [OUT_DIR ...]

Each OUT_DIR is the --out folder of a sign-off run with the drc check (it holds
drc/window*.gds). The sign-off command names its windows by draw order only, so each
window is placed from its own GDS: along each axis, the narrowest layer extent of 8 to
16 um is taken as the window with its halo, and the window's centre gives its cell on a
COLUMNS by ROWS grid over the DEF's die (index = row * COLUMNS + column, row 0 south).
A window that cannot be placed that way, a folder without windows or a DEF without a
die area ends the count with exit 1, so that nothing is counted by guess.

Prints the windows checked at least once and those never checked. Needs the klayout
Python module ($PYTHON_EXE).
"""
import glob
import os
import re
import sys

import klayout.db as db

MIN_SPAN_UM = 8.0
MAX_SPAN_UM = 16.0


def die_size(def_path):
    with open(def_path) as f:
        text = f.read(200000)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) / scale for v in die.groups())
    return x0, y0, x1, y1


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    spans_x, spans_y = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if MIN_SPAN_UM <= box.width() <= MAX_SPAN_UM:
            spans_x.append((box.width(), box.left, box.right))
        if MIN_SPAN_UM <= box.height() <= MAX_SPAN_UM:
            spans_y.append((box.height(), box.bottom, box.top))
    if not spans_x or not spans_y:
        return None
    _, left, right = min(spans_x)
    _, bottom, top_y = min(spans_y)
    return (left + right) / 2, (bottom + top_y) / 2


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    x0, y0, x1, y1 = die_size(argv[1])
    columns, rows = int(argv[2]), int(argv[3])
    pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows
    checked = {}
    failed = False
    for out in argv[4:]:
        files = sorted(glob.glob(os.path.join(out, "drc", "window*.gds")))
        if not files:
            print(f"{out}: no drc/window*.gds")
            failed = True
            continue
        for path in files:
            centre = window_centre(path)
            if centre is None:
                print(f"{path}: window not placed (no layer spans 8 to 16 um on both axes)")
                failed = True
                continue
            column = int((centre[0] - x0) // pitch_x)
            row = int((centre[1] - y0) // pitch_y)
            if not (0 <= column < columns and 0 <= row < rows):
                print(f"{path}: centre {centre} lies outside the die")
                failed = True
                continue
            checked.setdefault(row * columns + column, set()).add(out)
    total = columns * rows
    never = [i for i in range(total) if i not in checked]
    print(f"runs: {len(argv) - 4}")
    print(f"windows checked at least once: {len(checked)} of {total}")
    print("never checked: " + (", ".join(str(i) for i in never) or "none"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
