#!/usr/bin/env python3
# ============================================================================
# views_port_table.py  Port timing of the Liberty models against sign-off
# ============================================================================
"""Usage: views_port_table.py --views DIR --work DIR --signoff DIR [--out FILE]

For each interface, the port with the worst sign-off setup slack at SS
stands for the rest (pcs, dac and link in func mode, scan in shift mode).
At that port the table gives the model's own figure (setup or hold
constraint at an input, clock-to-output at an output, at the SDC's load),
the slack that a top would compute from it with sign-off's budget, and
sign-off's slack at the same port. The models are txdsp_MODE_CORNER.lib,
and sign-off's figures come from its timing/MODE/CORNER/sta.tsv and
effective.sdc, which must be of the run that the views were written from.

Sign-off's port delays count from the mean clock arrival at the registers.
A top sees the model's arcs from the block's clock pin, so the budget is
applied from the mean arrival without the clock port's driving cell, which
each model's session records in txdsp_MODE_CORNER_latency.txt. A missing
or unreadable input fails.
"""

import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
INTERFACES = [("pcs", "input", "func"), ("dac", "output", "func"), ("link", "input", "func"),
              ("link", "output", "func"), ("scan", "input", "shift"), ("scan", "output", "shift")]


Session = namedtuple("Session", "ports slacks periods latencies delays uncertainty loads references")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.\-+\[\]!$]+)|([(){}:;,]))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # OpenSTA ends some simple attributes (area) with the line alone.
    text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\s]+)\s*$", r"\1;", text, flags=re.M)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Unreadable(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, word, mark = match.groups()
        yield quoted[1:-1] if quoted is not None else word if word is not None else mark


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(stream, kind, arguments):
    group = Group(kind, arguments)
    for word in stream:
        if word == "}":
            return group
        following = next(stream)
        if following == ":":
            value = next(stream)
            if next(stream) != ";":
                raise Unreadable(f"no ';' after {word} : {value}")
            group.attributes[word] = value
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item)
            after = next(stream)
            if after == "{":
                group.groups.append(parse_group(stream, word, values))
            elif after == ";":
                group.attributes[word] = values
            else:
                raise Unreadable(f"unexpected '{after}' after {word}(...)")
        else:
            raise Unreadable(f"unexpected '{following}' after {word}")
    raise Unreadable(f"group {kind} is not closed")


def read_liberty(path):
    stream = tokens(Path(path).read_text())
    try:
        if next(stream) != "library" or next(stream) != "(":
            raise Unreadable("no library group")
        name = next(stream)
        if next(stream) != ")" or next(stream) != "{":
            raise Unreadable("no library group")
        return parse_group(stream, "library", [name])
    except StopIteration:
        raise Unreadable("the file ends inside a group") from None


