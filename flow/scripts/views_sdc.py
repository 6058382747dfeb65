#!/usr/bin/env python3
# ============================================================================
# views_sdc.py  Mode SDC without driving cells on the clock ports
# ============================================================================
"""Usage: views_sdc.py SOURCE.sdc COPY.sdc

write_timing_model counts the clock port's driving cell into every arc, so
a model written with it states setup, hold and clock-to-output some 25 ps
off what the top times with its own clock tree. The copy is the mode's SDC
with only the driving cell taken off the clock ports: a set_driving_cell
that names a clock port is dropped, and one on [all_inputs] is narrowed to
[all_inputs -no_clocks]. Every other line is kept as written.
"""

import re
import sys
from pathlib import Path


def port_names(line):
    names = set()
    for braced, bare in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line):
        names.update(braced.split() if braced else [bare])
    return names


def clock_ports(text):
    ports = set()
    for line in text.splitlines():
        if re.match(r"\s*create_clock\b", line):
            ports.update(port_names(line))
    return ports


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    if not source.is_file():
        sys.exit(f"views_sdc: {source} does not exist")
    text = source.read_text()
    clocks = clock_ports(text)
    if not clocks:
        sys.exit(f"views_sdc: {source} creates no clock on a port")

    kept = []
    dropped = narrowed = 0
    for line in text.splitlines():
        if not re.match(r"\s*set_driving_cell\b", line):
            kept.append(line)
            continue
        named = port_names(line)
        if named & clocks:
            if named - clocks:
                sys.exit(f"views_sdc: {source} drives clock and data ports in one line, split it: {line.strip()}")
            dropped += 1
            continue
        if re.search(r"\[all_inputs\]", line):
            line = line.replace("[all_inputs]", "[all_inputs -no_clocks]")
            narrowed += 1
        elif "all_inputs" in line and "-no_clocks" not in line:
            sys.exit(f"views_sdc: {source}: cannot tell whether this reaches the clock ports: {line.strip()}")
        kept.append(line)

    header = [
        f"# Run-time copy of {source.name} for write_timing_model, written by views_sdc.py.",
        "# The clock ports have no driving cell here, because the model would count",
        "# its delay into every arc.",
        "",
    ]
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("\n".join(header + kept) + "\n")
    print(f"views_sdc: {copy.name} from {source.name}, clocks {' '.join(sorted(clocks))}, "
          f"{narrowed} set_driving_cell narrowed, {dropped} dropped")


if __name__ == "__main__":
    main()
