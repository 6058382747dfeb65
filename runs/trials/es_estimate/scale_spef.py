#!/usr/bin/env python3
# ============================================================================
# scale_spef.py  Trial es: the estimate with each net's extracted capacitance
# ============================================================================
"""Usage: scale_spef.py --spef ESTIMATE.spef --estimate CAPS --extracted CAPS --out OUT.spef

Trial code, not part of the flow. A diagnostic, not an estimate: it scales
every node capacitance of each net in the global-route estimate's SPEF
(the copy with every stub kept, from stub_spef.py --keep 1) so that the
net's wire capacitance equals its extracted wire capacitance (net_caps.tcl
tables of the estimate and of the extraction), and leaves resistances and
topology as estimated. Timing on it shows how much of the difference
between global-route and extracted slack the capacitance alone carries. A
net of the SPEF that is missing from either table stops the script.
"""

import argparse
import sys


def read_caps(path):
    table = {}
    for line in open(path):
        name, _kind, wire, _pin = line.split()
        table[name.replace("\\", "")] = float(wire)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    estimate, extracted = read_caps(args.estimate), read_caps(args.extracted)
    out = open(args.out, "w")
    factor, in_caps, nets = 1.0, False, 0
    for line in open(args.spef):
        if line.startswith("*D_NET"):
            words = line.split()
            name = words[1].replace("\\", "")
            if name not in estimate or name not in extracted:
                sys.exit(f"scale_spef: net {name} missing from a table")
            factor = extracted[name] / estimate[name] if estimate[name] > 0 else 1.0
            out.write(f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n")
            nets += 1
            continue
        if line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_caps = False
        elif in_caps and line.strip():
            words = line.split()
            out.write(f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n")
            continue
        out.write(line)
    print(f"scale_spef: {nets} nets scaled")


if __name__ == "__main__":
    main()