def numbers(values):
    return [float(value) for text in values for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and axis[index] < point:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def model_ports(path):
    """{port: {'direction', 'setup', 'hold', 'clock_to_output': [(axis, values)]}} in ps and fF."""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise Unreadable(f"time unit {library.attributes.get('time_unit')}, 1ps expected")
    if library.attributes.get("capacitive_load_unit", ["", ""])[1].lower() != "ff":
        raise Unreadable("capacitance unit is not fF")
    templates = {group.arguments[0]: numbers(group.attributes.get("index_1", []))
                 for group in library.all("lu_table_template")}
    cells = [cell for cell in library.all("cell") if cell.arguments == ["txdsp"]]
    if len(cells) != 1:
        raise Unreadable("no cell txdsp")
    pins = list(cells[0].all("pin")) + [pin for bus in cells[0].all("bus") for pin in bus.all("pin")]
    found = {}
    for pin in pins:
        entry = found.setdefault(pin.arguments[0], {"direction": pin.attributes.get("direction"), "clock_to_output": []})
        for timing in pin.all("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                values = [numbers(table.attributes["values"])[0]
                          for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
                if values:
                    entry[kind.split("_")[0]] = max(values)
            elif kind == "rising_edge":
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        axis = numbers(table.attributes.get("index_1", [])) or templates.get(table.arguments[0], [])
                        entry["clock_to_output"].append((axis or [0.0], numbers(table.attributes["values"])))
    return found


# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

def signoff_facts(folder):
    """Slack rows, clock periods and reference latencies in ns, from sta.tsv."""
    path = folder / "sta.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing, so sign-off's timing has not run here (make signoff)")
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise Unreadable(f"{path} is cut off")
    slacks, periods, latencies = [], {}, {}
    for row in rows:
        if row[0] == "slack":
            if len(row) != 7:
                raise Unreadable(f"{path}: slack row {row}")
            side, role, at_port, value, end, start = row[1:]
            slacks.append((side, role, at_port == "1", float(value), end, start))
        elif row[0] == "clock":
            periods[row[1]] = float(row[2])
        elif row[0] == "reference":
            latencies[(row[1], row[2])] = float(row[3])
    if not slacks or not periods:
        raise Unreadable(f"{path} holds no slack or no clock")
    return slacks, periods, latencies


def objects(command, line):
    """The names in a [get_ports {...}] or [get_ports name] of a write_sdc line."""
    names = []
    for braced, bare in re.findall(rf"\[{command} (?:\{{([^}}]*)\}}|([^\s\]]+))\]", line):
        names += braced.split() if braced else [bare]
    return names


def effective_constraints(folder, periods):
    """Port delays, uncertainties and loads from effective.sdc, in ns and fF."""
    path = folder / "effective.sdc"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    scale = None
    for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text):
        if name in periods and periods[name] > 0:
            scale = float(period) / periods[name]
    if scale is None or not any(abs(scale - unit) < 1e-3 * unit for unit in (1.0, 1000.0)):
        raise Unreadable(f"{path}: cannot tell its time unit from the clock periods")

    delays, uncertainty, loads = {}, {}, {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            ports = objects("get_ports", line)
            clock = objects("get_clocks", line)
            reference = objects("get_pins", line)
            if not ports or len(clock) != 1:
                raise Unreadable(f"{path}: {line}")
            value = float(words[1]) / scale
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for port in ports:
                for side in sides:
                    key = (port, side)
                    pick = max if side == "max" else min
                    old = delays.get(key)
                    delays[key] = (clock[0], reference[0] if reference else None,
                                   value if old is None else pick(old[2], value))
        elif words[0] == "set_clock_uncertainty":
            sides = [side for side in ("setup", "hold") if f"-{side}" in words] or ["setup", "hold"]
            numbers_only = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
            if not numbers_only:
                raise Unreadable(f"{path}: {line}")
            clock = words[-1].strip("{}")
            clock = re.sub(r"^\[get_clocks \{?|\}?\]$", "", clock)
            for side in sides:
                uncertainty[(clock, side)] = float(numbers_only[0]) / scale
        elif words[0] == "set_load":
            value = next(float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word))
            for port in objects("get_ports", line):
                loads[port] = value
    return delays, uncertainty, loads


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def port_slacks(slacks, port, direction):
    """Worst sign-off setup and hold slack in ns of paths from an input or into an output."""
    worst = {}
    for side, role, at_port, value, end, start in slacks:
        if (direction == "input" and start == port) or (direction == "output" and at_port and end == port):
            check = "setup" if side == "max" else "hold"
            worst[check] = min(value, worst.get(check, value))
    return worst


def model_slack(entry, check, direction, budget, load):
    """The slack in ps that a top would compute from the model with sign-off's budget."""
    period, setup_margin, hold_margin, latency, maximum, minimum = budget
    if direction == "input":
        if check not in entry:
            return None, None
        figure = entry[check]
        if check == "setup":
            return figure, period - setup_margin - (latency + maximum) - figure
        return figure, (latency + minimum) - figure - hold_margin
    if not entry["clock_to_output"]:
        return None, None
    figure = max(interpolate(axis, values, load) for axis, values in entry["clock_to_output"])
    if check == "setup":
        return figure, period - setup_margin + latency - maximum - figure
    return figure, figure - (latency - minimum) - hold_margin


