#!/usr/bin/env python3
# ============================================================================
# unit_picture.py  Placement picture coloured by unit
# ============================================================================
"""Usage: openroad -python -no_init -threads 1 unit_picture.py DESIGN.odb OUT.png [WIDTH HEIGHT]

Draws the die and core outlines, the SRAMs, the placed standard cells
coloured by their top-level unit, and the pins as marks on their edges,
with a legend. Fillers, taps and end caps are not drawn.
"""

import re
import sys
import textwrap
from collections import Counter, defaultdict, deque
from pathlib import Path

import odb
import klayout.db as kdb
import klayout.lay as lay

# ------------------------------------------------------------------ colours
# Units take Paul Tol's muted scheme and pin groups the Okabe-Ito one, both
# chosen to stay apart for the common forms of colour blindness.
UNITS = [
    ("u_ffe",                         r"u_ffe",                           0x88CCEE),
    ("u_precoder",                    r"u_precoder",                      0xCC6677),
    ("u_tables",                      r"u_tables",                        0xDDCC77),
    ("u_history",                     r"u_history",                       0x117733),
    ("u_adapt",                       r"u_adapt",                         0xAA4499),
    ("u_accum",                       r"u_accum",                         0x882255),
    ("u_capture",                     r"u_capture",                       0x44AA99),
    ("u_regs",                        r"u_regs",                          0x999933),
    ("u_link_*, u_fifo_*, u_tx_port", r"u_link_(rx|tx|port)|u_fifo_\w+|u_tx_port", 0x332288),
]
OTHER = ("top level and resets", 0xEE8866)
NEUTRALS = [
    ("clock tree",              0x000000),
    ("port buffers",            0x666666),
    ("repair and hold buffers", 0xBBBBBB),
]
PIN_GROUPS = [
    ("pcs_",           r"pcs_",              0x0072B2),
    ("dac_",           r"dac_",              0xD55E00),
    ("scan_",          r"scan_",             0xCC79A7),
    ("clocks, resets", r".*(_clk|_rst_n)$",  0x000000),
    ("link_",          r"link_",             0x009E73),
    ("other",          r"",                  0x999999),
]
TEXT_COLOUR  = 0x222222
MACRO_COLOUR = 0x555555
CORE_COLOUR  = 0x888888

# Tool-made instances are told apart by name. CTS calls its buffers clkbuf_*
# and clkload*, cts.tcl adds sram_clkbuf_*, buffer_ports makes input* and
# output*, and the resizer numbers the rest (place12, hold7, wire3).
CLOCK_TREE  = re.compile(r"(sram_)?clk(buf|load|inv)")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
REPAIR      = re.compile(r"[a-z_]+\d+$")
NOT_DRAWN   = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")

# ------------------------------------------------------------------ sizes
# In pixels of the picture. Font 2 advances about 0.86 of its size a letter.
TEXT_PX    = 12
MARK_PX    = 8
LEGEND_W   = 250
MARGIN_PX  = 12
ADVANCE    = 0.86


def category(name):
    # CTS buffers carry the clock net's name, which can hold a hierarchy.
    if CLOCK_TREE.match(name):
        return "clock tree"
    if re.search(r"[./]", name):
        return None
    if PORT_BUFFER.match(name):
        return "port buffers"
    if REPAIR.match(name) and not name.startswith("scan_out_"):
        return "repair and hold buffers"
    return None


def unit_of_prefix(prefix):
    for label, pattern, _ in UNITS:
        if re.fullmatch(pattern, prefix):
            return label
    return OTHER[0]


