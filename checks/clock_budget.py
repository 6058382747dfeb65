#!/usr/bin/env python3
# ============================================================================
# clock_budget.py  Clock skew and leaf spans against their budgets
# ============================================================================
"""Usage: clock_budget.py REPORT --skew-tx PS --skew-link PS --leaf-diameter UM

Reads a stage's clock report (the *_clocks.txt that write_clock_report
writes). The skew of each clock is the spread of its flops' clock arrivals,
and a leaf's span is the longest distance from its buffer to a sink. The
arrivals must be those of the functional mode on propagated clocks. A
missing report, section or figure and any line that does not parse fail.
"""

import argparse
import math
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
SIGNED = r"[-+]?\d+(?:\.\d+)?"
OPTIONAL = rf"(?:{NUMBER}|-)"

SECTIONS = {
    "Skew per clock": "clock branch sinks min_ps mean_ps max_ps spread_ps",
    "Leaf nets": "net driver sinks width_um height_um dist_um min_ps max_ps",
    "SRAMs against their flops": "sram clock clock_ps flops min_ps mean_ps max_ps offset_ps",
}

SKEW_ROW = re.compile(rf"(\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})")
LEAF_ROW = re.compile(rf"(\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({OPTIONAL})\s+({OPTIONAL})")
LEAF_SUMMARY = re.compile(rf"leaves (\d+), largest span (?:({NUMBER}) um on (\S+)|-), (\d+) over the ({NUMBER}) um "
                          rf"cluster diameter, (\d+) clock pins off the leaves")
MODE_LINE = re.compile(rf"Clocks of mode (\S+): tx_clk (propagated|ideal) {NUMBER} ps, "
                       rf"link_clk (propagated|ideal) {NUMBER} ps")
SRAM_ROW = re.compile(rf"(\S+)\s+(\S+)\s+({NUMBER})\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({SIGNED})")

CLOCKS = ("tx_clk", "link_clk")

# A session that reads the functional SDC alone names its mode "default".
FUNCTIONAL_MODES = ("default", "func")


class ReportError(Exception):
    pass


def sections(path):
    """Each section's rows, the lines from below its column header to the next blank line."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    found = {}
    for index, line in enumerate(lines):
        title = line.strip()
        if title not in SECTIONS:
            continue
        if title in found:
            raise ReportError(f"{path}: '{title}' appears twice")
        header = lines[index + 1].split() if index + 1 < len(lines) else []
        if header != SECTIONS[title].split():
            raise ReportError(f"{path}: '{title}' has no column header")
        rows = []
        for row in lines[index + 2:]:
            if not row.strip():
                break
            rows.append(row.strip())
        found[title] = rows
    for title in SECTIONS:
        if title not in found:
            raise ReportError(f"{path}: no '{title}' section")
    return found


def clock_mode(path):
    """The arrivals must be those of the functional mode, on propagated clocks."""
    lines = [line.strip() for line in open(path) if line.startswith("Clocks of mode")]
    if len(lines) != 1:
        raise ReportError(f"{path}: {len(lines)} 'Clocks of mode' lines, one expected")
    match = MODE_LINE.fullmatch(lines[0])
    if not match:
        raise ReportError(f"unparsed line: {lines[0]}")
    mode, tx_state, link_state = match.groups()
    if mode not in FUNCTIONAL_MODES:
        raise ReportError(f"the arrivals are from mode {mode}, not the functional mode")
    for clock, state in zip(CLOCKS, (tx_state, link_state)):
        if state != "propagated":
            raise ReportError(f"{clock} is ideal in mode {mode}")


def parse(pattern, row, title):
    match = pattern.fullmatch(row)
    if not match:
        raise ReportError(f"unparsed line in '{title}': {row}")
    return match.groups()


def skews(rows):
    spreads = {}
    for row in rows:
        clock, branch, sinks, first, _, last, spread = parse(SKEW_ROW, row, "Skew per clock")
        if abs(float(last) - float(first) - float(spread)) > 0.2:
            raise ReportError(f"spread of {clock} {branch} is not max minus min: {row}")
        if branch == "all":
            if int(sinks) == 0:
                raise ReportError(f"{clock} has no timed flops")
            spreads[clock] = float(spread)
    for clock in CLOCKS:
        if clock not in spreads:
            raise ReportError(f"no skew row for {clock}")
    return spreads


def leaves(rows):
    if not rows:
        raise ReportError("'Leaf nets' is empty")
    summary = parse(LEAF_SUMMARY, rows[-1], "Leaf nets")
    spans = []
    for row in rows[:-1]:
        net, _, _, _, _, distance, _, _ = parse(LEAF_ROW, row, "Leaf nets")
        spans.append((float(distance), net))
    if int(summary[0]) != len(spans) or not spans:
        raise ReportError(f"the summary counts {summary[0]} leaves and {len(spans)} are listed")
    return spans, int(summary[5])


def srams(rows):
    if not rows:
        raise ReportError("'SRAMs against their flops' is empty")
    offsets = []
    for row in rows:
        if row.split()[-1] == "-":
            raise ReportError(f"SRAM {row.split()[0]} has no clock arrival or no flops on its clock")
        name, clock, arrival, count, _, mean, _, offset = parse(SRAM_ROW, row, "SRAMs against their flops")
        offsets.append((name, clock, float(arrival), int(count), float(mean), float(offset)))
    return offsets


def budget(text):
    value = float(text)
    if not math.isfinite(value) or value <= 0:
        raise argparse.ArgumentTypeError(f"{text} is not a positive number")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--skew-tx", type=budget, required=True, help="tx_clk skew budget, ps")
    parser.add_argument("--skew-link", type=budget, required=True, help="link_clk skew budget, ps")
    parser.add_argument("--leaf-diameter", type=budget, required=True, help="largest leaf span, um")
    args = parser.parse_args()

    try:
        found = sections(args.report)
        clock_mode(args.report)
        spreads = skews(found["Skew per clock"])
        spans, off_leaves = leaves(found["Leaf nets"])
        offsets = srams(found["SRAMs against their flops"])
    except ReportError as error:
        print(f"clock_budget: FAIL, cannot run: {error}")
        return 1

    failed = False
    for clock, limit in zip(CLOCKS, (args.skew_tx, args.skew_link)):
        verdict = "PASS" if spreads[clock] <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"clock_budget {clock} skew: {verdict}, {spreads[clock]:.1f} ps (at most {limit:g})")

    over = sorted((span for span in spans if span[0] > args.leaf_diameter), reverse=True)
    widest = max(spans)
    if over:
        failed = True
        print(f"clock_budget leaf span: FAIL, {len(over)} of {len(spans)} leaves over {args.leaf_diameter:g} um, "
              f"largest {widest[0]:.1f} um on {widest[1]}")
        for distance, net in over[:10]:
            print(f"    {net} {distance:.1f} um")
    else:
        print(f"clock_budget leaf span: PASS, largest {widest[0]:.1f} um on {widest[1]} of {len(spans)} leaves "
              f"(at most {args.leaf_diameter:g})")
    if off_leaves:
        print(f"clock_budget note: {off_leaves} flop or SRAM clock pins sit on nets without a clock buffer")

    for name, clock, arrival, count, mean, offset in offsets:
        print(f"clock_budget SRAM {name}: {arrival:.1f} ps, {offset:+.1f} ps against the mean of {count} {clock} flops")

    print("clock_budget: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
