#!/usr/bin/env python3
# ============================================================================
# merge_clock_spef.py  Clock nets of the clock route's extraction into an estimate
# ============================================================================
"""Usage: merge_clock_spef.py ESTIMATE CLOCK OUT

Copies ESTIMATE (a global-route estimate written by estimate_parasitics,
PS, FF, KOHM, no name map) to OUT with each net that CLOCK (the clock
route's extraction, NS, PF, OHM, with a name map and dots escaped) holds
replaced by CLOCK's section for it, names expanded and values in
ESTIMATE's units. Fails when a net of CLOCK is not in ESTIMATE, when a
line of CLOCK's sections is not understood, or when a unit line differs
from the ones expected. Used by flow/scripts/route_endpoints.tcl.
"""

import re
import sys

UNITS_ESTIMATE = {"*T_UNIT": "1 PS", "*C_UNIT": "1 FF", "*R_UNIT": "1 KOHM"}
UNITS_CLOCK = {"*T_UNIT": "1 NS", "*C_UNIT": "1 PF", "*R_UNIT": "1 OHM"}


def check_units(path, expected):
    found = {}
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0] in expected:
            found[words[0]] = words[1].strip()
        if line.startswith("*D_NET"):
            break
    if found != expected:
        sys.exit(f"merge_clock_spef: {path} units {found}, expected {expected}")


def read_clock(path):
    names, sections, current, in_map = {}, [], None, False
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\.", ".")
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            current = []
        if current is not None:
            current.append(line)
            if line.startswith("*END"):
                sections.append(current)
                current = None

    def expand(token):
        match = re.match(r"^(\*\d+)(:.*)?$", token)
        if match and match.group(1) in names:
            return names[match.group(1)] + (match.group(2) or "")
        return token.replace("\\.", ".")

    nets = {}
    for lines in sections:
        out, part, net = [], None, None
        for line in lines:
            words = line.split()
            if not words:
                out.append(line)
            elif words[0] == "*D_NET":
                net = expand(words[1])
                out.append(f"*D_NET {net} {float(words[2]) * 1000:g}\n")
            elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = words[0]
                out.append(line)
            elif part == "*CONN" and words[0] in ("*I", "*P"):
                words[1] = expand(words[1])
                out.append(" ".join(words) + "\n")
            elif part == "*CAP" and len(words) == 3:
                out.append(f"{words[0]} {expand(words[1])} {float(words[2]) * 1000:g}\n")
            elif part == "*CAP" and len(words) == 4:
                out.append(f"{words[0]} {expand(words[1])} {expand(words[2])} {float(words[3]) * 1000:g}\n")
            elif part == "*RES" and len(words) == 4:
                out.append(f"{words[0]} {expand(words[1])} {expand(words[2])} {float(words[3]) / 1000:g}\n")
            else:
                sys.exit(f"merge_clock_spef: unparsed line in {path}: {line.strip()}")
        nets[net] = out
    return nets


def main():
    estimate, clock_path, out_path = sys.argv[1:4]
    check_units(estimate, UNITS_ESTIMATE)
    check_units(clock_path, UNITS_CLOCK)
    clock = read_clock(clock_path)
    replaced, skip = set(), False
    with open(estimate) as source, open(out_path, "w") as out:
        for line in source:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                if net in clock:
                    out.writelines(clock[net])
                    replaced.add(net)
                    skip = True
                    continue
            if skip:
                skip = not line.startswith("*END")
                continue
            out.write(line)
    missing = sorted(set(clock) - replaced)
    if missing:
        sys.exit(f"merge_clock_spef: {len(missing)} clock nets not in {estimate}, first {missing[0]}")
    print(f"merge_clock_spef: {len(replaced)} clock nets replaced")


if __name__ == "__main__":
    main()
