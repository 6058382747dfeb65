# ============================================================================
# rc_data.py  Routed lengths, extracted parasitics and a small NNLS
# ============================================================================

import re

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------ DEF
def via_cuts(lef_paths, def_path):
    cuts = {}
    for path in lef_paths:
        current = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
            elif current and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d", words[1]):
                cuts[current] = words[1]
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                current = None
    section = False
    current = None
    for line in open(def_path):
        words = line.split()
        if words[:1] == ["VIAS"]:
            section = True
            continue
        if words[:2] == ["END", "VIAS"]:
            break
        if not section:
            continue
        if words[:1] == ["-"]:
            current = words[1]
        for match in re.finditer(r"\b(V\d)\b", line):
            if current:
                cuts[current] = match.group(1)
    return cuts


def routed_nets(def_path, cuts):
    """Per net: wire length in um on each layer and via count on each cut layer."""
    units = 1000.0
    nets = {}
    section = None
    statement = []

    def finish(words):
        if len(words) < 2:
            return
        name = plain(words[1])
        lengths = {}
        vias = {}
        index = 0
        layer = None
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer:
                x = words[index + 1]
                y = words[index + 2]
                close = words.index(")", index)
                if last is None:
                    point = (float(x), float(y))
                else:
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    lengths[layer] = lengths.get(layer, 0.0) + length / units
                last = point
                index = close + 1
                continue
            if word == "RECT" or word == "VIRTUAL":
                close = words.index(")", index)
                if word == "VIRTUAL":
                    last = None
                index = close + 1
                continue
            if layer and word in cuts:
                vias[cuts[word]] = vias.get(cuts[word], 0) + 1
            index += 1
        nets[name] = (lengths, vias)

    for line in open(def_path):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        if words[0] == "NETS" and section is None:
            section = "nets"
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if section != "nets":
            continue
        statement.extend(words)
        if words[-1] == ";":
            finish(statement)
            statement = []
    if section is None:
        raise ValueError(f"{def_path}: no NETS section")
    return nets


# ------------------------------------------------------------------ SPEF
def extracted_nets(spef_path):
    """Per net: total capacitance in fF and the sum of its resistors in ohm."""
    names = {}
    cap_scale = 1.0
    res_scale = 1.0
    nets = {}
    current = None
    section = None
    for line in open(spef_path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*C_UNIT":
            cap_scale = float(words[1]) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[words[2].upper()]
        elif key == "*R_UNIT":
            res_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
        elif key == "*NAME_MAP":
            section = "map"
        elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
            names[key] = plain(words[1])
        elif key == "*D_NET":
            section = "net"
            current = plain(names.get(words[1], words[1]))
            nets[current] = [float(words[2]) * cap_scale, 0.0]
        elif key == "*RES":
            section = "res"
        elif key in ("*CAP", "*CONN"):
            section = key
        elif key == "*END":
            section = None
            current = None
        elif section == "res" and current and len(words) == 4:
            nets[current][1] += float(words[3]) * res_scale
    if not nets:
        raise ValueError(f"{spef_path}: no *D_NET entries")
    return nets


# ------------------------------------------------------------------ fit
def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise ValueError("singular system")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def nnls(samples, targets, iterations=200):
    """Lawson-Hanson non-negative least squares on the normal equations."""
    size = len(samples[0])
    gram = [[sum(s[i] * s[j] for s in samples) for j in range(size)] for i in range(size)]
    moment = [sum(s[i] * t for s, t in zip(samples, targets)) for i in range(size)]
    weights = [0.0] * size
    active = set()
    for _ in range(iterations):
        gradient = [moment[i] - sum(gram[i][j] * weights[j] for j in range(size)) for i in range(size)]
        candidates = [i for i in range(size) if i not in active and gradient[i] > 1e-12 * (abs(moment[i]) + 1)]
        if not candidates:
            break
        active.add(max(candidates, key=lambda i: gradient[i]))
        while True:
            order = sorted(active)
            solution = solve([[gram[i][j] for j in order] for i in order], [moment[i] for i in order])
            trial = [0.0] * size
            for i, value in zip(order, solution):
                trial[i] = value
            if all(trial[i] > 0 for i in order):
                weights = trial
                break
            step = min(weights[i] / (weights[i] - trial[i]) for i in order if trial[i] <= 0)
            weights = [w + step * (t - w) for w, t in zip(weights, trial)]
            active = {i for i in order if weights[i] > 1e-15}
    return weights


def capacitance_fit(routes, parasitics, minimum_um):
    """Per-layer capacitance in fF/um over nets longer than minimum_um."""
    samples = []
    targets = []
    for name, (lengths, _) in routes.items():
        if name not in parasitics:
            continue
        total = sum(lengths.get(layer, 0.0) for layer in SIGNAL_LAYERS)
        if total <= minimum_um:
            continue
        samples.append([lengths.get(layer, 0.0) for layer in SIGNAL_LAYERS])
        targets.append(parasitics[name][0])
    if len(samples) < 10 * len(SIGNAL_LAYERS):
        raise ValueError(f"only {len(samples)} nets over {minimum_um} um matched between DEF and SPEF")
    return dict(zip(SIGNAL_LAYERS, nnls(samples, targets))), len(samples)


def resistance_fit(routes, parasitics, minimum_um):
    """Per-layer resistance in ohm/um and per-cut resistance in ohm."""
    columns = SIGNAL_LAYERS + CUT_LAYERS
    samples = []
    targets = []
    for name, (lengths, vias) in routes.items():
        if name not in parasitics:
            continue
        if sum(lengths.get(layer, 0.0) for layer in SIGNAL_LAYERS) <= minimum_um:
            continue
        samples.append([lengths.get(layer, 0.0) for layer in SIGNAL_LAYERS] +
                       [float(vias.get(cut, 0)) for cut in CUT_LAYERS])
        targets.append(parasitics[name][1])
    return dict(zip(columns, nnls(samples, targets))), len(samples)