def infer_units(block, cells):
    """Unit of each cell by instance id, and the name prefix of named cells.

    Synthesis keeps hierarchical names on flops, clock gates and SRAM
    wrappers only, and calls the other logic _NNN_. Such a cell takes the
    unit of the nearest named cell in its fanout, so logic belongs to the
    registers it feeds, else that of the nearest one in its fanin. Buffers
    from the tools pass the unit on but keep their own colour.
    """
    ids = {inst.getId() for inst in cells}
    fanin, fanout = defaultdict(list), defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        drivers, loads = [], []
        for iterm in net.getITerms():
            identity = iterm.getInst().getId()
            if identity not in ids:
                continue
            if iterm.isOutputSignal():
                drivers.append(identity)
            elif iterm.isInputSignal():
                loads.append(identity)
        for load in loads:
            fanin[load].extend(drivers)
        for driver in drivers:
            fanout[driver].extend(loads)

    units, prefixes = {}, {}
    for inst in cells:
        parts = re.split(r"[./]", inst.getName(), maxsplit=1)
        if len(parts) == 2 and category(inst.getName()) is None:
            prefix = parts[0].lstrip("\\")
            units[inst.getId()] = unit_of_prefix(prefix)
            prefixes[inst.getId()] = prefix

    for graph in (fanin, fanout):
        queue = deque(units)
        while queue:
            identity = queue.popleft()
            for neighbour in graph[identity]:
                if neighbour not in units:
                    units[neighbour] = units[identity]
                    queue.append(neighbour)
    return units, prefixes


