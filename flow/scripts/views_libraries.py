#!/usr/bin/env python3
# ============================================================================
# views_libraries.py  Liberty lists per corner for the view sessions
# ============================================================================
"""Usage: views_libraries.py --platform PLATFORM.tcl --out LIBRARIES.tcl --copies DIR

Writes view_libraries(SS), (TT) and (FF) from the platform's libs_ss, libs_tt
and libs_ff. The clock gate's falling arc carries a condition on ENA and SE,
and OpenSTA then passes no rising edge through a gate whose SE is held at 1,
as scan_en is in shift mode. signoff removes that condition from its own copy
of the Liberty, so the views are timed from copies mended the same way.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"SS": "libs_ss", "TT": "libs_tt", "FF": "libs_ff"}
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def platform_lists(path):
    text = Path(path).read_text()
    lists = {}
    for corner, name in CORNERS.items():
        found = re.search(rf"^set\s+{name}\s+\[list\s+(.*?)\]", text, flags=re.M | re.S)
        if not found:
            sys.exit(f"views_libraries: {path} has no {name}")
        files = [word for word in found.group(1).split() if word != "\\"]
        if not files:
            sys.exit(f"views_libraries: {name} in {path} is empty")
        lists[corner] = files
    return lists


def timer_view(path, copies):
    source = Path(path)
    if not source.is_file():
        sys.exit(f"views_libraries: {source} does not exist")
    if source.suffix != ".lib":
        return source, False
    text = source.read_text(errors="replace")
    mended, count = GATE_CONDITION.subn(r"\1", text)
    if not count:
        return source, False
    copy = Path(copies) / source.name
    copy.write_text(mended)
    return copy, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copies", required=True)
    options = parser.parse_args()

    Path(options.copies).mkdir(parents=True, exist_ok=True)
    lines = ["# Liberty of each corner for the view sessions, written by views_libraries.py", ""]
    for corner, files in platform_lists(options.platform).items():
        views = []
        mended = 0
        for path in files:
            view, changed = timer_view(path, options.copies)
            views.append(str(view))
            mended += changed
        if not mended:
            sys.exit(f"views_libraries: no clock gate arc found to mend at {corner}")
        lines.append(f"set view_libraries({corner}) [list \\\n    " + " \\\n    ".join(views) + "]")
        print(f"views_libraries: {corner} {len(views)} files, {mended} with the clock gate arc mended")
    Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
