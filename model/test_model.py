# ============================================================================
# test_model.py  Hand-worked checks of the txdsp reference model
# ============================================================================

import filecmp
import os
import re
import random
import subprocess
import sys

import txdsp_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def encode(levels):
    return sum(model.GRAY_LEVEL[y] << (2 * n) for n, y in enumerate(levels))


def coefs_with(**values):
    # Keys name f(m, k) as f1_k or f3_k.
    coefs = [0] * (2 * model.TAPS)
    for name, value in values.items():
        magnitude, tap = name[1], int(name[3:])
        coefs[model.coefficient_index(int(magnitude), tap)] = value
    return coefs


# ============================================================================
# Symbols and precoder
# ============================================================================

def test_gray_map():
    symbols = 0b10_11_01_00
    assert model.decode(1, symbols)[:5] == [0, 1, 2, 3, 0]
    assert [model.amplitude(x) for x in range(4)] == [-3, -1, 1, 3]


def test_invalid_word_enters_as_zero_symbols():
    assert model.decode(0, (1 << 96) - 1) == [0] * 48
    assert model.precode([(0, (1 << 96) - 1)], state=2) == [[2] * 48]
    assert model.idle_word(1)[:4] == [3, 1, 3, 1]


def test_precoder_hand_worked():
    x = [1, 2, 3, 0, 3] + [0] * 43
    y = model.precode([(1, encode(x))])[0]
    assert y[:8] == [1, 1, 2, 2, 1, 3, 1, 3]

    carried = model.precode([(1, encode(x)), (1, encode([2] + [0] * 47))])[1]
    assert carried[:3] == [3, 1, 3]


def test_precoder_inverts_one_plus_d():
    rng = random.Random(11)
    words = [(1, rng.getrandbits(96)) for _ in range(20)]
    levels = model.precode(words)
    previous = 0
    for (valid, symbols), word in zip(words, levels):
        for x, y in zip(model.decode(valid, symbols), word):
            assert (y + previous) % 4 == x
            previous = y


def test_precoder_prefix_sum_form():
    rng = random.Random(12)
    words = [(1, rng.getrandbits(96)) for _ in range(20)]
    levels = model.precode(words)
    state = 0
    for (valid, symbols), word in zip(words, levels):
        alternating = 0
        for n, x in enumerate(model.decode(valid, symbols)):
            alternating = x - alternating
            expected = alternating - state if n % 2 == 0 else alternating + state
            assert word[n] == expected % 4
        state = (alternating + state) % 4


# ============================================================================
# Tables
# ============================================================================

def test_table_entries_hand_worked():
    coefs = coefs_with(f1_0=10, f3_0=30, f1_1=100, f3_1=300)
    tables = model.tables(coefs)
    assert tables[0] == [-290, -90, 110, 310, -270, -70, 130, 330]
    assert tables[1:] == [[0] * 8] * 3


def test_table_saturation():
    coefs = coefs_with(f1_0=-60, f3_0=30, f1_1=170, f3_1=500)
    assert model.raw_entries(coefs)[0] == [-560, -230, 110, 440, -470, -140, 200, 530]
    assert model.tables(coefs)[0] == [-512, -230, 110, 440, -470, -140, 200, 511]


def test_derived_half_is_ones_complement():
    rng = random.Random(13)
    coefs = [rng.randint(-200, 200) for _ in range(4)]
    table = model.tables(coefs + [0] * 12)[0]
    for level_a in range(4):
        for level_b in range(4):
            a, b = model.amplitude(level_a), model.amplitude(level_b)
            full = model.sign(a) * coefs[model.coefficient_index(abs(a), 0)]
            full += model.sign(b) * coefs[model.coefficient_index(abs(b), 1)]
            output = model.lookup(table, level_a, level_b)
            assert output == ~model.lookup(table, 3 - level_a, 3 - level_b)
            assert output == (full if a > 0 else full - 1)


# ============================================================================
# DAC code
# ============================================================================

def test_dac_code_hand_worked():
    tables = model.tables(coefs_with(f1_0=10, f3_0=30, f1_1=100, f3_1=300))
    offsets = [0] * 128
    for s in range(8):
        offsets[16 * s + 15] = -5
        offsets[16 * s + 0] = 2

    # 330 - 20 = 310, floor(310 / 4) = 77
    high = model.dac_codes([[3] * 48], tables, offsets, [3] * 48, [3] * 48)
    assert high == [[0xCD] * 48]

    # ~330 - 3 + 8 = -326, floor(-326 / 4) = -82
    low = model.dac_codes([[0] * 48], tables, offsets, [0] * 48, [0] * 48)
    assert low == [[0x2E] * 48]


