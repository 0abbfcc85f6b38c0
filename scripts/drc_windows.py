"""Which of the die's windows each sign-off drc run drew.

Sign-off cuts the GDS into windows of about 10 um (17 x 14 on this die) and
runs the deck on a share of them, drawn by --seed. Each drawn window is left
as drc/windowN.gds, holding the shapes that touch it. Every wire on M2 to M7
must then touch the window within 1 um, and exactly one window of the grid
may allow that, or the file is refused. Cells are left out, because a cell
that touches the window is kept whole.

    drc_windows.py --csv OUT.csv LABEL=RUN_FOLDER ...
"""

import argparse
import csv
import glob
import math
import os
import sys

import klayout.db as db

ROUTING_LAYERS = [(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)]   # M2 to M7
WINDOW_UM = 10.0
HALO_UM = 1.0


def locate(path, die_width, die_height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    lowest_right = lowest_top = math.inf
    highest_left = highest_bottom = -math.inf
    shapes = 0
    for layer in ROUTING_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox().to_dtype(layout.dbu)
            lowest_right = min(lowest_right, box.right)
            highest_left = max(highest_left, box.left)
            lowest_top = min(lowest_top, box.top)
            highest_bottom = max(highest_bottom, box.bottom)
            shapes += 1
    if shapes == 0:
        raise ValueError(f"{path}: no wires on M2 to M7")
    width = die_width / columns
    height = die_height / rows
    found_columns = [c for c in range(columns)
                     if c * width - HALO_UM <= lowest_right and (c + 1) * width + HALO_UM >= highest_left]
    found_rows = [r for r in range(rows)
                  if r * height - HALO_UM <= lowest_top and (r + 1) * height + HALO_UM >= highest_bottom]
    if len(found_columns) != 1 or len(found_rows) != 1:
        raise ValueError(f"{path}: fits columns {found_columns} and rows {found_rows}")
    return found_columns[0], found_rows[0]


def die_size(path):
    layout = db.Layout()
    layout.read(path)
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER, where FOLDER/drc holds the windows")
    args = parser.parse_args()

    rows_out = []
    covered = set()
    grid = None
    for run in args.runs:
        label, _, folder = run.partition("=")
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"FAIL: no windows in {folder}/drc")
        width, height = die_size(paths[0])
        columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
        if grid is None:
            grid = (columns, rows)
        elif grid != (columns, rows):
            sys.exit(f"FAIL: {folder} has a {columns} x {rows} grid, the first run {grid[0]} x {grid[1]}")
        drawn = set()
        for path in paths:
            try:
                window = locate(path, width, height, columns, rows)
            except ValueError as error:
                sys.exit(f"FAIL: {error}")
            drawn.add(window)
            rows_out.append((label, os.path.basename(path), window[0], window[1]))
        if len(drawn) != len(paths):
            sys.exit(f"FAIL: {folder} has {len(paths)} window files on {len(drawn)} windows")
        new = drawn - covered
        covered |= drawn
        print(f"{label}: {len(drawn)} windows, {len(new)} new, {len(covered)} of {columns * rows} covered")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "file", "column", "row"])
        writer.writerows(rows_out)
    missing = sorted(set((c, r) for c in range(grid[0]) for r in range(grid[1])) - covered)
    print(f"covered {len(covered)} of {grid[0] * grid[1]} windows")
    if missing:
        print("not drawn: " + " ".join(f"({c},{r})" for c, r in missing))


if __name__ == "__main__":
    main()
