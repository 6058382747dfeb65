#!/usr/bin/env python3
# ============================================================================
# loss_parts.py  Trial pd: the slack lost from placement to the tree, by part
# ============================================================================
"""Usage: loss_parts.py PLACEMENT TREE

Trial code, not part of the flow. PLACEMENT and TREE are split_estimate.tcl
outputs for the same 50 endpoints (TREE=0 and TREE=1). Prints, for each
endpoint, the slack at placement and after the tree, the loss, the skew
that the tree puts between launch and capture (capture less launch
latency) and the change in data path delay, then their means and each
side's startpoints. A missing or unreadable endpoint stops it.
"""

import collections
import statistics
import sys


def read(path):
    rows = {}
    order = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"loss_parts: {path}: unreadable line {line!r}")
        rows[fields[0]] = [float(value) for value in fields[1:6]] + [fields[6]]
        order.append(fields[0])
    return rows, order


def main():
    placement, order = read(sys.argv[1])
    tree, _ = read(sys.argv[2])
    if any(name not in placement for name in tree) or len(tree) != len(placement):
        sys.exit("loss_parts: the two files do not list the same endpoints")
    loss, skew, data = [], [], []
    print(f"{'endpoint':48} {'place':>7} {'tree':>7} {'loss':>7} {'skew':>7} {'data':>7}")
    for name in order:
        a, b = placement[name], tree[name]
        loss.append(b[0] - a[0])
        skew.append((b[3] - b[1]) - (a[3] - a[1]))
        data.append((b[2] - b[1]) - (a[2] - a[1]))
        print(f"{name[:48]:48} {a[0]:+7.1f} {b[0]:+7.1f} {loss[-1]:+7.1f} {skew[-1]:+7.1f} {data[-1]:+7.1f}")
    print(f"mean: loss {statistics.mean(loss):+.1f} ps, skew {statistics.mean(skew):+.1f} ps, "
          f"data path {statistics.mean(data):+.1f} ps, over {len(order)} endpoints")
    for label, rows in (("placement", placement), ("tree", tree)):
        starts = collections.Counter(row[5] for row in rows.values())
        print(f"{label} startpoints: " + ", ".join(f"{name} ({count})" for name, count in starts.most_common(4)))


if __name__ == "__main__":
    main()
