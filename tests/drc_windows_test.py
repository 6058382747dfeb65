#!/usr/bin/env python3
# ============================================================================
# drc_windows_test.py  flow/scripts/drc_windows.py on drawn windows
# ============================================================================
#
# Writes small GDS windows of a 35 x 25 um die (4 x 3 windows of 8.75 x
# 8.33 um) with the klayout module, in the form that sign-off's drc folder
# holds them: every shape that touches the window, whole, and the die
# boundary on layer 235.
# The script must name the grid cells of good windows and list the cells
# that no run judged, and must fail on four broken inputs.
#
# Usage: $PYTHON_EXE tests/drc_windows_test.py

import os
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.environ.get("DRC_WINDOWS_SCRIPT", os.path.join(ROOT, "flow", "scripts", "drc_windows.py"))
DIE = (35.0, 25.0)
PITCH = (DIE[0] / 4, DIE[1] / 3)


def write_window(path, x, y, boundary=True, sliver_only=False, lower_part=False):
    """A window at grid cell (x, y): a vertical strap that spans the die
    height on layer 50, a horizontal rail that spans the die width on
    layer 20, and cells' shapes on layer 2 inside the window and its 1 um
    halo."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("txdsp")
    um = lambda v: int(round(v / layout.dbu))
    x0, y0 = x * PITCH[0], y * PITCH[1]
    x1, y1 = x0 + PITCH[0], y0 + (3.5 if lower_part else PITCH[1])
    if boundary:
        top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, um(DIE[0]), um(DIE[1])))
    if sliver_only:
        top.shapes(layout.layer(2, 0)).insert(db.Box(um(x0 + 4), um(y0 + 4), um(x0 + 4.1), um(y0 + 4.1)))
    else:
        top.shapes(layout.layer(50, 0)).insert(db.Box(um(max(x0 - 0.8, 0)), 0, um(min(x1 + 0.8, DIE[0])), um(DIE[1])))
        top.shapes(layout.layer(20, 0)).insert(db.Box(0, um(max(y0 - 0.9, 0)), um(DIE[0]), um(min(y1 + 0.9, DIE[1]))))
        top.shapes(layout.layer(2, 0)).insert(db.Box(um(max(x0 - 1, 0)), um(max(y0 - 1, 0)), um(min(x1 + 1, DIE[0])), um(min(y1 + 1, DIE[1]))))
    layout.write(path)


def run(*folders, out=None):
    command = [sys.executable, SCRIPT, *folders] + (["--out", out] if out else [])
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    with tempfile.TemporaryDirectory() as tmp:
        good_a = os.path.join(tmp, "a")
        good_b = os.path.join(tmp, "b")
        os.makedirs(good_a)
        os.makedirs(good_b)
        for index, (x, y) in enumerate([(0, 0), (3, 2), (1, 1)]):
            write_window(os.path.join(good_a, f"window{index}.gds"), x, y)
        for index, (x, y) in enumerate([(1, 1), (2, 0), (2, 1)]):
            write_window(os.path.join(good_b, f"window{index}.gds"), x, y)
        write_window(os.path.join(good_b, "window3.gds"), 2, 2, lower_part=True)
        out = os.path.join(tmp, "missing.txt")
        code, text = run(good_a, good_b, out=out)
        missing = [line.split()[:2] for line in open(out) if not line.startswith("#")] if code == 0 else []
        judged = {(0, 0), (3, 2), (1, 1), (2, 0), (2, 1), (2, 2)}
        expected = [[str(x), str(y)] for x in range(4) for y in range(3) if (x, y) not in judged]
        if code != 0 or "6 of 12 windows judged by these runs, 6 by none" not in text or missing != expected:
            failures.append(f"good windows: exit {code}, missing {missing}\n{text}")

        bad_cases = {
            "no window files": [],
            "two windows in one grid cell": [("window0.gds", 1, 1, {}), ("window1.gds", 1, 1, {})],
            "no die boundary": [("window0.gds", 2, 1, {"boundary": False})],
            "no layer spans a window": [("window0.gds", 2, 1, {"sliver_only": True})],
        }
        for name, windows in bad_cases.items():
            folder = os.path.join(tmp, name.replace(" ", "_"))
            os.makedirs(folder)
            for file_name, x, y, options in windows:
                write_window(os.path.join(folder, file_name), x, y, **options)
            code, text = run(folder)
            if code != 1 or "drc_windows: FAIL" not in text:
                failures.append(f"{name}: exit {code}, not refused\n{text}")

    if failures:
        for failure in failures:
            print(f"drc_windows_test: FAIL, {failure}")
        return 1
    print("drc_windows_test: pass, good windows placed and 4 broken inputs refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
