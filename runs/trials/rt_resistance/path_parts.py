#!/usr/bin/env python3
# ============================================================================
# path_parts.py  Trial rt: where estimated and extracted paths differ
# ============================================================================
"""Usage: path_parts.py ESTIMATE EXTRACTED

Trial code, not part of the flow. ESTIMATE and EXTRACTED are path_split.tcl
outputs for the same 200 endpoints, one on the global-route estimate and
one on the sign-off extraction (each with its .paths file beside it).
Prints the mean and spread of the extracted-less-estimated difference in
slack, launch clock latency, data path delay, capture clock latency,
reconvergence credit and setup time; then, for each stage that both
reports share (an output pin, its cell delay and the wire delay to the next
pin on the path), the difference by the stage's estimated load, split into
cell and wire delay. A line or endpoint that cannot be read stops it.
"""

import re
import statistics
import sys

ROW = re.compile(r"^(.*?)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def parts(path):
    values = {}
    order = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            sys.exit(f"path_parts: {path}: unreadable line {line!r}")
        values[fields[0]] = [float(field) for field in fields[1:7]] + [fields[7]]
        order.append(fields[0])
    return values, order


def stages(path):
    reports = {}
    endpoint = None
    for line in open(path + ".paths"):
        if line.startswith("ENDPOINT "):
            endpoint = line.split()[1]
            reports[endpoint] = []
        elif endpoint is not None:
            reports[endpoint].append(line.rstrip("\n"))
    result = {}
    for endpoint, lines in reports.items():
        found = {}
        current = None
        for line in lines:
            if "data arrival time" in line:
                break
            match = ROW.match(line)
            if not match:
                continue
            numbers = match.group(1).split()
            delay = float(match.group(2))
            if len(numbers) == 3:
                current = {"load": float(numbers[1]), "cell": delay, "wire": 0.0}
                found[match.group(5)] = current
            elif len(numbers) == 1 and current is not None:
                current["wire"] = delay
        result[endpoint] = found
    return result


def main():
    estimate, order = parts(sys.argv[1])
    extracted, _ = parts(sys.argv[2])
    if len(order) != 200 or any(name not in extracted for name in order):
        sys.exit("path_parts: the two files do not list the same 200 endpoints")
    labels = ["slack", "launch clock", "data path", "capture clock", "reconvergence", "setup time"]
    columns = {label: [] for label in labels}
    same_start = 0
    for name in order:
        a, b = estimate[name], extracted[name]
        columns["slack"].append(b[0] - a[0])
        columns["launch clock"].append(b[1] - a[1])
        columns["data path"].append((b[2] - b[1]) - (a[2] - a[1]))
        columns["capture clock"].append(b[3] - a[3])
        columns["reconvergence"].append(b[4] - a[4])
        columns["setup time"].append(b[5] - a[5])
        same_start += a[6] == b[6]
    print(f"{'part':15} {'mean ps':>8} {'SD ps':>6} {'min ps':>7} {'max ps':>7}")
    for label in labels:
        values = columns[label]
        print(f"{label:15} {statistics.mean(values):+8.1f} {statistics.pstdev(values):6.1f} "
              f"{min(values):+7.1f} {max(values):+7.1f}")
    print(f"same startpoint on both: {same_start} of 200")

    est_stages, ext_stages = stages(sys.argv[1]), stages(sys.argv[2])
    rows = {}
    for name in order:
        for pin, a in est_stages.get(name, {}).items():
            b = ext_stages.get(name, {}).get(pin)
            if b is not None:
                rows[pin] = (a["load"], b["cell"] - a["cell"], b["wire"] - a["wire"])
    print()
    print(f"{'estimated load':15} {'stages':>6} {'cell ps':>8} {'wire ps':>8} {'stage ps':>9} {'SD ps':>6}")
    bounds = [0, 2, 5, 10, 20, 40, float("inf")]
    for low, high in zip(bounds, bounds[1:]):
        chosen = [row for row in rows.values() if low <= row[0] < high]
        if not chosen:
            continue
        total = [row[1] + row[2] for row in chosen]
        label = f"{low:g} to {high:g} fF" if high != float("inf") else f"{low:g} fF and over"
        print(f"{label:15} {len(chosen):6d} {statistics.mean(r[1] for r in chosen):+8.1f} "
              f"{statistics.mean(r[2] for r in chosen):+8.1f} {statistics.mean(total):+9.1f} "
              f"{statistics.pstdev(total):6.1f}")


if __name__ == "__main__":
    main()
