#!/usr/bin/env python3
# ============================================================================
# drc_unjudged.py  The flow's DRC deck on windows no draw judged
# ============================================================================
"""Usage (with the klayout module):
  $PYTHON_EXE flow/scripts/drc_unjudged.py GDS RUN_DRC_FOLDER... --out FILE
      [--work DIR] [--tech LYT] [--window X Y]... [--jobs N] [--timeout SECONDS]
      [--halo UM]
"""

import argparse
import collections
import concurrent.futures
import glob
import html
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

# Every rule but latch-up reaches at most 2 um (the M8 and M9 maximum
# width), so a window clipped 4 um wider keeps its own markers. Latch-up
# (ACTIVE.LUP.1) sizes devices by 30 um and merges them, and its run time
# grows with the square of the clip's area (1 s on a 17 um square of cells,
# 18 s on a 34 um one). A clip can only add its markers, since it removes
# taps, so a window whose clip holds no tap fails on it and must be judged
# again with a wider halo (--halo); a marker that a wider clip clears was
# not in the layout.
HALO_UM = 4.0
MAX_JOBS = 3
ORIENTATION = re.compile(r"[rm]\d+")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Windows that the draws judged
# ----------------------------------------------------------------------------

def drc_check(folder):
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        return json.load(open(path))["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no drc check to read ({error})")


def note(check, pattern, folder):
    found = [match for match in (re.search(pattern, text) for text in check.get("notes", [])) if match]
    if len(found) != 1:
        raise CheckError(f"{folder}: the drc check has no note '{pattern}'")
    return [int(group) for group in found[0].groups()]


def drawn_windows(folders):
    grid = pitch = None
    drawn = set()
    for folder in folders:
        cells = set()
        try:
            for path in drc_windows.window_files(folder):
                cell, size, step = drc_windows.read_window(path)
                if grid is None:
                    grid, pitch = size, step
                elif size != grid:
                    raise CheckError(f"{path}: die of {size} windows, not {grid}")
                if not (0 <= cell[0] < grid[0] and 0 <= cell[1] < grid[1]):
                    raise CheckError(f"{path}: grid cell {cell} lies off the die")
                cells.add(cell)
        except drc_windows.WindowError as error:
            raise CheckError(str(error))
        stated = note(drc_check(folder), r"the deck ran on (\d+) of the die's (\d+) windows", folder)
        if stated != [len(cells), grid[0] * grid[1]]:
            raise CheckError(f"{folder}: {len(cells)} windows of {grid[0] * grid[1]} read, "
                             f"but the report states {stated[0]} of {stated[1]}")
        drawn |= cells
    return grid, pitch, drawn


def die_of(layout, top):
    index = layout.find_layer(drc_windows.BOUNDARY_LAYER, 0)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        raise CheckError(f"no die boundary (layer {drc_windows.BOUNDARY_LAYER}) in the GDS")
    return region.bbox().to_dtype(layout.dbu)


# ----------------------------------------------------------------------------
# What sign-off reported
# ----------------------------------------------------------------------------

def stock_rules(folders):
    """The rules that the draws reported as stock. Each run's report.json
    counts the stock markers and their rules in a note of the drc check,
    and its violations.txt lists every marker by rule, so the stock rules
    are those listed there less the rules that the check failed on."""
    stock = set()
    for folder in folders:
        check = drc_check(folder)
        try:
            listed = collections.Counter(line.split()[0] for line in open(os.path.join(folder, "violations.txt")) if line.strip())
        except OSError as error:
            raise CheckError(str(error))
        judged = {item["name"].split("/", 1)[1] for item in check.get("items", [])
                  if item.get("name", "").startswith("rule/") and item.get("status") != "pass"}
        markers_stated, rules_stated = note(check, r"(\d+) markers lie in (\d+) rules that stock blocks break", folder)
        found = {rule: count for rule, count in listed.items() if rule not in judged}
        if (len(found), sum(found.values())) != (rules_stated, markers_stated):
            raise CheckError(f"{folder}: violations.txt holds {sum(found.values())} markers in {len(found)} rules "
                             f"outside the failed ones, but the report states {markers_stated} in {rules_stated}")
        stock |= set(found)
    if not stock:
        raise CheckError("no stock rule in the draws' reports")
    return stock


