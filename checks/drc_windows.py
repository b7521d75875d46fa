#!/usr/bin/env python3
"""Count the die windows that the drc deck has checked over several sign-off runs.

Usage: drc_windows.py DEF COLUMNS ROWS OUT_DIR [OUT_DIR ...]

Each OUT_DIR is the --out folder of a sign-off run with the drc check (it holds
drc/window*.gds). The sign-off command names its windows by draw order only, so each
window is placed from its own GDS. The cut keeps whole the cells that touch the window,
but trims the wires to the window and a halo of about 0.6 um. The supply straps run across
the whole die, so a layer that reaches over half the die's height and spans at most 16 um
across gives the window's west and east edges, and one that reaches over half its width
gives the south and north edges. A strap layer may cover only part of the window, so the
box must span at least 4 um on each axis: its middle then lies at least 1.4 um inside the
window, halo aside. The middle of that box gives the window's cell on a
COLUMNS by ROWS grid over the DEF's die (index = row * COLUMNS + column, row 0 south).

The count ends with exit 1, so that nothing is counted by guess, when a window has no
such strap layer on an axis or its box is narrower than 4 um, when two windows of one run
fall on one cell (the command draws each window once a run), when a folder holds no
windows, or when the DEF has no die area.

Prints the windows checked at least once and those never checked, and for each of the
latter the standard cells whose origin lies in it, from the DEF: logic, fill (FILLER and
DECAP) and taps. A window with none lies under a memory or is empty. Needs the klayout
Python module ($PYTHON_EXE).
"""
import glob
import os
import re
import sys

import klayout.db as db

MAX_SPAN_UM = 16.0
MIN_SPAN_UM = 4.0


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


def cells_by_window(def_path, x0, y0, pitch_x, pitch_y, columns):
    with open(def_path) as f:
        text = f.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{def_path}: no COMPONENTS section")
    counts = {}
    pattern = r"-\s+\S+\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for match in re.finditer(pattern, text[start:end]):
        cell = match.group(1)
        if "fakeram" in cell:
            continue
        kind = "fill" if ("FILLER" in cell or "DECAP" in cell) else "tap" if "TAP" in cell else "logic"
        column = int((int(match.group(2)) / units - x0) // pitch_x)
        row = int((int(match.group(3)) / units - y0) // pitch_y)
        window = counts.setdefault(row * columns + column, {"logic": 0, "fill": 0, "tap": 0})
        window[kind] += 1
    return counts


def window_centre(path, die_width, die_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    across_x, across_y = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.height() > die_height / 2 and box.width() <= MAX_SPAN_UM:
            across_x.append((-box.height(), box.width(), box.left, box.right))
        if box.width() > die_width / 2 and box.height() <= MAX_SPAN_UM:
            across_y.append((-box.width(), box.height(), box.bottom, box.top))
    if not across_x or not across_y:
        return None
    _, _, left, right = min(across_x)
    _, _, bottom, top_y = min(across_y)
    if right - left < MIN_SPAN_UM or top_y - bottom < MIN_SPAN_UM:
        return None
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
        cells = set()
        for path in files:
            centre = window_centre(path, x1 - x0, y1 - y0)
            if centre is None:
                print(f"{path}: window not placed (no strap layer across the die trimmed to 4 to 16 um on both axes)")
                failed = True
                continue
            column = int((centre[0] - x0) // pitch_x)
            row = int((centre[1] - y0) // pitch_y)
            if not (0 <= column < columns and 0 <= row < rows):
                print(f"{path}: centre {centre} lies outside the die")
                failed = True
                continue
            cell = row * columns + column
            if cell in cells:
                print(f"{path}: a second window of this run on cell {cell}")
                failed = True
            cells.add(cell)
            checked.setdefault(cell, set()).add(out)
    total = columns * rows
    never = [i for i in range(total) if i not in checked]
    print(f"runs: {len(argv) - 4}")
    print(f"windows checked at least once: {len(checked)} of {total}")
    print("never checked: " + (", ".join(str(i) for i in never) or "none"))
    contents = cells_by_window(argv[1], x0, y0, pitch_x, pitch_y, columns)
    logic = 0
    for i in never:
        window = contents.get(i)
        if window:
            logic += window["logic"]
            print(f"  window {i}: {window['logic']} logic, {window['fill']} fill, {window['tap']} tap cells")
        else:
            print(f"  window {i}: no standard cell")
    print(f"logic cells in windows never checked: {logic}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
