# ============================================================================
# txdsp_model.py  Bit-exact reference model of the txdsp datapath
# ============================================================================

WORD = 48
TAPS = 8
SLICES = 8

ENTRY_MIN, ENTRY_MAX = -512, 511
COEF_MIN, COEF_MAX = -512, 511
OFFSET_MIN, OFFSET_MAX = -32, 31
ACCUM_MIN, ACCUM_MAX = -32768, 32767
CODE_MIN, CODE_MAX = -128, 127
HISTORY_DELAY = 6
AGE_MIN, AGE_MAX = HISTORY_DELAY + 3, HISTORY_DELAY + 256
AGE_WINDOW = AGE_MAX - 255
DELAY_MIN, DELAY_MAX = 3, 6

CONTROL = 0x000
SWAP_COUNT = 0x005
COEF_BASE = 0x100
OFFSET_BASE = 0x200

# symbol bits 00, 01, 10, 11 as integers
GRAY_LEVEL = (0, 1, 3, 2)


def saturate(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def amplitude(level):
    return 2 * level - 3


# ============================================================================
# Symbols and precoder
# ============================================================================

def decode(valid, symbols):
    if not valid:
        return [0] * WORD
    return [GRAY_LEVEL[(symbols >> (2 * n)) & 3] for n in range(WORD)]


def precode(words, state=0):
    levels = []
    for valid, symbols in words:
        word = []
        for x in decode(valid, symbols):
            state = (x - state) % 4
            word.append(state)
        levels.append(word)
    return levels


def idle_word(previous_level):
    return precode([(0, 0)], previous_level)[0]


def level_at(levels, word, position):
    # Positions outside 0..47 belong to the neighbouring words, and every
    # word before the first one holds levels of 0.
    word += position // WORD
    position %= WORD
    if word < 0:
        return 0
    return levels[word][position]


def tap_levels(levels, word, position, taps=TAPS):
    return [level_at(levels, word, position + 1 - k) for k in range(taps)]


# ============================================================================
# Tap-pair tables
# ============================================================================

def coefficient_index(magnitude, tap):
    return 2 * tap + (1 if magnitude == 3 else 0)


def raw_entries(coefs):
    tables_ = []
    for j in range(len(coefs) // 4):
        entries = []
        for e in range(8):
            a = 3 if e >> 2 else 1
            b = amplitude(e & 3)
            first = coefs[coefficient_index(a, 2 * j)]
            second = coefs[coefficient_index(abs(b), 2 * j + 1)]
            entries.append(first + sign(b) * second)
        tables_.append(entries)
    return tables_


def tables(coefs):
    return [[saturate(x, ENTRY_MIN, ENTRY_MAX) for x in entries] for entries in raw_entries(coefs)]


def lookup(table, level_a, level_b):
    if level_a >> 1:
        return table[4 * (level_a & 1) + level_b]
    return ~table[4 * (1 - (level_a & 1)) + (3 - level_b)]


# ============================================================================
# Sum, offset and DAC code
# ============================================================================

def transition(previous_level, level):
    return 4 * previous_level + level


def offset_index(position, previous_level, level):
    return 16 * (position % SLICES) + transition(previous_level, level)


def dac_code(total):
    return saturate(total >> 2, CODE_MIN, CODE_MAX) + 128


def equalize(tables_, flat, index):
    return sum(lookup(table, flat[index + 1 - 2 * j], flat[index - 2 * j]) for j, table in enumerate(tables_))


def dac_codes(levels, tables_, offsets, previous=None, following=None):
    # The word after the last one defaults to an idle word, which is what the
    # block precodes once pcs_valid falls.
    if previous is None:
        previous = [0] * WORD
    if following is None:
        following = idle_word(levels[-1][-1])
    flat = list(previous)
    for word in levels:
        flat.extend(word)
    flat.extend(following)

    codes = []
    for i in range(len(levels)):
        word_codes = []
        for n in range(WORD):
            index = WORD * (i + 1) + n
            total = equalize(tables_, flat, index)
            total += 4 * offsets[offset_index(n, flat[index - 1], flat[index])]
            word_codes.append(dac_code(total))
        codes.append(word_codes)
    return codes


# ============================================================================
# Report acceptance
# ============================================================================

def history_words(engine_word):
    # First and last word in the history SRAMs in a read cycle
    return engine_word - 257 - HISTORY_DELAY, engine_word - 2 - HISTORY_DELAY


def report_age(engine_tag, tag):
    # A tag gives the age modulo 256, and the engine reads it in the 256
    # ages that start at AGE_WINDOW.
    return AGE_WINDOW + (engine_tag - tag - AGE_WINDOW) % 256


def report_accepted(position, age, words_sent):
    return position <= WORD - 1 and AGE_MIN <= age <= AGE_MAX and age <= words_sent - 1


def report_word(tag, position, engine_word):
    age = report_age(engine_word % 256, tag)
    if not report_accepted(position, age, engine_word):
        return None
    return engine_word - age


def link_age_range():
    # Ages at link_in that every delay from link_in to the read cycle
    # carries into the accepted range
    return AGE_MIN - DELAY_MIN, AGE_MAX - DELAY_MAX


# ============================================================================
# Tap adaptation
# ============================================================================

def fed_entries(index):
    tap, outer = divmod(index, 2)
    if tap % 2 == 0:
        return [(4 * outer + v, 1) for v in range(4)]
    magnitude = 3 if outer else 1
    return [(4 * u + v, sign(amplitude(v))) for u in range(2) for v in range(4) if abs(amplitude(v)) == magnitude]


def at_limit(value, move, low, high):
    return (move > 0 and value >= high) or (move < 0 and value <= low)


def step_held(coefs, index, step, entries=None):
    if at_limit(coefs[index], step, COEF_MIN, COEF_MAX):
        return True
    if entries is None:
        entries = raw_entries(coefs)
    table = entries[index // 4]
    return any(at_limit(table[e], s * step, ENTRY_MIN, ENTRY_MAX) for e, s in fed_entries(index))


def tap_steps(coefs, amplitudes, error):
    # Every step is decided from the coefficients before the report, so two
    # steps into one entry can together leave it one past a rail.
    entries = raw_entries(coefs)
    steps = []
    for k, a in enumerate(amplitudes):
        index = coefficient_index(abs(a), k)
        step = -error * sign(a)
        steps.append((index, step, step_held(coefs, index, step, entries)))
    return steps


def apply_steps(coefs, steps):
    updated = list(coefs)
    for index, step, held in steps:
        if not held:
            updated[index] += step
    return updated


def apply_report(coefs, levels, word, position, error):
    amplitudes = [amplitude(y) for y in tap_levels(levels, word, position, len(coefs) // 2)]
    return apply_steps(coefs, tap_steps(coefs, amplitudes, error))


# ============================================================================
# Offset adaptation
# ============================================================================

def accumulator_entry(levels, word, position):
    return offset_index(position, level_at(levels, word, position - 1), level_at(levels, word, position))


def accumulate(bank, levels, word, position, error):
    bank = list(bank)
    entry = accumulator_entry(levels, word, position)
    bank[entry] = saturate(bank[entry] + error, ACCUM_MIN, ACCUM_MAX)
    return bank


def drain(offsets, bank):
    moved = [saturate(offset - sign(total), OFFSET_MIN, OFFSET_MAX) for offset, total in zip(offsets, bank)]
    return moved, [0] * len(bank)


class Adaptation:
    # The drain is applied at once when a swap falls due. That matches the
    # block as long as every drain ends before the next swap falls due.

    def __init__(self, coefs, offsets, control=0, swap_count=0):
        self.coefs = list(coefs)
        self.offsets = list(offsets)
        self.control = control
        self.swap_count = swap_count
        self.banks = [[0] * len(offsets), [0] * len(offsets)]
        self.active = 0
        self.count = 0

    def report(self, levels, word, position, error):
        if self.control & 1:
            self.coefs = apply_report(self.coefs, levels, word, position, error)

        if self.control & 2:
            self.banks[self.active] = accumulate(self.banks[self.active], levels, word, position, error)
            self.count += 1
            if self.count == self.swap_count:
                self.count = 0
                self.active ^= 1
                drained = self.active ^ 1
                self.offsets, self.banks[drained] = drain(self.offsets, self.banks[drained])


# ============================================================================
# Link packets
# ============================================================================

def write_packet(address, data):
    return (0x2 << 28) | ((address & 0xFFF) << 16) | (data & 0xFFFF)


def report_packet(tag, position, error):
    return (0x1 << 28) | ((tag & 0xFF) << 20) | ((position & 0x3F) << 14) | ((1 if error < 0 else 0) << 13)
