#!/usr/bin/env python3
# ============================================================================
# over_sram_fit.py  Trial es: layer capacitance over the SRAMs and elsewhere
# ============================================================================
"""Usage: over_sram_fit.py ROUTED.def EXTRACTED.spef [NET ...]

Trial code, not part of the flow. Fits, as flow/platform/fit_layer_rc.py
does (non-negative least squares over nets longer than 20 um), one
capacitance per um for each signal layer, and then two: one for wire that
lies over an SRAM's outline and one for wire elsewhere. Prints both fits,
the wire length over the SRAMs on each layer, the spread of each net's
estimate against its extraction under each fit, and the lengths of the
named nets. A DEF without SRAMs or nets stops the script.
"""

import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow" / "platform"))
import rc_data  # noqa: E402

SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram7_128x64": (16.72, 21.6)}
LAYERS = rc_data.SIGNAL_LAYERS


def read_def(path):
    units, srams, nets, statement, section = 1000.0, [], {}, [], None
    for line in open(path):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        match = re.search(r"- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            width, height = SIZES[match.group(2)]
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            srams.append((x, y, x + width, y + height))
        if words[0] == "NETS" and section is None:
            section = "nets"
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if section == "nets":
            statement.extend(words)
            if words[-1] == ";":
                nets[rc_data.plain(statement[1])] = wire(statement, units, srams)
                statement = []
    if not srams or not nets:
        sys.exit(f"over_sram_fit: {path}: {len(srams)} SRAMs, {len(nets)} nets")
    return srams, nets


def over(start, end, srams):
    (x1, y1), (x2, y2) = start, end
    length = 0.0
    for left, bottom, right, top in srams:
        if y1 == y2 and bottom <= y1 <= top:
            length += max(0.0, min(max(x1, x2), right) - max(min(x1, x2), left))
        elif x1 == x2 and left <= x1 <= right:
            length += max(0.0, min(max(y1, y2), top) - max(min(y1, y2), bottom))
    return length


def wire(words, units, srams):
    total, above = collections.defaultdict(float), collections.defaultdict(float)
    index, layer, last = 0, None, None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last, index = words[index + 1], None, index + 2
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            close = words.index(")", index)
            if last is None:
                point = (float(x) / units, float(y) / units)
            else:
                point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                total[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                above[layer] += over(last, point, srams)
            last, index = point, close + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            close = words.index(")", index)
            if word == "VIRTUAL":
                last = None
            index = close + 1
            continue
        index += 1
    return total, above


def main():
    srams, nets = read_def(sys.argv[1])
    extracted = rc_data.extracted_nets(sys.argv[2])
    one, two, targets = [], [], []
    for name, (total, above) in nets.items():
        if name not in extracted or sum(total.get(layer, 0.0) for layer in LAYERS) <= 20.0:
            continue
        one.append([total.get(layer, 0.0) for layer in LAYERS])
        two.append([total.get(layer, 0.0) - above.get(layer, 0.0) for layer in LAYERS]
                   + [above.get(layer, 0.0) for layer in LAYERS])
        targets.append(extracted[name][0])
    if len(targets) < 100:
        sys.exit(f"over_sram_fit: only {len(targets)} nets over 20 um matched")
    fit_one, fit_two = rc_data.nnls(one, targets), rc_data.nnls(two, targets)
    print(f"{len(srams)} SRAMs, {len(targets)} nets over 20 um")
    print(f"{'layer':6s} {'one fit':>8s} {'elsewhere':>9s} {'over SRAM':>9s} {'um over SRAM':>12s}")
    for index, layer in enumerate(LAYERS):
        length = sum(sample[6 + index] for sample in two)
        print(f"{layer:6s} {fit_one[index]:8.4f} {fit_two[index]:9.4f} {fit_two[6 + index]:9.4f} {length:12.0f}")
    for label, fit, samples in (("one fit", fit_one, one), ("two fits", fit_two, two)):
        ratios = [sum(a * b for a, b in zip(fit, sample)) / target for sample, target in zip(samples, targets)]
        print(f"{label}: estimate over extraction, mean {statistics.mean(ratios):.3f}, SD {statistics.pstdev(ratios):.3f}")
    for name in sys.argv[3:]:
        if name not in nets or name not in extracted:
            sys.exit(f"over_sram_fit: net {name} not found")
        total, above = nets[name]
        print(name, "um", {layer: round(value, 1) for layer, value in sorted(total.items())},
              "over SRAM", {layer: round(value, 1) for layer, value in sorted(above.items()) if value > 0},
              f"extracted {extracted[name][0]:.2f} fF")


if __name__ == "__main__":
    main()
