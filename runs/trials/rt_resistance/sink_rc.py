#!/usr/bin/env python3
# ============================================================================
# sink_rc.py  Trial rt: each sink's path resistance and Elmore delay
# ============================================================================
"""Usage: sink_rc.py ESTIMATE.spef EXTRACTED.spef [--net NAME]

Trial code, not part of the flow. For every net that both SPEF files hold
with the same sink pins, walks the net's resistor tree from its driver and
finds, for each sink, the resistance of the path from the driver and its
Elmore delay (wire capacitance, coupling counted to ground, and 0.6 fF at
each sink). Prints, by the net's extracted wire capacitance, the nets'
total resistance and the sinks' path resistance and Elmore delay, estimated
against extracted, and the spread of the sinks' path-resistance ratio.
A net with no single driver, or whose resistors leave a sink unreached,
is counted and left out. With --net, each sink of that net is listed too.
"""

import collections
import math
import statistics
import sys

UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
PIN_CAP = 0.6


def plain(name):
    return name.replace("\\", "")


def read(path):
    scale = {}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                scale[key] = float(fields[1]) * UNITS[fields[2]]
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map":
                if len(fields) == 2 and key.startswith("*") and key[1:].isdigit():
                    names[key] = plain(fields[1])
                    continue
                section = None
            if key == "*D_NET":
                net = {"name": plain(names.get(fields[1], fields[1])), "conn": [], "cap": collections.defaultdict(float), "res": []}
                section = None
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                nets[net["name"]] = net
                net = None
            elif section == "*CONN" and key in ("*I", "*P"):
                net["conn"].append((node(fields[1], names), fields[2]))
            elif section == "*CAP" and len(fields) in (3, 4):
                net["cap"][node(fields[1], names)] += float(fields[-1]) * scale["*C_UNIT"]
            elif section == "*RES" and len(fields) == 4:
                net["res"].append((node(fields[1], names), node(fields[2], names), float(fields[3]) * scale["*R_UNIT"]))
    if len(scale) != 2:
        sys.exit(f"sink_rc: {path} gives no C or R unit")
    return nets


def node(name, names):
    head, colon, tail = name.partition(":")
    return plain(names.get(head, head)) + colon + tail


def sinks_of(net):
    drivers = [name for name, direction in net["conn"] if direction in ("O", "B")]
    sinks = [name for name, direction in net["conn"] if direction == "I"]
    if len(drivers) != 1 or not sinks:
        return None
    neighbours = collections.defaultdict(list)
    for a, b, r in net["res"]:
        neighbours[a].append((b, r))
        neighbours[b].append((a, r))
    load = collections.defaultdict(float, net["cap"])
    for sink in sinks:
        load[sink] += PIN_CAP
    parent = {drivers[0]: (None, 0.0)}
    order = [drivers[0]]
    queue = collections.deque(order)
    while queue:
        here = queue.popleft()
        for there, r in neighbours[here]:
            if there not in parent:
                parent[there] = (here, r)
                order.append(there)
                queue.append(there)
    if any(sink not in parent for sink in sinks):
        return None
    below = collections.defaultdict(float)
    for here in reversed(order):
        below[here] += load[here]
        up = parent[here][0]
        if up is not None:
            below[up] += below[here]
    delay = {drivers[0]: 0.0}
    resistance = {drivers[0]: 0.0}
    for here in order[1:]:
        up, r = parent[here]
        delay[here] = delay[up] + r * below[here] * 1e-3
        resistance[here] = resistance[up] + r
    return {sink: (resistance[sink], delay[sink]) for sink in sinks}


def main():
    estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
    if sys.argv[3:4] == ["--net"]:
        name = sys.argv[4]
        if name not in estimate or name not in extracted:
            sys.exit(f"sink_rc: {name} is not in both files")
        sa, sb = sinks_of(estimate[name]), sinks_of(extracted[name])
        if sa is None or sb is None or set(sa) != set(sb):
            sys.exit(f"sink_rc: {name} cannot be compared")
        print(f"{name}: net R {sum(r for _, _, r in estimate[name]['res']):.0f} against "
              f"{sum(r for _, _, r in extracted[name]['res']):.0f} ohm, wire C "
              f"{sum(estimate[name]['cap'].values()):.2f} against {sum(extracted[name]['cap'].values()):.2f} fF")
        print(f"{'sink':40} {'est ohm':>8} {'ext ohm':>8} {'est ps':>7} {'ext ps':>7}")
        for sink in sorted(sa):
            print(f"{sink:40} {sa[sink][0]:8.0f} {sb[sink][0]:8.0f} {sa[sink][1]:7.1f} {sb[sink][1]:7.1f}")
        return
    bounds = [0, 1, 2, 4, 8, 16, 32, float("inf")]
    groups = collections.defaultdict(lambda: {"nets": 0, "rt": [0.0, 0.0], "rp": [0.0, 0.0], "d": [0.0, 0.0], "sinks": 0, "log": []})
    skipped = 0
    for name, a in estimate.items():
        b = extracted.get(name)
        if b is None or {n for n, d in a["conn"]} != {n for n, d in b["conn"]}:
            continue
        sa, sb = sinks_of(a), sinks_of(b)
        if sa is None or sb is None:
            skipped += 1
            continue
        wire = sum(b["cap"].values())
        low = max(bound for bound in bounds if bound <= wire)
        group = groups[low]
        group["nets"] += 1
        group["rt"][0] += sum(r for _, _, r in a["res"])
        group["rt"][1] += sum(r for _, _, r in b["res"])
        for sink, (ra, da) in sa.items():
            rb, db = sb[sink]
            group["sinks"] += 1
            group["rp"][0] += ra
            group["rp"][1] += rb
            group["d"][0] += da
            group["d"][1] += db
            if ra > 50 and rb > 50:
                group["log"].append(math.log(rb / ra))
    print(f"{'extracted C':14} {'nets':>6} {'sinks':>6} {'net R':>6} {'path R':>7} {'est ohm':>8} {'ext ohm':>8} {'SD':>5} {'Elmore':>7}")
    for low, high in zip(bounds, bounds[1:]):
        group = groups.get(low)
        if not group:
            continue
        label = f"{low:g} to {high:g} fF" if high != float("inf") else f"{low:g} fF and over"
        print(f"{label:14} {group['nets']:6d} {group['sinks']:6d} {group['rt'][0] / group['rt'][1]:6.3f} "
              f"{group['rp'][0] / group['rp'][1]:7.3f} {group['rp'][0] / group['sinks']:8.1f} "
              f"{group['rp'][1] / group['sinks']:8.1f} {statistics.pstdev(group['log']) if group['log'] else 0:5.3f} "
              f"{group['d'][0] / group['d'][1]:7.3f}")
    print(f"(ratios estimated over extracted; SD of the natural log of each sink's path-resistance ratio; {skipped} nets left out)")


if __name__ == "__main__":
    main()
