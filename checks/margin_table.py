#!/usr/bin/env python3
# ============================================================================
# margin_table.py  Stage setup margins against measured slack shifts
# ============================================================================
"""Usage: margin_table.py --reports DIR --settings DIR --extracted FILE --signoff DIR
                       [--top-hold PS] [--out FILE]

Each stage's setup margin and its written reason are read from the flow
settings. The worst setup slack that the stage left is compared with the
worst setup slack that the next stage first measured, all from one run.
A stage passes when the slack it lost to the next stage is no more than its
margin. Placement's figure is its last repair's, a sizing repair timed on a
second trial tree built on a copy of the placement. The global route is
followed by the extraction of the routed design that the ECO stage reads,
and the ECO by the sign-off extraction.
The hold that sign-off reads at FF in each mode must also keep the margin
left for flat timing at the top. A missing figure fails.
"""

import argparse
import re
import sys
from pathlib import Path

STAGES = [
    ("placement", "place.tcl", "place_setup_margin", "3_5_tree_offsets_slack.txt", "4_1_cts_slack.txt"),
    ("clock tree", "cts.tcl", "cts_setup_margin", "4_1_cts_slack.txt", "5_1_global_route_slack.txt"),
    ("global route", "route.tcl", "grt_setup_margin", "5_1_repair_slack.txt", "5_3_eco_slack.txt"),
    ("ECO", "route.tcl", "eco_setup_margin", "5_4_eco_slack.txt", None),
]

# The next stage's first figure: the tree before repair, the global route
# before repair, the ECO's own extraction of the routed design, and for the
# ECO the sign-off extraction.
FIRST = {"4_1_cts_slack.txt": "before", "5_1_global_route_slack.txt": "before",
         "5_3_eco_slack.txt": "extracted"}


def margin_and_reason(path, name):
    comments = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("#") and not stripped.startswith("# ---") and not stripped.startswith("# ==="):
            comments.append(stripped.lstrip("# "))
            continue
        match = re.match(rf"set\s+{name}\s+(\S+)", stripped)
        if match:
            return float(match.group(1)), " ".join(comments)
        comments = []
    raise ValueError(f"{path}: no {name}")


def slack(path, step):
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == step:
            return float(words[1])
    raise ValueError(f"{path}: no '{step}' line")


def extracted_slack(path):
    for line in open(path):
        match = re.match(r"extracted setup WNS (\S+) ps", line.strip())
        if match:
            return float(match.group(1))
    raise ValueError(f"{path}: no extracted setup WNS line")


def signoff_hold(folder, mode):
    """Worst hold slack in ps that sign-off's timing of one mode reads at FF."""
    path = Path(folder) / "timing" / mode / "FF" / "sta.tsv"
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{path} is cut off")
    worst = None
    for row in rows:
        if row[0] != "slack":
            continue
        if len(row) != 7:
            raise ValueError(f"{path}: slack row {row}")
        if row[1] == "min":
            value = float(row[4]) * 1000.0
            worst = value if worst is None else min(worst, value)
    if worst is None:
        raise ValueError(f"{path} holds no hold slack")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--top-hold", type=float, default=6.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = []
    failed = False
    for stage, settings, name, own, following in STAGES:
        try:
            margin, reason = margin_and_reason(Path(args.settings) / settings, name)
            left = slack(Path(args.reports) / own, "after")
            if following:
                found = slack(Path(args.reports) / following, FIRST[following])
            else:
                found = extracted_slack(args.extracted)
        except (OSError, ValueError) as error:
            print(f"margin_table: FAIL, {stage}: {error}")
            failed = True
            rows.append((stage, None, None, None, None, "missing", str(error)))
            continue
        loss = left - found
        covered = loss <= margin
        failed |= not covered
        rows.append((stage, margin, left, found, loss, "yes" if covered else "NO", reason))

    holds = []
    for mode in ("func", "shift"):
        try:
            worst = signoff_hold(args.signoff, mode)
        except (OSError, ValueError) as error:
            print(f"margin_table: FAIL, hold {mode}: {error}")
            failed = True
            holds.append((mode, None, "missing"))
            continue
        kept = worst >= args.top_hold
        failed |= not kept
        holds.append((mode, worst, "yes" if kept else "NO"))

    header = f"{'stage':13} {'margin ps':>9} {'left ps':>8} {'next ps':>8} {'lost ps':>8} {'covered':>8}"
    lines = [header, "-" * len(header)]
    for stage, margin, left, found, loss, covered, _ in rows:
        if margin is None:
            lines.append(f"{stage:13} {'-':>9} {'-':>8} {'-':>8} {'-':>8} {covered:>8}")
            continue
        lines.append(f"{stage:13} {margin:9.1f} {left:+8.1f} {found:+8.1f} {loss:+8.1f} {covered:>8}")
    lines.append("")
    lines.append(f"{'hold at FF':13} {'kept ps':>9} {'signoff':>8} {'':>8} {'':>8} {'kept':>8}")
    for mode, worst, kept in holds:
        figure = "-" if worst is None else f"{worst:+8.1f}"
        lines.append(f"{mode:13} {args.top_hold:9.1f} {figure:>8} {'':>8} {'':>8} {kept:>8}")
    lines.append("")
    for stage, margin, *_, reason in rows:
        lines.append(f"{stage}: {reason}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    print("margin_table: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
