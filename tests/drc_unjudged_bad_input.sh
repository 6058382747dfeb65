#!/usr/bin/env bash
# ============================================================================
# drc_unjudged_bad_input.sh  The unjudged-window check must reject a broken GDS
# ============================================================================
# A copy of the final GDS gets a metal wire 9 nm wide, half of M2's minimum,
# in the first window that no draw judged, and the check, run on that window
# alone, must fail there on that metal's minimum width (M2.W.1 on M2). A
# second copy gets an M4 wire 20 nm beside an SRAM pin, which the GDS holds
# only as the LEF pin that the check draws, and must fail on M4's 40 nm
# spacing (M4.S.2). Both windows of the unbroken GDS must pass.

set -u
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
gds=${DRC_GDS:-build/flow/taps6/6_final.gds}
tech=${DRC_TECH:-$(dirname "$gds")/klayout.lyt}
read -r -a folders <<< "${DRC_FOLDERS:-}"
work=${DRC_UNJUDGED_WORK:-build/signoff/drc_unjudged_bad}
check=("$python" flow/scripts/drc_unjudged.py --tech "$tech")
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
# Wire beside an SRAM pin
# ----------------------------------------------------------------------------

# The pin is the first signal pin, a square, in a window that no draw
# judged with room on its outer side: no routed M4 within 300 nm of the
# wire and no other pin or rail of the SRAM within 100 nm of it.
pin=$("$python" - "$gds" "$work/pin_wire.gds" "$tech" "$work/missing.txt" <<'PYTHON'
import math
import sys

import klayout.db as db

sys.path.insert(0, "flow/scripts")
import drc_unjudged  # noqa: E402

source, target, tech, missing = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
die = db.Region(top.begin_shapes_rec(layout.layer(235, 0))).bbox().to_dtype(layout.dbu)
pitch = (die.width() / math.ceil(die.width() / 10.0 - 1e-6), die.height() / math.ceil(die.height() / 10.0 - 1e-6))
um = lambda value: int(round(value / layout.dbu))

# Pins as the check draws them
macros = [layout.cell(name).cell_index() for name in drc_unjudged.fill_black_boxes(layout, top, tech)]
metal = layout.layer(40, 0)
shapes = top.begin_shapes_rec(metal)
shapes.unselect_cells(macros)
routed = db.Region(shapes)
shapes = top.begin_shapes_rec(metal)
shapes.unselect_all_cells()
shapes.select_cells(macros)
pins = db.Region(shapes)


def free_wire(windows):
    for x, y in windows:
        inner = db.DBox(x * pitch[0], y * pitch[1], (x + 1) * pitch[0], (y + 1) * pitch[1]).enlarged(-0.5, -0.5).to_itype(layout.dbu)
        for pin in pins.interacting(db.Region(inner)).each():
            box = pin.bbox()
            if box.width() != box.height():
                continue
            for wire in (db.Box(box.right + um(0.02), box.bottom, box.right + um(0.22), box.top),
                         db.Box(box.left - um(0.22), box.bottom, box.left - um(0.02), box.top)):
                if (routed.interacting(db.Region(wire.enlarged(um(0.3), um(0.3)))).is_empty()
                        and pins.interacting(db.Region(wire.enlarged(um(0.1), um(0.1)))).count() == 1):
                    return x, y, wire
    return None


windows = [[int(word) for word in line.split()[:2]] for line in open(missing) if line.strip() and not line.startswith("#")]
found = free_wire(windows)
if found:
    x, y, wire = found
    for index in macros:
        layout.cell(index).clear_shapes()
    top.shapes(metal).insert(wire)
    layout.write(target)
    print(x, y, f"{wire.left * layout.dbu:.3f}", f"{wire.bottom * layout.dbu:.3f}")
PYTHON
)
read -r pin_x pin_y pin_wire_x pin_wire_y <<< "$pin"
if [[ -z ${pin_wire_y:-} || ! -f $work/pin_wire.gds ]]; then
    echo "drc_unjudged_bad_input: no SRAM pin with room for a wire in the windows that no draw judged, or the copy could not be written"
    exit 1
fi
echo "window $pin_x $pin_y: M4 wire of 200 x 24 nm at $pin_wire_x, $pin_wire_y um, 20 nm from an SRAM pin"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

if "${check[@]}" "$gds" "${folders[@]}" --window "$x" "$y" --window "$pin_x" "$pin_y" --out "$work/good.txt" \
        > "$work/good.log" 2>&1 && grep -q "^drc_unjudged: PASS" "$work/good.log"; then
    echo "PASS  good  accepted: $(grep -m1 "^drc_unjudged: PASS" "$work/good.log")"
    passed=$((passed + 1))
else
    echo "FAIL  good  the unbroken windows were rejected, see $work/good.log"
    failed=$((failed + 1))
fi

expect_failure narrow_wire "^drc_unjudged: window $x $y: judged .*$metal\.W\.1 " \
    "${check[@]}" "$work/broken.gds" "${folders[@]}" --window "$x" "$y" --out "$work/narrow_wire.txt"

expect_failure sram_pin_spacing "^drc_unjudged: window $pin_x $pin_y: judged .*M4\.S\.2 " \
    "${check[@]}" "$work/pin_wire.gds" "${folders[@]}" --window "$pin_x" "$pin_y" --out "$work/sram_pin_spacing.txt"

expect_failure missing_gds "cannot run: .*missing" \
    "${check[@]}" "$work/no_such.gds" "${folders[@]}" --out "$work/missing_gds.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