def test_dac_code_rounding_and_saturation():
    totals = [-1, 3, 4, 507, 508, 512, -512, -513, -516, 5000]
    assert [model.dac_code(t) for t in totals] == [127, 128, 129, 254, 255, 255, 0, 0, 0, 255]


def test_zero_tables_give_minus_one_for_negative_first_level():
    # With every coefficient and offset at 0, a table whose first level is
    # negative gives ~0 = -1, so idle words (all levels 0) drive 0x7F.
    zero = model.tables([0] * 16)
    offsets = [0] * 128
    assert model.dac_codes([[0] * 48], zero, offsets, [0] * 48, [0] * 48) == [[0x7F] * 48]
    assert model.dac_codes([[3] * 48], zero, offsets, [3] * 48, [3] * 48) == [[0x80] * 48]


def test_taps_reach_neighbouring_words():
    tables = model.tables(coefs_with(f3_0=40, f1_7=100))
    previous = [0] * 42 + [2] + [0] * 5
    word = [0] * 47 + [2]
    following = [3] + [0] * 47
    codes = model.dac_codes([word], tables, [0] * 128, previous, following)[0]

    # position 47: table 0 sees +3 in the next word and +1, the others -1
    assert codes[47] == model.dac_code(40 - 3)

    # position 0: table 3 sees -3 and +1 in the previous word, ~(-100) = 99
    assert codes[0] == model.dac_code(99 - 41 - 2)


# ============================================================================
# Reports
# ============================================================================

def test_report_age_window():
    # tag 44 in the DAC register
    assert model.report_age(44, 37) == 7
    assert model.report_age(44, 36) == 8
    assert model.report_age(44, 35) == 9
    assert model.report_age(44, 38) == 262
    assert model.report_age(44, 45) == 255
    assert model.report_age(3, 252) == 7


def test_report_age_range():
    assert not model.report_accepted(47, 8, 1000)
    assert model.report_accepted(47, 9, 1000)
    assert model.report_accepted(0, 262, 1000)
    assert not model.report_accepted(0, 263, 1000)
    assert not model.report_accepted(48, 10, 1000)
    assert model.report_accepted(0, 262, 263)
    assert not model.report_accepted(0, 262, 262)
    assert model.report_accepted(0, 9, 10)
    assert not model.report_accepted(0, 10, 10)


def test_accepted_windows_are_stored():
    # The window of word w reaches words w-1 and w+1.
    engine_word = 1001
    first, last = model.history_words(engine_word)
    for age in range(model.AGE_MIN, model.AGE_MAX + 1):
        word = engine_word - age
        assert first <= word - 1 and word + 1 <= last
    assert engine_word - (model.AGE_MIN - 1) + 1 > last
    assert engine_word - (model.AGE_MAX + 1) - 1 < first
    assert last - first + 1 == 256


def test_report_word_from_tag():
    assert model.report_word(35, 47, 300) == 291
    assert model.report_word(36, 47, 300) is None
    assert model.report_word(37, 47, 300) is None
    assert model.report_word(38, 0, 300) == 38
    assert model.report_word(45, 0, 300) == 45
    assert model.report_word(1, 0, 100) == 1
    assert model.report_word(0, 0, 100) is None


def test_link_age_boundaries():
    youngest, oldest = model.link_age_range()
    assert (youngest, oldest) == (6, 256)
    delays = range(model.DELAY_MIN, model.DELAY_MAX + 1)
    word = 5000
    for delay in delays:
        for link_age in (youngest, oldest):
            assert model.report_word(word % 256, 47, word + link_age + delay) == word

    # one beyond either end, some delay drops the report
    assert any(model.report_word(word % 256, 47, word + youngest - 1 + d) is None for d in delays)
    assert any(model.report_word(word % 256, 0, word + oldest + 1 + d) is None for d in delays)

    # younger still, the tag aliases onto the word 256 before
    assert model.report_word(word % 256, 47, word + 2 + model.DELAY_MIN) == word - 256


def test_tap_window_crosses_words():
    levels = [[0] * 42 + [3, 2, 1, 0, 3, 2], [1] * 48, [2] + [0] * 47]
    assert model.tap_levels(levels, 1, 0) == [1, 1, 2, 3, 0, 1, 2, 3]
    assert model.tap_levels(levels, 1, 47)[:3] == [2, 1, 1]
    assert model.tap_levels([[1] * 48, [1] * 48], 0, 2) == [1, 1, 1, 1, 0, 0, 0, 0]


