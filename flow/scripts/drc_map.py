#!/usr/bin/env python3
# ============================================================================
# drc_map.py  Router violation counts by type, layer and place
# ============================================================================
"""Usage: drc_map.py ROUTE_DRC.rpt DIE_WIDTH_UM DIE_HEIGHT_UM OUT.png

Reads the detailed router's violation report, prints the counts by type and
layer and the densest 5 um bins, and draws the markers per bin as a heat map
of the die (south at the bottom).
"""

import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_pictures import heat, write_png  # noqa: E402

BIN_UM = 5.0
SCALE = 3


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    report, width, height, png = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    kinds = Counter()
    markers = []
    kind = None
    for line in open(report):
        match = re.match(r"\s*violation type:\s*(.+)", line)
        if match:
            kind = match.group(1).strip()
            continue
        match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
        if match and kind:
            x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
            layer = match.group(5)
            kinds[(kind, layer)] += 1
            markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not markers:
        print(f"drc_map: no markers in {report}")
        return 0

    columns, rows = int(width / BIN_UM) + 1, int(height / BIN_UM) + 1
    grid = [[0] * columns for _ in range(rows)]
    for x, y in markers:
        grid[min(rows - 1, max(0, int(y / BIN_UM)))][min(columns - 1, max(0, int(x / BIN_UM)))] += 1
    peak = max(max(row) for row in grid)

    print(f"drc_map: {len(markers)} markers")
    for (name, layer), count in kinds.most_common(12):
        print(f"  {count:7d}  {name} on {layer}")
    bins = sorted(((grid[r][c], c, r) for r in range(rows) for c in range(columns)), reverse=True)[:8]
    for count, c, r in bins:
        print(f"  bin x {c * BIN_UM:6.1f} y {r * BIN_UM:6.1f} um: {count} markers")

    pixels = []
    for r in reversed(range(rows)):
        line = []
        for c in range(columns):
            line.extend(heat(grid[r][c] / peak) * SCALE)
        for _ in range(SCALE):
            pixels.append(line)
    write_png(png, columns * SCALE, rows * SCALE, pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