def deck_command(folders, deck, work):
    """The command line with which sign-off ran its deck on a window, with
    {gds} and {report} for that window's files. Sign-off runs a copy of the
    flow's deck, flat and on one thread, and records it beside the windows."""
    recorded = sorted(glob.glob(os.path.join(folders[0], "window*.log.cmd")))
    if not recorded:
        raise CheckError(f"{folders[0]}: no window*.log.cmd to show how sign-off ran the deck")
    try:
        text = open(recorded[0]).read().strip()
        parts = [shlex.split(part) for part in text.split("&&")]
    except ValueError as error:
        raise CheckError(f"{recorded[0]}: unreadable ({error})")
    words = parts[-1]

    # A folder that was moved after its run still names the old one.
    if len(parts) == 2 and len(parts[0]) == 2 and parts[0][0] == "cd":
        words = [word.replace(parts[0][1], os.path.abspath(folders[0])) for word in words]
    window = os.path.abspath(recorded[0])[:-len(".log.cmd")]
    if "-r" not in words or words.index("-r") + 1 >= len(words) or not any(window + ".gds" in word for word in words):
        raise CheckError(f"{recorded[0]}: no deck and window in {text}")

    # Same rules as the flow's deck
    copy = words[words.index("-r") + 1]
    if not os.path.exists(deck):
        raise CheckError(f"{deck} is missing")
    try:
        flow_rules = [line.strip() for line in html.unescape(open(deck).read()).splitlines() if ".output(" in line]
        run_rules = [line.strip() for line in open(copy).read().splitlines() if ".output(" in line]
    except OSError as error:
        raise CheckError(str(error))
    if not flow_rules or flow_rules != run_rules:
        raise CheckError(f"{copy} does not hold the rules of {deck}")
    local = os.path.join(work, "deck.drc")
    shutil.copyfile(copy, local)

    if shutil.which(words[0]) is None:
        raise CheckError(f"{words[0]} is not on the path")
    command = [word.replace(copy, local).replace(window + ".gds", "{gds}").replace(window + ".lyrdb", "{report}") for word in words]
    finished = [line for line in open(window + ".log").read().splitlines() if line.strip()][-1:]
    return command, finished


# ----------------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------------

def fill_black_boxes(layout, top, tech):
    """Draw each empty cell of the GDS, the fakeram macros, as its LEF pins.
    Sign-off's windows carry these macros as their LEF pins on the metal's
    drawing layer (M4 on 40/0) and leave out their obstructions, so the
    clips do the same. The LEF files and the layer map are those of the
    technology file that the flow streamed the GDS with."""
    names = {layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()}
    if not names:
        return collections.Counter()
    if not os.path.exists(tech):
        raise CheckError(f"{tech} is missing")
    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_pins_suffix = ""
    config.lef_pins_datatype = 0
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_cell_outlines = False

    filled = collections.Counter()
    for name in config.lef_files:
        path = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(tech)), name))
        library = db.Layout()
        try:
            library.read(path, options)
        except RuntimeError as error:
            raise CheckError(f"{path}: unreadable ({error})")
        for macro in library.each_cell():
            if macro.name not in names or macro.name in filled:
                continue
            cell = layout.cell(macro.name)
            for index in library.layer_indexes():
                info = library.get_info(index)
                if macro.shapes(index).is_empty():
                    continue
                if info.layer < 0:
                    raise CheckError(f"{path}: {macro.name} has shapes on LEF layer {info.name}, which {tech} does not map")
                cell.shapes(layout.layer(info.layer, info.datatype)).insert(macro.shapes(index), db.ICplxTrans(library.dbu / layout.dbu))
                filled[macro.name] += macro.shapes(index).size()
            if not filled[macro.name]:
                raise CheckError(f"{path}: {macro.name} has no pin shape")
    missing = sorted(names - set(filled))
    if missing:
        raise CheckError(f"empty cells {' '.join(missing)} have no LEF macro in {tech}")
    return filled


