#!/usr/bin/env python3
# ============================================================================
# layer_rc.py  Pre-route layer capacitance against extraction
# ============================================================================
"""Usage: layer_rc.py --def ROUTED.def --spef EXTRACTED.spef --lef TECH.lef
                      --rc SET_RC.tcl [LAYER_RC.tcl]

The capacitance per um that the flow's estimates use on each signal layer
is compared with the capacitance per um that extraction gives on the same
layer, fitted over this run's nets longer than 20 um. Every layer must lie
within 8%. Nets that run mostly (80%) on one layer are listed as well, with
the flow's estimate of their total against the extracted total.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "platform"))
import rc_data  # noqa: E402

MINIMUM_UM = 20.0
LIMIT = 0.08
DOMINANT = 0.8


def flow_capacitance(paths):
    """The capacitance that the flow sets last for each layer, over the files in the order read."""
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+(\S+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    missing = [layer for layer in rc_data.SIGNAL_LAYERS if layer not in values]
    if missing:
        raise ValueError(f"{' '.join(paths)}: no capacitance for {' '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rc", nargs="+", required=True)
    args = parser.parse_args()

    try:
        flow = flow_capacitance(args.rc)
        cuts = rc_data.via_cuts(args.lef, args.def_path)
        routes = rc_data.routed_nets(args.def_path, cuts)
        parasitics = rc_data.extracted_nets(args.spef)
        fitted, count = rc_data.capacitance_fit(routes, parasitics, MINIMUM_UM)
    except (OSError, ValueError, KeyError) as error:
        print(f"layer_rc: FAIL, cannot run: {error}")
        return 1

    groups = {layer: [0, 0.0, 0.0] for layer in rc_data.SIGNAL_LAYERS}
    for name, (lengths, _) in routes.items():
        total = sum(lengths.get(layer, 0.0) for layer in rc_data.SIGNAL_LAYERS)
        if name not in parasitics or total <= MINIMUM_UM:
            continue
        layer = max(rc_data.SIGNAL_LAYERS, key=lambda item: lengths.get(item, 0.0))
        if lengths.get(layer, 0.0) < DOMINANT * total:
            continue
        groups[layer][0] += 1
        groups[layer][1] += sum(flow[item] * lengths.get(item, 0.0) for item in rc_data.SIGNAL_LAYERS)
        groups[layer][2] += parasitics[name][0]

    print(f"layer_rc: {count} nets over {MINIMUM_UM:.0f} um, limit {100 * LIMIT:.0f}% per layer")
    print(f"{'layer':6} {'flow fF/um':>11} {'extracted':>10} {'error':>8}   {'nets 80%':>8} {'estimate/extracted':>19}")
    failed = []
    for layer in rc_data.SIGNAL_LAYERS:
        if fitted[layer] <= 0:
            failed.append(layer)
            print(f"{layer:6} {flow[layer]:11.4f} {'no fit':>10}")
            continue
        error = flow[layer] / fitted[layer] - 1
        nets, estimate, extracted = groups[layer]
        ratio = f"{estimate / extracted:19.3f}" if extracted > 0 else f"{'-':>19}"
        print(f"{layer:6} {flow[layer]:11.4f} {fitted[layer]:10.4f} {100 * error:+7.1f}%   {nets:8d} {ratio}")
        if abs(error) > LIMIT:
            failed.append(layer)
    if failed:
        print(f"layer_rc: FAIL on {' '.join(failed)}")
        return 1
    print("layer_rc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
