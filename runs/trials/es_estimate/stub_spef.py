#!/usr/bin/env python3
# ============================================================================
# stub_spef.py  Trial es: keep a share of the estimate's pin-stub capacitance
# ============================================================================
"""Usage: stub_spef.py --log ESTIMATE.log --spef ESTIMATE.spef --keep F --out OUT.spef

Trial code, not part of the flow. The global-route estimate joins each pin
to the centre of its gcell by a wire on M2 or M3 (the pin stub) and puts
half of that wire's capacitance on the pin's node and half on the gcell's.
The estimator's SPEF writer leaves the pin nodes' halves out of the *CAP
section, though each net's total counts them. This writes a copy in which a
share F of every stub's capacitance is kept, split as the estimator splits
it: F = 1 gives the estimate as the flow times it, F = 0 drops the stubs'
capacitance. Resistances are left as they are. The stubs are read from the
estimator's debug lines (estimate_spef.tcl); a net or pin that cannot be
matched stops the script.
"""

import argparse
import collections
import re
import sys

STUB = re.compile(r"(\S+) -> (\S+) \(\S+ \S+\) \S+u layer=\d+ r=\S+ via_res=\S+ c=(\S+)")


def plain(name):
    return name.replace("\\", "")


def read_stubs(path):
    stubs = collections.defaultdict(list)
    net = None
    for line in open(path):
        if not line.startswith("[DEBUG EST-est_rc] "):
            continue
        text = line[len("[DEBUG EST-est_rc] "):].strip()
        if text.startswith("net "):
            net = plain(text[4:])
            continue
        match = STUB.match(text)
        if match:
            if net is None:
                raise ValueError(f"stub before any net: {text}")
            stubs[net].append((plain(match.group(1)), plain(match.group(2)).replace("/", ":"),
                               float(match.group(3))))
    if not stubs:
        raise ValueError(f"{path}: no stub lines")
    return stubs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--keep", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not 0.0 <= args.keep <= 1.0:
        sys.exit("stub_spef: --keep must lie in [0, 1]")
    stubs = read_stubs(args.log)
    lines = open(args.spef).read().split("\n")
    out = open(args.out, "w")
    index, nets, stub_total = 0, 0, 0.0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET"):
            out.write(line + "\n")
            index += 1
            continue
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        block = lines[index:end + 1]
        index = end + 1
        nets += 1
        spelled, total = block[0].split()[1], float(block[0].split()[2])
        net_stubs = stubs.get(plain(spelled))
        if not net_stubs:
            sys.exit(f"stub_spef: no stubs logged for net {spelled}")
        cap_at, res_at = block.index("*CAP"), block.index("*RES")
        caps = collections.OrderedDict((fields[1], float(fields[2]))
                                       for fields in (row.split() for row in block[cap_at + 1:res_at]))
        spelling = {plain(node): node for node in caps}
        for row in block[res_at + 1:-1]:
            for node in row.split()[1:3]:
                spelling.setdefault(plain(node), node)
        removed = 0.0
        for grid, pin, cap in net_stubs:
            if grid not in spelling or pin not in spelling:
                sys.exit(f"stub_spef: net {spelled}: stub {grid} -> {pin} not in the SPEF")
            caps[spelling[grid]] = caps.get(spelling[grid], 0.0) - (1.0 - args.keep) * cap / 2.0
            caps[spelling[pin]] = caps.get(spelling[pin], 0.0) + args.keep * cap / 2.0
            removed += (1.0 - args.keep) * cap
        stub_total += sum(cap for _, _, cap in net_stubs)
        out.write(f"*D_NET {spelled} {total - removed:.6g}\n")
        out.write("\n".join(block[1:cap_at + 1]) + "\n")
        for number, (node, cap) in enumerate(caps.items(), 1):
            out.write(f"{number} {node} {max(cap, 0.0):.6g}\n")
        out.write("\n".join(block[res_at:]) + "\n")
    out.close()
    print(f"stub_spef: {nets} nets, stub capacitance {stub_total:.1f} fF, kept {args.keep:.3f}")


if __name__ == "__main__":
    main()