def black_box_markers(layout, top, names, command, finished, work, timeout):
    """The markers that the black boxes' pins raise on their own, from the
    deck on them alone. Sign-off's windows raise such markers (M4.W.5 on
    unwired pins, M4.S.2 to M4.S.4 from pins to the ends of the macros' M4
    rails) and its report leaves them out, so they are counted apart here.
    Its report also leaves out some M4 markers at pins that routed metal
    takes part in (two M4.S.4 at a pin corner on run r20); these stay
    stock or judged here."""
    name = os.path.join(work, "black_boxes")
    alone = db.Layout()
    alone.dbu = layout.dbu
    cell = alone.create_cell(top.name)
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells([layout.cell(box).cell_index() for box in names])
        cell.shapes(alone.layer(layout.get_info(index))).insert(shapes)
    alone.write(name + ".gds")
    error, seconds = run_deck(command, finished, name + ".gds", name + ".lyrdb", name + ".log", timeout)
    if error is not None:
        raise CheckError(f"black boxes alone: {error}")
    return {marker_key(rule, box, layout.dbu) for rule, box in markers(name + ".lyrdb", name + ".gds")}, seconds


def marker_key(rule, box, dbu):
    return rule, str(box.to_itype(dbu))


# ----------------------------------------------------------------------------
# One window
# ----------------------------------------------------------------------------

def write_clip(layout, top, box, path):
    clip = db.Layout()
    clip.dbu = layout.dbu
    for index in layout.layer_indexes():
        clip.insert_layer_at(index, layout.get_info(index))
    clip.cell(layout.clip_into(top.cell_index(), clip, box.to_itype(layout.dbu))).name = top.name
    clip.write(path)


def run_deck(command, finished, clip, report, log, timeout):
    words = [word.replace("{gds}", clip).replace("{report}", report) for word in command]
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, cwd=os.path.dirname(log),
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return f"the deck timed out after {timeout} s, see {log}", time.time() - start
    except OSError as error:
        return f"the deck could not start: {error}", time.time() - start
    if status != 0:
        return f"the deck exited {status}, see {log}", time.time() - start
    if finished != [line for line in open(log).read().splitlines() if line.strip()][-1:] or not os.path.exists(report):
        return f"the deck did not finish, see {log}", time.time() - start
    return None, time.time() - start


def rule_name(category):
    """The rule as sign-off names it. M1.S.2 is output under a blank name,
    and the LIG spacing rules from LIG.LISD.S.6 on and the via AUX.1 rules
    lack the comma between name and description, so that their name holds
    both, with the rule written twice before the colon."""
    name = category.name()
    if name.strip() and " : " not in name:
        return name.strip()
    text = (name if " : " in name else category.description or "").split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    if not text or " " in text:
        raise CheckError(f"no rule name in the deck's category '{name}'")
    return text


def item_box(item, rule):
    box = db.DBox()
    for value in item.each_value():
        for kind, shape in (("box", value.is_box), ("polygon", value.is_polygon), ("edge_pair", value.is_edge_pair),
                            ("edge", value.is_edge), ("path", value.is_path)):
            if shape():
                box += getattr(value, kind)().bbox()
    if box.empty():
        raise CheckError(f"a marker of {rule} has no shape")
    return box


def markers(report, clip):
    """Each marker of the report as (rule, box in the clip's top cell). The
    deck reports some markers in the cell that holds them (a via array's),
    once for all instances of that cell in one orientation, the cell's
    variant, so they are placed here at each such instance."""
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cells()[0]
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CheckError(f"{report}: unreadable ({error})")
    if database.top_cell_name != top.name or not list(database.each_category()):
        raise CheckError(f"{report}: not a report of the deck on {top.name}")

    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    for cell in cells.values():
        if cell.variant() and not ORIENTATION.fullmatch(cell.variant()):
            raise CheckError(f"{report}: cell {cell.qname()} has a variant that is not an orientation")
        if cell.name() != top.name and not layout.has_cell(cell.name()):
            raise CheckError(f"{report}: cell {cell.name()} is not in {clip}")
    names = {cell.name() for cell in cells.values() if cell.name() != top.name}
    places = collections.defaultdict(list)
    if names:
        instances = top.begin_instances_rec()
        instances.targets = [layout.cell(name).cell_index() for name in names]
        while not instances.at_end():
            places[instances.inst_cell().name].append(instances.dtrans() * instances.inst_dtrans())
            instances.next()

    found = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        cell = cells[item.cell_id()]
        box = item_box(item, rule)
        if cell.name() == top.name:
            found.append((rule, box))
            continue
        for trans in places[cell.name()]:
            if not cell.variant() or trans.to_s().split()[0] == cell.variant():
                found.append((rule, trans * box))
    return found


