#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Which 10 um windows of the die each drc run judged
# ============================================================================
#
# Sign-off's drc check on this kit runs the deck on a draw of the die's
# windows of about 10 um (a fifth of them here), and each window is written as
# window<N>.gds in the run's drc folder. This script reads those files and
# names the grid cell of each window, so that the windows that all the
# draws together judged, and those that none judged, can be listed.
#
# A window's file holds every shape that touches the window, whole, so a
# layer drawn across the window's direction spans the window and its halo
# in one axis only. Each layer whose extent in an axis lies between 3 and
# 14 um votes for the grid cell at its centre in that axis, and the
# majority decides. A window with no such layer in an axis, a tie, or two
# windows of one run in the same grid cell is an error: the script then
# exits 1 and names the file.
#
# Usage (with the klayout module):
#   $PYTHON_EXE flow/scripts/drc_windows.py RUN_DRC_FOLDER... [--out FILE]

import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as db

GRID_UM = 10.0
BOUNDARY_LAYER = 235
TIGHT_MIN_UM = 3.0
TIGHT_MAX_UM = 14.0


class WindowError(Exception):
    pass


def window_files(folder):
    files = glob.glob(os.path.join(folder, "window*.gds"))
    files = [f for f in files if re.fullmatch(r"window\d+\.gds", os.path.basename(f))]
    if not files:
        raise WindowError(f"{folder}: no window*.gds")
    return sorted(files, key=lambda f: int(re.findall(r"\d+", os.path.basename(f))[0]))


def read_window(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise WindowError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if info.layer == BOUNDARY_LAYER:
            die = box
        else:
            boxes.append(box)
    if die is None:
        raise WindowError(f"{path}: no die boundary (layer {BOUNDARY_LAYER})")
    # The die is cut into ceil(side / 10 um) windows a side, each of an
    # equal share of the side, so a window is a little under 10 um.
    grid = (int(math.ceil(die.width() / GRID_UM - 1e-6)), int(math.ceil(die.height() / GRID_UM - 1e-6)))
    pitch = (die.width() / grid[0], die.height() / grid[1])
    votes = {"x": collections.Counter(), "y": collections.Counter()}
    for box in boxes:
        for axis, low, high, step in (("x", box.left, box.right, pitch[0]), ("y", box.bottom, box.top, pitch[1])):
            if TIGHT_MIN_UM <= high - low <= TIGHT_MAX_UM:
                votes[axis][int(math.floor((low + high) / 2.0 / step))] += 1
    cell = []
    for axis in ("x", "y"):
        ranked = votes[axis].most_common(2)
        if not ranked:
            raise WindowError(f"{path}: no layer spans one window in {axis}")
        if len(ranked) == 2 and ranked[0][1] == ranked[1][1]:
            raise WindowError(f"{path}: tie between grid cells {ranked[0][0]} and {ranked[1][0]} in {axis}")
        cell.append(ranked[0][0])
    return tuple(cell), grid, pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--out", help="file for the list of windows judged by no run")
    args = parser.parse_args()

    grid = None
    judged = {}
    try:
        for folder in args.folders:
            cells = {}
            for path in window_files(folder):
                cell, size, pitch = read_window(path)
                if grid is None:
                    grid = size
                elif grid != size:
                    raise WindowError(f"{path}: die of {size} windows, not {grid}")
                if not (0 <= cell[0] < grid[0] and 0 <= cell[1] < grid[1]):
                    raise WindowError(f"{path}: grid cell {cell} lies off the die")
                if cell in cells:
                    raise WindowError(f"{path}: grid cell {cell} is also {cells[cell]}")
                cells[cell] = os.path.basename(path)
            judged[folder] = set(cells)
    except WindowError as error:
        print(f"drc_windows: FAIL, {error}")
        return 1

    total = grid[0] * grid[1]
    union = set()
    for folder, cells in judged.items():
        new = len(cells - union)
        union |= cells
        print(f"drc_windows: {folder}: {len(cells)} windows, {new} not judged by an earlier folder, {len(union)} of {total} so far")
    missing = sorted((x, y) for x in range(grid[0]) for y in range(grid[1]) if (x, y) not in union)
    print(f"drc_windows: {len(union)} of {total} windows judged by these runs, {len(missing)} by none")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# generated by flow/scripts/drc_windows.py: windows judged by no run (x index, y index, lower-left um)\n")
            for x, y in missing:
                handle.write(f"{x} {y} {x * pitch[0]:.1f} {y * pitch[1]:.1f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