def test_step_direction():
    coefs = [0] * 16
    steps = model.tap_steps(coefs, [3, -1, 1, -3, 1, 1, 1, 1], 1)
    assert model.apply_steps(coefs, steps) == [0, -1, 1, 0, -1, 0, 0, 1, -1, 0, -1, 0, -1, 0, -1, 0]


def test_anti_windup_top_rail():
    coefs = coefs_with(f3_0=255, f3_1=256)
    assert model.raw_entries(coefs)[0][7] == 511
    up = model.tap_steps(coefs, [3, 1, 1, 1, 1, 1, 1, 1], -1)
    assert [held for _, _, held in up] == [True] + [False] * 7
    down = model.tap_steps(coefs, [3, 1, 1, 1, 1, 1, 1, 1], 1)
    assert not any(held for _, _, held in down)


def test_anti_windup_bottom_rail():
    coefs = coefs_with(f1_0=-256, f3_1=256)
    assert model.raw_entries(coefs)[0][0] == -512
    steps = model.tap_steps(coefs, [1, -3, 1, 1, 1, 1, 1, 1], 1)
    assert [held for _, _, held in steps] == [True, True] + [False] * 6
    steps = model.tap_steps(coefs, [1, -3, 1, 1, 1, 1, 1, 1], -1)
    assert not any(held for _, _, held in steps)


def test_anti_windup_coefficient_rails():
    coefs = coefs_with(f1_2=511, f3_2=-512)
    assert model.step_held(coefs, model.coefficient_index(1, 2), 1)
    assert not model.step_held(coefs, model.coefficient_index(1, 2), -1)
    assert model.step_held(coefs, model.coefficient_index(3, 2), -1)
    assert not model.step_held(coefs, model.coefficient_index(3, 2), 1)


def test_entry_written_beyond_rail_steps_only_back():
    # Entry 7 is 600 before saturation. Steps back toward the range are taken,
    # and steps further out are held.
    coefs = coefs_with(f3_0=300, f3_1=300)
    assert model.tables(coefs)[0][7] == 511
    inward = model.tap_steps(coefs, [3, 3, 1, 1, 1, 1, 1, 1], 1)
    assert [held for _, _, held in inward] == [False] * 8
    outward = model.tap_steps(coefs, [3, 3, 1, 1, 1, 1, 1, 1], -1)
    assert [held for _, _, held in outward] == [True, True] + [False] * 6


def test_steps_decided_before_report():
    coefs = coefs_with(f3_0=255, f3_1=255)
    stepped = model.apply_steps(coefs, model.tap_steps(coefs, [3, 3, 1, 1, 1, 1, 1, 1], -1))
    assert stepped[1] == 256 and stepped[3] == 256
    assert model.raw_entries(stepped)[0][7] == 512
    assert model.tables(stepped)[0][7] == 511


# ============================================================================
# Offset adaptation
# ============================================================================

def test_accumulator_entry():
    levels = [[0] * 47 + [2], [3] + [1] * 12 + [2] + [0] * 34]
    assert model.accumulator_entry(levels, 1, 0) == 11
    assert model.accumulator_entry(levels, 1, 13) == 16 * 5 + 4 * 1 + 2


def test_accumulator_saturation():
    levels = [[0] * 48]
    bank = [0] * 128
    bank[0] = 32767
    assert model.accumulate(bank, levels, 0, 0, 1)[0] == 32767
    bank[0] = -32768
    assert model.accumulate(bank, levels, 0, 0, -1)[0] == -32768
    assert model.accumulate(bank, levels, 0, 0, 1)[0] == -32767


def test_drain():
    offsets, bank = model.drain([5, 5, 5, -32, 31, 31, 31], [3, -2, 0, 7, -1, 4, -32768])
    assert offsets == [4, 6, 5, -32, 31, 30, 31]
    assert bank == [0] * 7


def test_swap_after_count():
    levels = [[0] * 48, [0] * 48]
    engine = model.Adaptation([0] * 16, [0] * 128, control=2, swap_count=2)
    engine.report(levels, 1, 9, 1)
    engine.report(levels, 1, 17, 1)
    assert engine.active == 1
    assert engine.offsets[16] == -1
    assert engine.banks == [[0] * 128, [0] * 128]
    engine.report(levels, 1, 0, -1)
    assert engine.banks[1][0] == -1
    assert engine.coefs == [0] * 16


# ============================================================================
# Generated cases
# ============================================================================

