#!/usr/bin/env python3
# ============================================================================
# compare.py  Trial es: endpoint slack on a trial estimate against extraction
# ============================================================================
"""Usage: compare.py [--against SLACK] FLOW_ENDPOINTS CORRELATION_TABLE TRIAL_SLACK...

Trial code, not part of the flow. FLOW_ENDPOINTS is the flow's list of the
200 worst endpoints with their global-route slack; CORRELATION_TABLE is the
table that the slack correlation check wrote (extracted slack in its third
column). For each trial slack file (endpoint_slack.tcl) it prints the count
of endpoints whose extracted slack differs by more than 27 ps, the largest
and mean difference and their spread. With --against, the reference is that
slack file (endpoint_slack.tcl) in place of the extracted column. A missing
endpoint stops the script.
"""

import statistics
import sys


def read(path, column):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) > column and fields[0] != "endpoint":
            values[fields[0]] = float(fields[column])
    return values


def main():
    args = sys.argv[1:]
    against = None
    if args[:1] == ["--against"]:
        against, args = args[1], args[2:]
    flow = read(args[0], 1)
    extracted = read(against, 1) if against else read(args[1], 2)
    names = list(flow)[:200]
    if len(names) < 200:
        sys.exit(f"compare: {len(names)} endpoints listed, 200 needed")
    for path in [args[0]] + args[2:]:
        trial = read(path, 1)
        missing = [name for name in names if name not in trial or name not in extracted]
        if missing:
            sys.exit(f"compare: {path}: {len(missing)} endpoints missing, first {missing[0]}")
        diff = [extracted[name] - trial[name] for name in names]
        print(f"{path:40s} beyond 27 ps {sum(abs(d) > 27 for d in diff):3d}  "
              f"largest {max(diff, key=abs):+6.1f}  mean {statistics.mean(diff):+5.1f}  "
              f"sd {statistics.pstdev(diff):4.1f}")


if __name__ == "__main__":
    main()
