#!/usr/bin/env python3
# ============================================================================
# cap_bins.py  Trial es: estimated against extracted wire capacitance by size
# ============================================================================
"""Usage: cap_bins.py ESTIMATE_CAPS EXTRACTED_CAPS ESTIMATE.log

Trial code, not part of the flow. Reads net_caps.tcl's tables of the global
route estimate and of the extraction, and the estimator's debug log
(estimate_spef.tcl) for each net's pin-stub capacitance, and prints, for
nets present in both tables and grouped by signal type and extracted wire
capacitance, the estimate against the extraction with and without the stubs.
"""

import collections
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from stub_spef import read_stubs  # noqa: E402

BINS = (0.5, 1, 2, 4, 8, 16, 32, float("inf"))


def read(path):
    table = {}
    for line in open(path):
        name, kind, wire, pin = line.split()
        table[name.replace("\\", "")] = (kind, float(wire))
    return table


def main():
    estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
    stubs = read_stubs(sys.argv[3])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (kind, wire) in estimate.items():
        if name not in extracted or extracted[name][1] <= 0:
            continue
        if name not in stubs:
            sys.exit(f"cap_bins: no stubs for {name}")
        ext = extracted[name][1]
        upper = next(b for b in BINS if ext < b)
        group = groups[(kind, upper)]
        group[0] += 1
        group[1] += wire
        group[2] += ext
        group[3] += sum(cap for _, _, cap in stubs[name])
    print(f"{'type':8s} {'extracted fF':>12s} {'nets':>6s} {'estimate':>9s} {'extracted':>9s} "
          f"{'ratio':>6s} {'no stubs':>8s}")
    for (kind, upper), (count, est, ext, stub) in sorted(groups.items()):
        print(f"{kind:8s} {'< ' + format(upper, 'g'):>12s} {count:6d} {est:9.0f} {ext:9.0f} "
              f"{est / ext:6.2f} {(est - stub) / ext:8.2f}")


if __name__ == "__main__":
    main()