def pin_group(name):
    return next(label for label, pattern, _ in PIN_GROUPS if re.match(pattern, name))


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    odb_path, png_path = Path(sys.argv[1]), Path(sys.argv[2])
    width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (1200, 700)
    if not odb_path.is_file():
        sys.exit(f"unit_picture: no database {odb_path}")

    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    die_x0, die_y0 = die.xMin() / dbu, die.yMin() / dbu
    die_x1, die_y1 = die.xMax() / dbu, die.yMax() / dbu

    # ------------------------------------------------------------------ scale
    # The die fills the width left of the legend and is centred in height.
    scale = min((width - LEGEND_W - 2 * MARGIN_PX) / (die_x1 - die_x0),
                (height - 10 * TEXT_PX) / (die_y1 - die_y0))
    px = 1.0 / scale
    left = die_x0 - MARGIN_PX * px
    bottom = (die_y0 + die_y1) / 2 - height * px / 2
    view_box = kdb.DBox(left, bottom, left + width * px, bottom + height * px)

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers, styles = {}, {}

    # Layers are drawn in the order they are made.
    def layer(key, colour=None, pattern=0, frame=None, line=1):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
            styles[key] = (len(layers), colour, pattern, colour if frame is None else frame, line)
        return top.shapes(layers[key])

    texts = []

    def text(string, x, y, size, halign=kdb.HAlign.HAlignLeft, valign=kdb.VAlign.VAlignBottom, rotate=False):
        label = kdb.DText(string, kdb.DTrans(kdb.DTrans.R90 if rotate else kdb.DTrans.R0, kdb.DVector(x, y)))
        label.size = size * px
        label.halign, label.valign = halign, valign
        texts.append(label)

    # ------------------------------------------------------------------ cells
    for label, _, colour in UNITS:
        layer(label, colour)
    layer(OTHER[0], OTHER[1])
    for label, colour in NEUTRALS:
        layer(label, colour)

    cells, macros = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif not (master.isFiller() or master.getType() in NOT_DRAWN or inst.isPhysicalOnly()):
            cells.append(inst)
    units, named = infer_units(block, cells)

    counts, by_net, prefixes = Counter(), Counter(), defaultdict(Counter)
    unplaced = 0
    for inst in cells:
        if not inst.isPlaced():
            unplaced += 1
            continue
        identity = inst.getId()
        key = category(inst.getName()) or units.get(identity, OTHER[0])
        counts[key] += 1
        if identity in named:
            prefixes[key][named[identity]] += 1
        else:
            by_net[key] += 1
        box = inst.getBBox()
        layer(key).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # ------------------------------------------------------------------ macros
    # Each SRAM is hatched and outlined, with its unit and instance on a
    # plate, turned upright in a tall SRAM. The u_ prefixes are left off
    # there, so that the names fit at a legible size.
    macro_shapes = layer("SRAM", MACRO_COLOUR, pattern=9, frame=TEXT_COLOUR, line=2)
    plates = layer("plate", 0xFFFFFF, frame=0x999999)
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        macro_shapes.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        lines = [part.removeprefix("u_") for part in re.split(r"[./]", inst.getName()) if part != "u_macro"]
        across, along = sorted((box.getDX() / dbu * scale, box.getDY() / dbu * scale))
        upright = box.getDY() > box.getDX()
        size = min(TEXT_PX, (along - 8) / (ADVANCE * max(map(len, lines))), (across - 6) / (1.4 * len(lines)))
        plate_along = ADVANCE * size * max(map(len, lines)) + 6
        plate_across = 1.4 * size * len(lines) + 2
        centre_x = (box.xMin() + box.xMax()) / 2 / dbu
        centre_y = (box.yMin() + box.yMax()) / 2 / dbu
        plate_x, plate_y = (plate_across, plate_along) if upright else (plate_along, plate_across)
        plates.insert(kdb.DBox(centre_x - plate_x / 2 * px, centre_y - plate_y / 2 * px,
                               centre_x + plate_x / 2 * px, centre_y + plate_y / 2 * px))
        for row, line in enumerate(lines):
            offset = (row - (len(lines) - 1) / 2) * 1.4 * size * px
            x, y = (centre_x + offset, centre_y) if upright else (centre_x, centre_y - offset)
            text(line, x, y, size, kdb.HAlign.HAlignCenter, kdb.VAlign.VAlignCenter, upright)

    # ------------------------------------------------------------------ pins
    # Each pin is a mark outside its edge. A group is labelled once per edge
    # and per cluster, clocks and resets one row further out on a leader.
    sides = defaultdict(list)
    for bterm in block.getBTerms():
        box = bterm.getBBox()
        if bterm.getSigType() in ("POWER", "GROUND") or box.xMin() > box.xMax():
            continue
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        distances = {"south": y - die_y0, "north": die_y1 - y, "west": x - die_x0, "east": die_x1 - x}
        side = min(distances, key=distances.get)
        sides[side].append((x if side in ("south", "north") else y, pin_group(bterm.getName()), bterm.getName()))

    colours = {label: colour for label, _, colour in PIN_GROUPS}
    mark, half = MARK_PX * px, 0.6 * px
    outward = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}
    edge = {"south": die_y0, "north": die_y1, "west": die_x0, "east": die_x1}
    pin_count = 0
    for side, pins in sorted(sides.items()):
        pins.sort()
        pin_count += len(pins)
        dx, dy = outward[side]

        def at(along, distance):
            if dy:
                return along, edge[side] + dy * distance
            return edge[side] + dx * distance, along

        for along, group, _ in pins:
            x0, y0 = at(along - half, 0)
            x1, y1 = at(along + half, mark)
            layer("pin " + group, colours[group]).insert(kdb.DBox(x0, y0, x1, y1))

        # clusters: same group, no more than 10 um apart along the edge
        clusters = []
        for along, group, name in pins:
            open_cluster = next((cluster for cluster in reversed(clusters) if cluster[0] == group), None)
            joins = open_cluster is not None and along - open_cluster[2] <= 10.0
            if group == "clocks, resets":
                joins = joins and clusters[-1] is open_cluster
            if joins:
                open_cluster[2] = along
                open_cluster[3].append(name)
            else:
                clusters.append([group, along, along, [name]])

        leaders = [(start + end) / 2 for group, start, end, _ in clusters if group == "clocks, resets"]
        for group, start, end, names in clusters:
            middle = (start + end) / 2
            if group == "clocks, resets":
                string = ", ".join(names) if len(names) <= 3 else f"{group} ({len(names)})"
                distance = (MARK_PX + 5 + 1.6 * TEXT_PX) * px
                x0, y0 = at(middle - 0.5 * px, mark)
                x1, y1 = at(middle + 0.5 * px, distance - 2 * px)
                layer("leader", TEXT_COLOUR).insert(kdb.DBox(x0, y0, x1, y1))
            else:
                string = f"{group} ({len(names)})"
                distance = (MARK_PX + 3) * px
                # A label along a horizontal edge steps aside from the leaders.
                half_text = (ADVANCE * TEXT_PX * len(string) / 2 + 4) * px
                for leader in leaders if dy else []:
                    if abs(middle - leader) < half_text:
                        middle = leader - half_text if middle < leader else leader + half_text
            x, y = at(middle, distance)
            halign = {"west": kdb.HAlign.HAlignRight, "east": kdb.HAlign.HAlignLeft}.get(side, kdb.HAlign.HAlignCenter)
            valign = {"south": kdb.VAlign.VAlignTop, "north": kdb.VAlign.VAlignBottom}.get(side, kdb.VAlign.VAlignCenter)
            text(string, x, y, TEXT_PX, halign, valign)

    # ------------------------------------------------------------------ outlines
    outline = {"die outline": (0x000000, 2), "core outline": (CORE_COLOUR, 1)}
    for key, area in (("core outline", core), ("die outline", die)):
        layer(key, outline[key][0], pattern=1, line=outline[key][1]).insert(
            kdb.Box(area.xMin(), area.yMin(), area.xMax(), area.yMax()))

    # ------------------------------------------------------------------ legend
    x = die_x1 + 2 * MARGIN_PX * px
    y = die_y1 + 3 * TEXT_PX * px
    step = 1.5 * TEXT_PX * px
    swatch = 0.9 * TEXT_PX * px
    columns = int((width - (x - left) * scale - TEXT_PX - MARGIN_PX) / (ADVANCE * TEXT_PX))
    text(odb_path.name, x, y, TEXT_PX + 1, valign=kdb.VAlign.VAlignCenter)
    y -= 1.2 * step
    text(f"die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um", x, y, TEXT_PX - 1, valign=kdb.VAlign.VAlignCenter)
    y -= 1.6 * step

    cell_keys = [label for label, _, _ in UNITS] + [OTHER[0]] + [label for label, _ in NEUTRALS]
    entries = [(key, f"{key} ({counts[key]:,})") for key in cell_keys if counts[key]]
    if macros:
        entries.append(("SRAM", f"SRAM ({len(macros)})"))
    entries += [("die outline", "die"), ("core outline", "core")]
    for key, string in entries:
        layer(key).insert(kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        for line in textwrap.wrap(string, columns):
            text(line, x + swatch + 5 * px, y, TEXT_PX, valign=kdb.VAlign.VAlignCenter)
            y -= step
        y -= 0.3 * step

    words = layer("text", TEXT_COLOUR, line=0)
    for label in texts:
        words.insert(label)

    # ------------------------------------------------------------------ draw
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("cell-box-visible", "false"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)

    def render(keys, line_scale, oversampling):
        view.clear_layers()
        for key in keys:
            index, colour, pattern, frame, line = styles[key]
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index}/0"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        return view.get_pixels_with_options(width, height, line_scale, oversampling, 0, view_box)

    # Shapes are drawn plain, which keeps the file small, and the text is
    # drawn smoothed and in bold on its own, then laid over them.
    picture = render([key for key in styles if key != "text"], 1, 1)
    lettering = render(["text"], 2, 2)
    blank = lay.PixelBuffer(width, height)
    blank.fill(0xFFFFFFFF)
    picture.transparent = True
    picture.patch(blank.diff(lettering))
    picture.transparent = False
    picture.write_png(str(png_path))

    # ------------------------------------------------------------------ summary
    print(f"unit_picture: {'legend entry':<30} {'cells':>6} {'by net':>6}  named, by prefix")
    for label in cell_keys:
        names = ", ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes[label].items()))
        print(f"unit_picture: {label:<30} {counts[label]:>6} {by_net[label]:>6}  {names}")
    print(f"unit_picture: {len(macros)} SRAMs, {sum(counts.values())} cells drawn, "
          f"{unplaced} not placed, {pin_count} pins")
    print(f"unit_picture: {png_path} {width} x {height}, {png_path.stat().st_size} bytes")


if __name__ == "__main__":
    main()