def judge(window, found, stock, own, dbu):
    judged = collections.Counter()
    counted = collections.Counter()
    black_box = collections.Counter()
    for rule, box in found:
        if not box.touches(window):
            continue
        if marker_key(rule, box, dbu) in own:
            black_box[rule] += 1
        elif rule in stock:
            counted[rule] += 1
        else:
            judged[rule] += 1
    return judged, counted, black_box


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def by_rule(counts):
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))


def write_table(path, gds, folders, stock, black_boxes, rows):
    with open(path, "w") as handle:
        handle.write("# generated by flow/scripts/drc_unjudged.py: the flow's deck on windows that no draw judged\n")
        handle.write(f"# gds {gds}\n")
        handle.write(f"# draws {' '.join(folders)}\n")
        handle.write(f"# stock rules, as the draws reported them: {' '.join(sorted(stock))}\n")
        handle.write(f"# black boxes, drawn as their LEF pins: {black_boxes}\n")
        handle.write(f"# {'x':>3} {'y':>3} {'x_um':>7} {'y_um':>7} {'judged':>7} {'stock':>7} {'macro':>7}  markers by rule\n")
        for row in rows:
            (x, y), corner, result = row["window"], row["corner"], row["result"]
            if isinstance(result, str):
                handle.write(f"  {x:3d} {y:3d} {corner[0]:7.1f} {corner[1]:7.1f} {'-':>7} {'-':>7} {'-':>7}  cannot run: {result}\n")
                continue
            judged, counted, black_box = result
            text = "; ".join(part for part in (f"judged {by_rule(judged)}" if judged else "",
                                               f"stock {by_rule(counted)}" if counted else "",
                                               f"macro {by_rule(black_box)}" if black_box else "") if part)
            handle.write(f"  {x:3d} {y:3d} {corner[0]:7.1f} {corner[1]:7.1f} {sum(judged.values()):7d} "
                         f"{sum(counted.values()):7d} {sum(black_box.values()):7d}  {text or 'none'}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("gds")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work")
    parser.add_argument("--tech")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "$FLOW_HOME"), "platforms", "asap7", "drc", "asap7.lydrc"))
    parser.add_argument("--window", nargs=2, type=int, action="append", metavar=("X", "Y"))
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--halo", type=float, default=HALO_UM)
    args = parser.parse_args()
    work = os.path.abspath(args.work or os.path.splitext(args.out)[0])
    tech = args.tech or os.path.join(os.path.dirname(os.path.abspath(args.gds)), "klayout.lyt")
    start = time.time()

    try:
        for path in [args.gds] + args.folders:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")
        if not 1 <= args.jobs <= MAX_JOBS:
            raise CheckError(f"--jobs {args.jobs}: at most {MAX_JOBS} windows run at a time")
        grid, pitch, drawn = drawn_windows(args.folders)
        stock = stock_rules(args.folders)
        os.makedirs(work, exist_ok=True)
        command, finished = deck_command(args.folders, args.deck, work)

        layout = db.Layout()
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            raise CheckError(f"{args.gds}: {len(layout.top_cells())} top cells")
        top = layout.top_cells()[0]
        die = die_of(layout, top)
        size = (int(math.ceil(die.width() / drc_windows.GRID_UM - 1e-6)), int(math.ceil(die.height() / drc_windows.GRID_UM - 1e-6)))
        if die.left != 0 or die.bottom != 0 or size != grid:
            raise CheckError(f"{args.gds}: die {die} is not the one the draws cut into {grid[0]} x {grid[1]} windows")

        undrawn = [(x, y) for x in range(grid[0]) for y in range(grid[1]) if (x, y) not in drawn]
        windows = [tuple(window) for window in args.window] if args.window else undrawn
        for x, y in windows:
            if not (0 <= x < grid[0] and 0 <= y < grid[1]):
                raise CheckError(f"window {x} {y} lies off the die")
        if not windows:
            print(f"drc_unjudged: PASS, the draws judged all {grid[0] * grid[1]} windows, none is left to judge")
            return 0

        # Black boxes as their LEF pins
        filled = fill_black_boxes(layout, top, tech)
        own = set()
        black_boxes = "none"
        if filled:
            own, seconds = black_box_markers(layout, top, list(filled), command, finished, work, args.timeout)
            alone = collections.Counter(rule for rule, _ in own)
            black_boxes = f"{by_rule(filled)} pin shapes, raising alone {by_rule(alone) or 'no marker'}"
            print(f"drc_unjudged: black boxes {black_boxes} ({seconds:.0f} s)", flush=True)
    except CheckError as error:
        print(f"drc_unjudged: FAIL, cannot run: {error}")
        return 1

    # Clip every window
    rows = []
    for x, y in windows:
        window = db.DBox(x * pitch[0], y * pitch[1], (x + 1) * pitch[0], (y + 1) * pitch[1])
        name = os.path.join(work, f"window_{x}_{y}")
        write_clip(layout, top, window.enlarged(args.halo, args.halo) & die, name + ".gds")
        rows.append({"window": (x, y), "corner": (window.left, window.bottom), "box": window, "name": name})

    # Run the deck
    print(f"drc_unjudged: {len(rows)} windows, {len(undrawn)} of {grid[0] * grid[1]} judged by no draw, "
          f"{args.jobs} at a time", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {pool.submit(run_deck, command, finished, row["name"] + ".gds", row["name"] + ".lyrdb", row["name"] + ".log", args.timeout): row
                for row in rows}
        for done in concurrent.futures.as_completed(runs):
            row = runs[done]
            error, seconds = done.result()
            if error is None:
                try:
                    row["result"] = judge(row["box"], markers(row["name"] + ".lyrdb", row["name"] + ".gds"), stock, own, layout.dbu)
                except CheckError as failure:
                    error = str(failure)
            if error is not None:
                row["result"] = error
            state = error or (f"{sum(row['result'][0].values())} judged, {sum(row['result'][1].values())} stock, "
                              f"{sum(row['result'][2].values())} macro markers")
            print(f"drc_unjudged: window {row['window'][0]} {row['window'][1]}: {state}, {seconds:.0f} s", flush=True)

    # Verdict
    write_table(args.out, args.gds, args.folders, stock, black_boxes, rows)
    failed = [row for row in rows if isinstance(row["result"], str)]
    judged = [row for row in rows if not isinstance(row["result"], str) and row["result"][0]]
    stock_total = collections.Counter()
    black_box_total = collections.Counter()
    for row in rows:
        if not isinstance(row["result"], str):
            stock_total.update(row["result"][1])
            black_box_total.update(row["result"][2])
    minutes = (time.time() - start) / 60
    for row in judged:
        print(f"drc_unjudged: window {row['window'][0]} {row['window'][1]}: judged {by_rule(row['result'][0])}")
    if failed or judged:
        parts = []
        if judged:
            parts.append(f"{sum(sum(row['result'][0].values()) for row in judged)} judged markers in {len(judged)}")
        if failed:
            parts.append(f"{len(failed)} that could not be judged")
        print(f"drc_unjudged: FAIL, {' and '.join(parts)} of {len(rows)} windows (table {args.out}, {minutes:.0f} min)")
        return 1
    print(f"drc_unjudged: PASS, {len(rows)} windows, 0 judged markers, {sum(stock_total.values())} stock markers "
          f"in {len(stock_total)} rules, {sum(black_box_total.values())} markers of the black boxes' own pins "
          f"(table {args.out}, {minutes:.0f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
