#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Test vector generator for the txdsp testbench
# ============================================================================

import argparse
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import txdsp_model as model

REPORTS = 128
REPORT_START_WORD = 32
NOMINAL_AGE = 20


# ============================================================================
# Stimulus
# ============================================================================

def random_words(rng, count):
    return [(1, rng.getrandbits(96)) for _ in range(count)]


def moderate_coefs(rng, taps):
    # Inner and outer responses stay near the 1:3 ratio of a linear driver so
    # that the sum rarely saturates.
    coefs = []
    for k in range(taps):
        if k == 1:
            inner = rng.randint(50, 90)
        elif k == 0:
            inner = rng.randint(-30, 0)
        else:
            inner = rng.randint(-40, 40) // k
        outer = saturate_coef(3 * inner + rng.randint(-12, 12))
        coefs.extend([inner, outer])
    return coefs


def saturate_coef(value):
    return model.saturate(value, model.COEF_MIN, model.COEF_MAX)


def random_offsets(rng):
    # Sixteen different non-zero offsets in every slice, so that a word
    # corrected with its neighbour's offsets never gives the same codes.
    values = [v for v in range(model.OFFSET_MIN, model.OFFSET_MAX + 1) if v != 0]
    offsets = []
    for _ in range(model.SLICES):
        offsets.extend(rng.sample(values, 16))
    return offsets


def setup_writes(coefs, offsets):
    writes = [(model.COEF_BASE + c, value & 0x3FF) for c, value in enumerate(coefs)]
    writes += [(model.OFFSET_BASE + i, value & 0x3F) for i, value in enumerate(offsets)]
    return writes