def test_cases_match_model(tmp_path):
    # The cases are generated for the design's TAPS, which the README of the
    # folder records in its command line.
    cases = os.path.join(ROOT, "tests", "cases")
    with open(os.path.join(cases, "README.rst")) as readme:
        taps = re.search(r"--taps (\d+)", readme.read()).group(1)
    command = [sys.executable, os.path.join(ROOT, "model", "make_cases.py"), "--taps", taps, "--out", str(tmp_path)]
    subprocess.run(command, check=True, capture_output=True)
    for folder, _, names in os.walk(tmp_path):
        for name in names:
            generated = os.path.join(folder, name)
            committed = os.path.join(cases, os.path.relpath(generated, tmp_path))
            assert filecmp.cmp(generated, committed, shallow=False), committed


# ============================================================================
# Anti-windup at the entry limits
# ============================================================================

def pair_steps(coefs, first, second, error):
    # Taps 2 and up see inner levels, so only table 0 is near a limit.
    amplitudes = [first, second] + [1] * (len(coefs) // 2 - 2)
    return model.tap_steps(coefs, amplitudes, error)


def test_windup_top_limit_steps_back():
    coefs = coefs_with(f3_0=300, f3_1=211)
    assert model.raw_entries(coefs)[0][7] == 511

    # outer levels of either sign, error signs asking both to decrease
    for amplitude in (3, -3):
        steps = pair_steps(coefs, amplitude, amplitude, model.sign(amplitude))
        assert steps[:2] == [(1, -1, False), (3, -1, False)]

    entries = []
    for _ in range(4):
        coefs = model.apply_steps(coefs, pair_steps(coefs, 3, 3, 1))
        entries.append(model.tables(coefs)[0][7])
    assert coefs[1] == 296 and coefs[3] == 207
    assert entries == [509, 507, 505, 503]


def test_windup_top_limit_holds_increase():
    coefs = coefs_with(f3_0=300, f3_1=211)
    for amplitude in (3, -3):
        steps = pair_steps(coefs, amplitude, amplitude, -model.sign(amplitude))
        assert steps[:2] == [(1, 1, True), (3, 1, True)]
        stepped = model.apply_steps(coefs, steps)
        assert stepped[1] == 300 and stepped[3] == 211
        assert model.raw_entries(stepped)[0][7] == 511

    # back from 509, both steps are taken and the entry ends on the limit
    below = coefs_with(f3_0=299, f3_1=210)
    stepped = model.apply_steps(below, pair_steps(below, 3, 3, -1))
    assert stepped[1] == 300 and stepped[3] == 211
    assert [held for _, _, held in pair_steps(stepped, 3, 3, -1)][:2] == [True, True]


def test_windup_bottom_limit():
    coefs = coefs_with(f3_0=-300, f3_1=-212)
    assert model.raw_entries(coefs)[0][7] == -512

    down = pair_steps(coefs, 3, 3, 1)
    assert down[:2] == [(1, -1, True), (3, -1, True)]
    assert model.apply_steps(coefs, down)[:4] == [0, -300, 0, -212]

    up = pair_steps(coefs, 3, 3, -1)
    assert up[:2] == [(1, 1, False), (3, 1, False)]
    stepped = model.apply_steps(coefs, up)
    assert stepped[1] == -299 and stepped[3] == -211
    assert model.raw_entries(stepped)[0][7] == -510


def test_windup_odd_tap_follows_sign_of_b():
    # Entry 4 holds f(3, 0) - f(3, 1), so a decrease of f(3, 1) raises it.
    bottom = coefs_with(f3_0=-300, f3_1=212)
    assert model.raw_entries(bottom)[0][4] == -512
    assert pair_steps(bottom, 3, 3, 1)[:2] == [(1, -1, True), (3, -1, False)]
    assert pair_steps(bottom, 3, 3, -1)[:2] == [(1, 1, False), (3, 1, True)]
    stepped = model.apply_steps(bottom, pair_steps(bottom, 3, 3, 1))
    assert stepped[1] == -300 and stepped[3] == 211
    assert model.raw_entries(stepped)[0][4] == -511

    top = coefs_with(f3_0=300, f3_1=-211)
    assert model.raw_entries(top)[0][4] == 511
    assert pair_steps(top, 3, 3, 1)[:2] == [(1, -1, False), (3, -1, True)]
    assert pair_steps(top, 3, 3, -1)[:2] == [(1, 1, True), (3, 1, False)]

    # inner levels: entry 1 holds f(1, 0) - f(1, 1)
    inner = coefs_with(f1_0=300, f1_1=-211)
    assert model.raw_entries(inner)[0][1] == 511
    assert pair_steps(inner, 1, 1, 1)[:2] == [(0, -1, False), (2, -1, True)]
    assert pair_steps(inner, 1, 1, -1)[:2] == [(0, 1, True), (2, 1, False)]