def model_latencies(path):
    """{clock: mean register clock arrival in ps} from the model's session."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}: unreadable line '{line}'")
        found[words[0]] = float(words[1])
    return found


def session(options, mode, corner, cache):
    key = (mode, corner)
    if key not in cache:
        library = options.views / f"txdsp_{mode}_{corner}.lib"
        if not library.is_file():
            raise Unreadable(f"{library} is missing")
        folder = options.signoff / "timing" / mode / corner
        slacks, periods, references = signoff_facts(folder)
        delays, uncertainty, loads = effective_constraints(folder, periods)
        latencies = model_latencies(options.work / f"txdsp_{mode}_{corner}_latency.txt")
        try:
            ports = model_ports(library)
        except Unreadable as problem:
            raise Unreadable(f"{library}: {problem}") from None
        cache[key] = Session(ports, slacks, periods, latencies, delays, uncertainty, loads, references)
    return cache[key]


def budget_of(port, facts):
    """Period, uncertainties, delays in ps, and the clock's mean arrival in the model's session."""
    if (port, "max") not in facts.delays or (port, "min") not in facts.delays:
        return None
    clock, reference, maximum = facts.delays[(port, "max")]
    minimum = facts.delays[(port, "min")][2]
    if reference and (clock, reference) not in facts.references:
        raise Unreadable(f"sign-off reports no arrival at its reference pin {reference}")
    if clock not in facts.latencies:
        raise Unreadable(f"the model's session records no mean arrival of {clock}")
    latency = facts.latencies[clock] if reference else 0.0
    return (1000.0 * facts.periods[clock], 1000.0 * facts.uncertainty.get((clock, "setup"), 0.0),
            1000.0 * facts.uncertainty.get((clock, "hold"), 0.0), latency, 1000.0 * maximum, 1000.0 * minimum)


def representative(prefix, direction, facts):
    """The port of the interface with the worst sign-off setup slack, among those with a budget."""
    candidates = []
    for port, entry in facts.ports.items():
        if not port.startswith(prefix + "_") or entry["direction"] != direction:
            continue
        if (port, "max") not in facts.delays or facts.delays[(port, "max")][2] <= 0:
            continue
        worst = port_slacks(facts.slacks, port, direction)
        if "setup" in worst:
            candidates.append((worst["setup"], port))
    return min(candidates)[1] if candidates else None


def shown(value, form):
    if value is None:
        return format("-", ">" + re.match(r"\+?(\d+)", form).group(1))
    return format(value, form)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    cache = {}
    header = f"{'interface':<12} {'port':<18} {'mode':<6} {'check':<6} {'corner':<6} {'model':>8} " \
             f"{'latency':>8} {'budget':>8} {'model slack':>12} {'sign-off':>9} {'difference':>11}"
    lines = [
        "Port timing of the txdsp Liberty models against sign-off, in ps",
        "",
        "model: setup or hold at an input, clock-to-output at the SDC's load at an output",
        "latency: mean clock arrival at the registers from the clock pin, without a driving cell",
        "budget: the SDC's -max delay for setup rows, its -min delay for hold rows, from that mean",
        "model slack: what a top computes from the model with that budget and the clock uncertainty",
        "difference: model slack less sign-off slack. The model carries no OCV derate (5% on cells",
        "and nets at sign-off, early against late), and states only the latest clock-to-output.",
        "A dash: sign-off keeps each endpoint's worst path only, and none of those meets the port.",
        "",
        header,
        "-" * len(header),
    ]
    try:
        for prefix, direction, mode in INTERFACES:
            port = representative(prefix, direction, session(options, mode, "SS", cache))
            if port is None:
                raise Unreadable(f"no {prefix} {direction} has a budget, a model arc and a sign-off slack in {mode}")
            for check in ("setup", "hold"):
                for corner in CORNERS:
                    facts = session(options, mode, corner, cache)
                    entry = facts.ports.get(port)
                    budget = budget_of(port, facts)
                    if entry is None or budget is None:
                        raise Unreadable(f"{port} has no model pin or no budget at {mode} {corner}")
                    load = facts.loads.get(port, 0.0)
                    figure, slack = model_slack(entry, check, direction, budget, load)
                    signoff = port_slacks(facts.slacks, port, direction).get(check)
                    signoff = None if signoff is None else 1000.0 * signoff
                    difference = None if slack is None or signoff is None else slack - signoff
                    label = f"{prefix} {'in' if direction == 'input' else 'out'}"
                    lines.append(
                        f"{label:<12} "
                        f"{port:<18} {mode:<6} {check:<6} {corner:<6} {shown(figure, '8.1f')} "
                        f"{budget[3]:8.1f} {budget[4] if check == 'setup' else budget[5]:8.1f} "
                        f"{shown(slack, '12.1f')} {shown(signoff, '9.1f')} {shown(difference, '+11.1f')}")
    except Unreadable as problem:
        sys.exit(f"views_port_table: FAIL, {problem}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        options.out.write_text(text)


if __name__ == "__main__":
    main()