def report_words():
    return [16 + (7 * k) // 2 for k in range(REPORTS)]


# ============================================================================
# File output
# ============================================================================

def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def pack(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= value << (width * n)
    return word


def write_stream(folder, words, levels, codes, writes):
    write_lines(folder, "config.hex", [f"{model.write_packet(a, d):08x}" for a, d in writes] + ["00000000"])
    write_lines(folder, "words.hex", [f"{(valid << 96) | symbols:025x}" for valid, symbols in words])
    write_lines(folder, "levels.hex", [f"{pack(word, 2):024x}" for word in levels])
    write_lines(folder, "dac.hex", [f"{pack(word, 8):096x}" for word in codes])
    write_lines(folder, "count.hex", [f"{len(words):08x}"])


def write_values(folder, name, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    write_lines(folder, name, [f"{value & mask:0{digits}x}" for value in values])


# ============================================================================
# Cases
# ============================================================================

def case_workload(rng, taps):
    words = random_words(rng, 2048)
    coefs = moderate_coefs(rng, taps)
    offsets = random_offsets(rng)
    assert all(model.ENTRY_MIN <= x <= model.ENTRY_MAX for t in model.raw_entries(coefs) for x in t)
    return words, coefs, offsets, [], None


def case_fullscale(rng, taps):
    # A mixed-sign pre-cursor puts the outer entry with b = +3 above +511 and
    # the inner entry with b = -3 below -512, so both rails are stored.
    words = random_words(rng, 512)
    coefs = [-60, 30, 170, 500]
    for k in range(2, taps):
        inner = -rng.randint(20, 50) // (k - 1)
        coefs.extend([inner, 3 * inner + rng.randint(-8, 8)])
    offsets = [rng.randint(model.OFFSET_MIN, model.OFFSET_MAX) for _ in range(16 * model.SLICES)]

    raw = [x for t in model.raw_entries(coefs) for x in t]
    assert max(raw) > model.ENTRY_MAX and min(raw) < model.ENTRY_MIN
    return words, coefs, offsets, [], None


def case_valid_gaps(rng, taps):
    # Invalid words carry random symbols, which the block must ignore.
    words = random_words(rng, 512)
    gaps = [(40, 1), (42, 1), (97, 1), (150, 2), (203, 5), (260, 1), (300, 17), (380, 1), (420, 64)]
    for start, length in gaps:
        for i in range(start, start + length):
            words[i] = (0, rng.getrandbits(96))
    coefs = moderate_coefs(rng, taps)
    offsets = random_offsets(rng)
    return words, coefs, offsets, [], None


def case_reports(rng, taps):
    # Table 0 starts a few steps below +511 and table 1 a few steps above -512.
    # Three quarters of the error signs push the main cursor up (even reports)
    # or the first post-cursor down (odd reports), so steps are held at both
    # rails well before the last report.
    words = random_words(rng, 512)
    coefs = [20, 20, 160, 485, -160, -490, 10, 16] + moderate_coefs(rng, taps)[8:]
    offsets = random_offsets(rng)
    levels = model.precode(words)

    reports = []
    for k, word in enumerate(report_words()):
        position = rng.randrange(model.WORD)
        if rng.random() < 0.75:
            tap = 1 + k % 2
            level = model.level_at(levels, word, position + 1 - tap)
            error = (1 if tap == 2 else -1) * model.sign(model.amplitude(level))
        else:
            error = rng.choice((-1, 1))
        reports.append((word, position, error))

    writes = [(model.CONTROL, 1)]
    return words, coefs, offsets, writes, reports


def case_offsets(rng, taps):
    # Eight entries sit at an offset rail, and every report into them pushes
    # outward, so the drain must hold them there.
    words = random_words(rng, 512)
    coefs = moderate_coefs(rng, taps)
    offsets = random_offsets(rng)
    levels = model.precode(words)

    reports = [(word, rng.randrange(model.WORD), rng.choice((-1, 1))) for word in report_words()]
    entries = [model.accumulator_entry(levels, w, p) for w, p, _ in reports]
    railed = list(dict.fromkeys(entries))[:8]
    for n, entry in enumerate(railed):
        offsets[entry] = model.OFFSET_MIN if n % 2 == 0 else model.OFFSET_MAX
    for i, entry in enumerate(entries):
        if entry in railed:
            word, position, _ = reports[i]
            reports[i] = (word, position, 1 if offsets[entry] == model.OFFSET_MIN else -1)

    writes = [(model.SWAP_COUNT, REPORTS), (model.CONTROL, 2)]
    return words, coefs, offsets, writes, reports


CASES = [
    ("workload", 1, case_workload,
     "random valid symbols, moderate coefficients, distinct non-zero offsets"),
    ("fullscale", 2, case_fullscale,
     "main cursor near full scale, stored entries and codes at both rails"),
    ("valid_gaps", 3, case_valid_gaps,
     "pcs_valid low for single words and for runs of 2 to 64 words"),
    ("reports", 4, case_reports,
     "128 reports with tap adaptation, steps held at both entry rails"),
    ("offsets", 5, case_offsets,
     "128 reports with offset adaptation, one swap and one drain"),
]


def held_steps(coefs, levels, reports):
    top = bottom = 0
    for word, position, error in reports:
        amplitudes = [model.amplitude(y) for y in model.tap_levels(levels, word, position, len(coefs) // 2)]
        steps = model.tap_steps(coefs, amplitudes, error)
        entries = model.raw_entries(coefs)
        for index, step, held in steps:
            if held:
                moved = [entries[index // 4][e] + s * step for e, s in model.fed_entries(index)]
                top += max(moved) > model.ENTRY_MAX
                bottom += min(moved) < model.ENTRY_MIN
        coefs = model.apply_steps(coefs, steps)
    return top, bottom


def make_case(folder, seed, builder, taps):
    rng = random.Random(seed)
    words, coefs, offsets, writes, reports = builder(rng, taps)

    levels = model.precode(words)
    codes = model.dac_codes(levels, model.tables(coefs), offsets)
    os.makedirs(folder, exist_ok=True)
    write_stream(folder, words, levels, codes, setup_writes(coefs, offsets) + writes)

    facts = {"words": len(words)}
    flat_codes = {c for word in codes for c in word}
    facts["codes at rails"] = (0x00 in flat_codes, 0xFF in flat_codes)
    if reports is None:
        return facts

    control = writes[-1][1]
    swap_count = dict(writes).get(model.SWAP_COUNT, 0)
    engine = model.Adaptation(coefs, offsets, control, swap_count)
    for word, position, error in reports:
        engine_word = 256 + word + NOMINAL_AGE
        assert model.report_word(word % 256, position, engine_word) == 256 + word
        engine.report(levels, word, position, error)

    write_lines(folder, "reports.hex",
                [f"{model.report_packet(w % 256, p, e):08x}" for w, p, e in reports] + ["00000000"])
    if control & 1:
        write_values(folder, "expected_coefs.hex", engine.coefs, 10)
        write_values(folder, "expected_tables.hex", [x for t in model.tables(engine.coefs) for x in t], 10)
        facts["held steps"] = held_steps(coefs, levels, reports)
        assert min(facts["held steps"]) > 0
    if control & 2:
        write_values(folder, "expected_offsets.hex", engine.offsets, 6)
        moved = sum(1 for a, b in zip(offsets, engine.offsets) if a != b)
        facts["offsets moved"] = moved
    return facts


# ============================================================================
# README
# ============================================================================

def rst_table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def write_readme(out, taps, results):
    case_rows = [("Case", "Words", "Content")]
    for name, _, _, content in CASES:
        case_rows.append((name, str(results[name]["words"]), content))

    file_rows = [
        ("File", "Cases", "Lines", "Content"),
        ("config.hex", "all", "varies", "WRITE packets (8 hex digits), ended by 00000000"),
        ("words.hex", "all", "words", "bit 96 pcs_valid, bits 95:0 pcs_sym (25 hex digits)"),
        ("levels.hex", "all", "words", "precoded level y(n) in bits 2n+1:2n (24 hex digits)"),
        ("dac.hex", "all", "words", "expected dac_code, code n in bits 8n+7:8n (96 hex digits)"),
        ("count.hex", "all", "1", "number of stream words (8 hex digits)"),
        ("reports.hex", "reports, offsets", str(REPORTS + 1), "REPORT packets (8 hex digits), ended by 00000000"),
        ("expected_coefs.hex", "reports", str(2 * taps), "coefficient 2k + m after the last report, f(1, k) at m = 0"),
        ("expected_tables.hex", "reports", str(4 * taps), "stored entry S_j(e) of those coefficients at line 8j + e"),
        ("expected_offsets.hex", "offsets", "128", "offset (s, t) at line 16s + t after the drain"),
    ]

    held = results["reports"]["held steps"]
    moved = results["offsets"]["offsets moved"]
    text = [
        "==========\nTest Cases\n==========",
        "The files in this folder are generated by the reference model "
        "(model/txdsp_model.py) and must not be edited by hand. The command below, "
        f"run from the project root, writes them again for TAPS = {taps}. Every case "
        "has a fixed seed, so the output is identical on every run.",
        f"::\n\n    python3 model/make_cases.py --taps {taps} --out tests/cases",
        "1 Stream\n========",
        "Word 0 of a stream is word 256 after the transmit reset (txdsp Interface "
        "Definition, section 2.5), so stream word i has tag i mod 256. Every word "
        "before and after the stream is idle (pcs_valid = 0). The expected codes of "
        "the last word assume an idle word after it. config.hex is sent before the "
        "stream, and the stream starts once STATUS bit 1 (tables busy) reads 0.",
        "2 Files\n=======",
        "Every file holds one value per line in hexadecimal, without a header, so "
        "that it can be read with $readmemh. Signed values are masked to their field "
        "width (a 10-bit coefficient of -1 is 3ff, a 6-bit offset of -1 is 3f). The "
        "table below lists the files.",
        "\n".join(rst_table(file_rows)),
        "3 Cases\n=======",
        "The table below lists the cases. Coefficients and offsets are random "
        "unless stated.",
        "\n".join(rst_table(case_rows)),
        "In reports and offsets, report k names stream word 16 + floor(7k/2) and is "
        f"sent once the stream has reached word {REPORT_START_WORD}, one report per link_clk cycle, "
        "so that every report is accepted. Each report steps from the coefficients "
        "left by the previous one. config.hex of reports enables tap adaptation "
        "(CONTROL = 1) as its last write. That of offsets writes SWAP_COUNT = "
        f"{REPORTS} and then enables offset adaptation (CONTROL = 2), so exactly one "
        "swap and one drain follow the last report.",
        f"In reports, {held[0]} steps are held at +511 and {held[1]} at -512 by the "
        "anti-windup rule. In offsets, eight offsets start at -32 or +31 and every "
        f"report into them pushes outward, and {moved} offsets move in the drain.",
        "dac.hex of reports and offsets is computed with the configured tables and "
        "offsets. It holds for the words that reach dac_code before the first table "
        "load (reports) or the first drain update (offsets).",
    ]
    paragraphs = [t if "\n" in t else textwrap.fill(t, 76) for t in text]
    write_lines(out, "README.rst", "\n\n".join(paragraphs).split("\n"))


def main():
    parser = argparse.ArgumentParser(description="Write the txdsp test cases.")
    parser.add_argument("--taps", type=int, default=model.TAPS)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.taps % 2 or not 6 <= args.taps <= 10:
        parser.error("TAPS must be even, 6 to 10")

    results = {}
    for name, seed, builder, _ in CASES:
        results[name] = make_case(os.path.join(args.out, name), seed, builder, args.taps)
        print(f"{name:12s} {results[name]}")
    assert results["fullscale"]["codes at rails"] == (True, True)
    write_readme(args.out, args.taps, results)


if __name__ == "__main__":
    main()
