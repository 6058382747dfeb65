#!/usr/bin/env python3
# ============================================================================
# scale_r.py  Trial rt: the estimate with every resistance scaled
# ============================================================================
"""Usage: scale_r.py IN.spef OUT.spef FACTOR

Trial code, not part of the flow. Writes a copy of a SPEF with every
resistor of every net multiplied by FACTOR; capacitances are left as they
are. A resistor line that cannot be read stops the script.
"""

import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END", "*D_NET"):
                section = fields[0]
            elif section == "*RES" and fields:
                if len(fields) != 4:
                    sys.exit(f"scale_r: unreadable resistor line {line!r}")
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:.6g}\n"
            writer.write(line)


if __name__ == "__main__":
    main()
