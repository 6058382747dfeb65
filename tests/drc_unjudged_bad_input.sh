#!/usr/bin/env bash
# ============================================================================
# drc_unjudged_bad_input.sh  The unjudged-window check must reject a broken GDS
# ============================================================================
# A copy of the final GDS gets a metal wire 9 nm wide, half of M2's minimum,
# in the first window that no draw judged, and the check, run on that window
# alone, must fail there on that metal's minimum width (M2.W.1 on M2). The
# same window of the unbroken GDS must pass.

set -u
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
gds=${DRC_GDS:-build/flow/taps6/6_final.gds}
read -r -a folders <<< "${DRC_FOLDERS:-}"
work=${DRC_UNJUDGED_WORK:-build/signoff/drc_unjudged_bad}
check=("$python" flow/scripts/drc_unjudged.py)
passed=0
failed=0

if [[ ! -f $gds || ${#folders[@]} -eq 0 ]]; then
    echo "drc_unjudged_bad_input: needs $gds and the drc folders of sign-off's draws, run make signoff first"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

source checks/expect_failure.sh

# ----------------------------------------------------------------------------
# First window that no draw judged
# ----------------------------------------------------------------------------

if ! "$python" flow/scripts/drc_windows.py "${folders[@]}" --out "$work/missing.txt" > "$work/windows.log" 2>&1; then
    echo "drc_unjudged_bad_input: the draws' windows could not be read, see $work/windows.log"
    exit 1
fi
read -r x y _ < <(grep -v '^#' "$work/missing.txt")
if [[ -z ${y:-} ]]; then
    echo "drc_unjudged_bad_input: every window was judged by a draw, none to break"
    exit 1
fi
echo "window $x $y"

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

# The wire goes on the lowest metal from M2 to M7 that has room for it with
# nothing of its layer within 300 nm, so that it merges with no other shape.
metal=$("$python" - "$gds" "$work/broken.gds" "$x" "$y" <<'PYTHON'
import math
import sys

import klayout.db as db

source, target, x, y = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
die = db.Region(top.begin_shapes_rec(layout.layer(235, 0))).bbox().to_dtype(layout.dbu)
pitch = (die.width() / math.ceil(die.width() / 10.0 - 1e-6), die.height() / math.ceil(die.height() / 10.0 - 1e-6))
window = db.DBox(x * pitch[0], y * pitch[1], (x + 1) * pitch[0], (y + 1) * pitch[1])
inner = window.enlarged(-0.5, -0.5).to_itype(layout.dbu)
um = lambda value: int(round(value / layout.dbu))

for name, number in (("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)):
    metal = layout.layer(number, 0)
    free = (db.Region(inner) - db.Region(top.begin_shapes_rec_touching(metal, inner)).sized(um(0.3))).sized(-um(0.25))
    if free.is_empty():
        continue
    corner = next(free.each()).bbox().p1
    top.shapes(metal).insert(db.Box(corner.x, corner.y, corner.x + um(0.2), corner.y + um(0.009)))
    layout.write(target)
    print(name, f"{corner.x * layout.dbu:.3f}", f"{corner.y * layout.dbu:.3f}")
    break
PYTHON
)
read -r metal wire_x wire_y <<< "$metal"
if [[ -z ${wire_y:-} || ! -f $work/broken.gds ]]; then
    echo "drc_unjudged_bad_input: no room for a wire in window $x $y, or the broken copy could not be written"
    exit 1
fi
echo "$metal wire of 200 x 9 nm at $wire_x, $wire_y um"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

if "${check[@]}" "$gds" "${folders[@]}" --window "$x" "$y" --out "$work/good.txt" > "$work/good.log" 2>&1 \
        && grep -q "^drc_unjudged: PASS" "$work/good.log"; then
    echo "PASS  good  accepted: $(grep -m1 "^drc_unjudged: PASS" "$work/good.log")"
    passed=$((passed + 1))
else
    echo "FAIL  good  the unbroken window was rejected, see $work/good.log"
    failed=$((failed + 1))
fi

expect_failure narrow_wire "^drc_unjudged: window $x $y: judged .*$metal\.W\.1 " \
    "${check[@]}" "$work/broken.gds" "${folders[@]}" --window "$x" "$y" --out "$work/narrow_wire.txt"

expect_failure missing_gds "cannot run: .*missing" \
    "${check[@]}" "$work/no_such.gds" "${folders[@]}" --out "$work/missing_gds.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
