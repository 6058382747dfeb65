#!/usr/bin/env python3
# ============================================================================
# views_read_back.py  Reads every hand-off view back into its tool
# ============================================================================
"""Usage: views_read_back.py --views DIR --work DIR [--only KIND] [--file PATH ...]

OpenROAD reads the LEF with the kit's technology LEF and links both
netlists. OpenSTA reads each Liberty model, each SPEF against the logical
netlist at its corner and each SDC against the same netlist. KLayout opens
the GDS. A view fails when its session exits non-zero, prints no PASS line,
or logs any warning or error while the view itself is read. With --only and
--file, the named files are read as views of that kind instead.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
TOOLS = {"lef": "openroad", "netlist": "openroad", "liberty": "sta", "spef": "sta", "sdc": "sta"}
WARNING = re.compile(r"^\s*\[?(warning|error)\b", re.I)
SCRIPTS = Path(__file__).resolve().parent


def expected(views):
    found = [("gds", views / "txdsp.gds"), ("lef", views / "txdsp.lef"),
             ("netlist", views / "txdsp.v"), ("netlist", views / "txdsp_physical.v")]
    found += [("liberty", views / f"txdsp_{mode}_{corner}.lib") for mode in MODES for corner in CORNERS]
    found += [("spef", views / f"txdsp_{corner}.spef") for corner in CORNERS]
    found += [("sdc", views / f"txdsp_{mode}.sdc") for mode in MODES]
    return found


def corner_of(path):
    match = re.search(r"_(SS|TT|FF)\.", path.name)
    return match.group(1) if match else "SS"


def read_gds(path, work, log):
    """The GDS opens in KLayout, with one top cell named txdsp of the die's size."""
    facts = dict(line.split(None, 1) for line in (work / "facts.txt").read_text().splitlines() if line.strip())
    width, height = (float(value) for value in facts["die_um"].split())
    script = (
        "import sys, klayout.db as db\n"
        "layout = db.Layout()\n"
        "layout.read(sys.argv[1])\n"
        "tops = [cell.name for cell in layout.top_cells()]\n"
        "box = layout.top_cells()[0].dbbox() if tops else None\n"
        "print('tops', ' '.join(tops))\n"
        "print('box', box.width() if box else 0, box.height() if box else 0)\n"
    )
    python = os.environ.get("PYTHON_EXE", "python3")
    result = subprocess.run([python, "-c", script, str(path)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        return False, f"KLayout could not read it, see {log}"
    tops = re.search(r"^tops (.*)$", result.stdout, re.M).group(1).split()
    box = [float(value) for value in re.search(r"^box (\S+) (\S+)$", result.stdout, re.M).groups()]
    if tops != ["txdsp"]:
        return False, f"top cells {tops or 'none'}, txdsp expected"
    if box[0] > width + 0.001 or box[1] > height + 0.001 or box[0] < 0.99 * width or box[1] < 0.99 * height:
        return False, f"top cell spans {box[0]:.3f} x {box[1]:.3f} um, the die {width} x {height}"
    return True, f"top cell txdsp, {box[0]:.3f} x {box[1]:.3f} um"


def read_view(kind, path, work, environment):
    log = work / "read_back" / f"{path.name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    if not path.is_file():
        return False, f"{path} does not exist"
    if kind == "gds":
        return read_gds(path, work, log)

    variables = dict(environment, VIEWS_CHECK=kind, VIEWS_FILE=str(path), VIEWS_CORNER=corner_of(path),
                     VIEWS_CELLS="all" if path.name.endswith("_physical.v") else "logic")
    tool = TOOLS[kind]
    command = [tool, "-no_init", "-exit", str(SCRIPTS / "read_views.tcl")]
    if tool == "openroad":
        command[1:1] = ["-threads", "2"]
    try:
        result = subprocess.run(command, env=variables, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return False, "timed out"
    text = result.stdout + result.stderr
    log.write_text(text)

    lines = text.splitlines()
    begin = f"read_views: {kind} begin"
    end = f"read_views: {kind} end"
    verdict = next((line for line in lines if line.startswith(f"read_views {kind}: ")), None)
    if begin in lines and end in lines:
        inside = lines[lines.index(begin) + 1:lines.index(end)]
        warnings = [line.strip() for line in inside if WARNING.match(line)]
        if warnings:
            return False, f"{len(warnings)} warnings or errors while reading, first: {warnings[0]}"
    elif verdict is None or "FAIL" not in verdict:
        tail = next((line for line in reversed(lines) if line.strip()), "no output")
        return False, f"the view was not read through (exit {result.returncode}): {tail.strip()}"
    if verdict is None:
        return False, f"no verdict (exit {result.returncode}), see {log}"
    detail = verdict.split(": ", 1)[1]
    if result.returncode or not detail.startswith("PASS"):
        return False, re.sub(r"^FAIL \((.*)\)$", r"\1", detail)
    return True, re.sub(r"^PASS \((.*)\)$", r"\1", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--only", choices=["gds", *TOOLS])
    parser.add_argument("--file", nargs="*", type=Path, default=[])
    options = parser.parse_args()

    if options.file and not options.only:
        sys.exit("views_read_back: --file needs --only")
    views = options.views
    work = options.work
    if options.file:
        checks = [(options.only, path) for path in options.file]
    else:
        checks = [(kind, path) for kind, path in expected(views) if options.only in (None, kind)]

    environment = dict(os.environ,
                       VIEWS_FACTS=str(work / "facts.txt"),
                       VIEWS_PINS=str(views / "txdsp_pins.csv"),
                       VIEWS_NETLIST=str(views / "txdsp.v"),
                       VIEWS_LIBRARIES=str(work / "libraries.tcl"))
    for name in ("VIEWS_FACTS", "VIEWS_PINS", "VIEWS_NETLIST", "VIEWS_LIBRARIES"):
        if not Path(environment[name]).is_file():
            sys.exit(f"views_read_back: {environment[name]} is missing, write the views first")
    if "FLOW_PLATFORM_TCL" not in environment:
        sys.exit("views_read_back: FLOW_PLATFORM_TCL is not set")

    failed = 0
    for kind, path in checks:
        passed, detail = read_view(kind, path, work, environment)
        print(f"views {kind:<8} {path.name:<24} {'PASS' if passed else 'FAIL'}  {detail}", flush=True)
        failed += not passed
    if not checks:
        sys.exit("views_read_back: nothing to read")
    print(f"views read-back: {len(checks) - failed} of {len(checks)} read")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
