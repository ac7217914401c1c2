"""Reference model of the searcher, written from the interface specification.

Build the settings of a window and search a snapshot:

    from srch_model import Settings, Snapshot, search, report_words
    settings = Settings.for_code(code_number, chip, symbols=10, thr_mult=0x40)
    result = search(Snapshot.from_words(words), settings)
    words = report_words(result.paths, slot=3)

The revision is a parameter: search(..., revision="A"), "B" (threshold
floor and merge rule), "B-floor" (revision B without the merge rule) or
"C-metal" (revision B with the report's OVERFLOW flag, which
report_words(result.paths, overflow=result.overflow) puts in bit 54).
result.profile, result.noise_mean, result.noise_threshold and
result.threshold give the intermediate values, and result.events records
what the path list did with each candidate.

python3 model/gen_cases.py writes tests/cases/ and python3 model/test_model.py
runs the self-check.
"""

from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

# SIZES

SAMPLES = 6144
HYPOTHESES = 1024
SYMBOL_CHIPS = 256
MAX_SYMBOLS = 10
FRAME_CHIPS = 38400
SEQUENCE_LENGTH = 2 ** 18 - 1
STATE_MASK = 2 ** 18 - 1
Q_ADVANCE = 131072
LIST_SIZE = 16
ENERGY_MAX = 2 ** 32 - 1
FLOOR_UNIT = 4096

X_Q_TAPS = (4, 6, 15)
Y_Q_TAPS = (5, 6, 8, 9, 10, 11, 12, 13, 14, 15)


# CODE GENERATOR

def x_next(x):
    feedback = (x ^ (x >> 7)) & 1
    return (x >> 1) | (feedback << 17)


def y_next(y):
    feedback = (y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1
    return (y >> 1) | (feedback << 17)


def tap_parity(state, taps):
    bit = 0
    for tap in taps:
        bit ^= (state >> tap) & 1
    return bit


def i_bit(x, y):
    return (x ^ y) & 1


def q_bit(x, y):
    return tap_parity(x, X_Q_TAPS) ^ tap_parity(y, Y_Q_TAPS)


def code_chips(code_x, code_y, code_xf, chip, count, wrap=True):
    """I and Q code bits (0 or 1) of count chips from the given state.

    wrap=False keeps both registers stepping at the frame end, as a
    generator without the reload would.
    """
    x = code_x & STATE_MASK
    y = code_y & STATE_MASK
    bits_i = np.zeros(count, dtype=np.int64)
    bits_q = np.zeros(count, dtype=np.int64)
    for t in range(count):
        bits_i[t] = i_bit(x, y)
        bits_q[t] = q_bit(x, y)
        if wrap and chip == FRAME_CHIPS - 1:
            x = code_xf & STATE_MASK
            y = STATE_MASK
            chip = 0
        else:
            x = x_next(x)
            y = y_next(y)
            chip = (chip + 1) % FRAME_CHIPS
    return bits_i, bits_q


def chip_values(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


# SEQUENCES OF 3GPP TS 25.213, 5.2.2

@lru_cache(maxsize=None)
def x_sequence():
    x = bytearray(SEQUENCE_LENGTH + 18)
    x[0] = 1
    for i in range(SEQUENCE_LENGTH):
        x[i + 18] = x[i + 7] ^ x[i]
    return np.frombuffer(bytes(x[:SEQUENCE_LENGTH]), dtype=np.uint8)


@lru_cache(maxsize=None)
def y_sequence():
    y = bytearray(SEQUENCE_LENGTH + 18)
    for i in range(18):
        y[i] = 1
    for i in range(SEQUENCE_LENGTH):
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    return np.frombuffer(bytes(y[:SEQUENCE_LENGTH]), dtype=np.uint8)


def sequence_state(sequence, start):
    state = 0
    for bit in range(18):
        state |= int(sequence[(start + bit) % SEQUENCE_LENGTH]) << bit
    return state


def code_x_state(code_number, chip):
    return sequence_state(x_sequence(), code_number + chip)


def code_xf_state(code_number):
    return code_x_state(code_number, 0)


def code_y_state(chip):
    return sequence_state(y_sequence(), chip)


def direct_code(code_number, first_chip, count):
    """I and Q code bits taken straight from the sequences, chip i mod 38,400."""
    frame_chip = (first_chip + np.arange(count, dtype=np.int64)) % FRAME_CHIPS
    x = x_sequence()
    y = y_sequence()
    bits_i = x[(frame_chip + code_number) % SEQUENCE_LENGTH] ^ y[frame_chip]
    shifted = (frame_chip + Q_ADVANCE) % SEQUENCE_LENGTH
    bits_q = x[(shifted + code_number) % SEQUENCE_LENGTH] ^ y[shifted]
    return bits_i.astype(np.int64), bits_q.astype(np.int64)


# SETTINGS

@dataclass(frozen=True)
class Settings:
    symbols: int
    code_x: int
    code_y: int
    code_xf: int
    chip: int
    thr_mult: int
    thr_floor: int = 0            # revision B only

    @classmethod
    def for_code(cls, code_number, chip, symbols, thr_mult, thr_floor=0):
        return cls(symbols=symbols,
                   code_x=code_x_state(code_number, chip),
                   code_y=code_y_state(chip),
                   code_xf=code_xf_state(code_number),
                   chip=chip,
                   thr_mult=thr_mult,
                   thr_floor=thr_floor)

    def check(self):
        assert 1 <= self.symbols <= MAX_SYMBOLS
        assert 0 <= self.chip < FRAME_CHIPS
        assert 0 <= self.thr_mult <= 0xFF
        assert 0 <= self.thr_floor <= 0xFF
        for state in (self.code_x, self.code_y, self.code_xf):
            assert 0 <= state <= STATE_MASK

    def words(self, revision="A"):
        words = [self.symbols, self.code_x, self.code_y, self.code_xf, self.chip, self.thr_mult]
        if REVISIONS[revision].floor:
            words.append(self.thr_floor)
        return words


# CAPTURE

def signed4(value):
    value &= 0xF
    return value - 16 if value & 0x8 else value


@dataclass
class Snapshot:
    """Samples of both antennas, real and imaginary parts as int arrays [antenna, sample]."""
    real: np.ndarray
    imag: np.ndarray

    @classmethod
    def zeros(cls):
        return cls(np.zeros((2, SAMPLES), dtype=np.int64), np.zeros((2, SAMPLES), dtype=np.int64))

    @classmethod
    def from_words(cls, words):
        words = np.asarray(words, dtype=np.int64)
        assert words.shape == (SAMPLES,)
        snapshot = cls.zeros()
        for antenna, shift in ((0, 0), (1, 8)):
            snapshot.real[antenna] = [signed4(w >> (shift + 4)) for w in words]
            snapshot.imag[antenna] = [signed4(w >> shift) for w in words]
        return snapshot

    def check(self):
        for part in (self.real, self.imag):
            assert part.shape == (2, SAMPLES)
            assert part.min() >= -8 and part.max() <= 7

    def words(self):
        self.check()
        word = np.zeros(SAMPLES, dtype=np.int64)
        for antenna, shift in ((0, 0), (1, 8)):
            word |= (self.real[antenna] & 0xF) << (shift + 4)
            word |= (self.imag[antenna] & 0xF) << shift
        return [int(w) for w in word]


def capture(stream, slot_flags):
    """Snapshot of the 6,144 valid samples that start at the first slot strobe."""
    start = list(slot_flags).index(True)
    words = list(stream)[start:start + SAMPLES]
    assert len(words) == SAMPLES
    return Snapshot.from_words(words)


# CORRELATION AND ENERGY

def correlation(snapshot, bits_i, bits_q, symbols):
    """A(k, h) for both antennas, as int arrays [antenna, symbol, hypothesis]."""
    span = 512 * (symbols - 1) + HYPOTHESES + 2 * SYMBOL_CHIPS
    real = np.zeros((2, span), dtype=np.int64)
    imag = np.zeros((2, span), dtype=np.int64)
    used = min(span, SAMPLES)
    real[:, :used] = snapshot.real[:, :used]
    imag[:, :used] = snapshot.imag[:, :used]

    index = np.arange(HYPOTHESES)[:, None] + 2 * np.arange(SYMBOL_CHIPS)[None, :]
    code_i = chip_values(bits_i)
    code_q = chip_values(bits_q)
    out_real = np.zeros((2, symbols, HYPOTHESES), dtype=np.int64)
    out_imag = np.zeros((2, symbols, HYPOTHESES), dtype=np.int64)
    for k in range(symbols):
        chips = slice(SYMBOL_CHIPS * k, SYMBOL_CHIPS * (k + 1))
        for antenna in range(2):
            s_real = real[antenna, 512 * k + index]
            s_imag = imag[antenna, 512 * k + index]

            # s x conj(c)
            out_real[antenna, k] = s_real @ code_i[chips] + s_imag @ code_q[chips]
            out_imag[antenna, k] = s_imag @ code_i[chips] - s_real @ code_q[chips]
    return out_real, out_imag


def energy_profile(corr_real, corr_imag):
    energy = (corr_real ** 2 + corr_imag ** 2).sum(axis=(0, 1))
    assert energy.max() <= ENERGY_MAX
    return [int(e) for e in energy]


# THRESHOLD

def noise_mean(profile):
    return min(sum(profile) >> 10, ENERGY_MAX)


def threshold(mean, thr_mult):
    return min((mean * thr_mult) >> 4, ENERGY_MAX)


def floored_threshold(noise_threshold, thr_floor):
    return max(noise_threshold, thr_floor * FLOOR_UNIT)


# PEAKS

@dataclass(frozen=True)
class Candidate:
    h: int
    delay: int
    energy: int


def interpolation_offset(a, b, c):
    den = 2 * (2 * b - a - c)
    assert den > 0
    q = (32 * abs(a - c) + den) // (2 * den)
    assert 0 <= q <= 8
    return q if c > a else -q


def find_candidates(profile, thr):
    found = []
    for h in range(1, HYPOTHESES - 1):
        a, b, c = profile[h - 1], profile[h], profile[h + 1]
        if b > thr and b > a and b >= c:
            found.append(Candidate(h, 16 * h + interpolation_offset(a, b, c), b))
    return found


# PATH LIST

@dataclass(frozen=True)
class MergeRule:
    distance: int
    candidate_wins_tie: bool


# On equal energy revision B keeps whichever path sorts first, which is the
# listed one unless the candidate has the smaller delay.
REV_A = MergeRule(distance=32, candidate_wins_tie=True)
REV_B = MergeRule(distance=24, candidate_wins_tie=False)


@dataclass(frozen=True)
class Revision:
    rule: MergeRule
    floor: bool
    overflow: bool = False


REVISIONS = {
    "A": Revision(REV_A, floor=False),
    "B": Revision(REV_B, floor=True),
    "B-floor": Revision(REV_A, floor=True),
    "C-metal": Revision(REV_B, floor=True, overflow=True),
}


@dataclass(frozen=True)
class Path:
    delay: int
    energy: int


@dataclass(frozen=True)
class Event:
    """What the list did with one candidate, and how many paths it merged with."""
    delay: int
    energy: int
    action: str
    merge_size: int
    removed: tuple = ()


def list_key(path):
    return (-path.energy, path.delay)


def insert_in_order(paths, new):
    position = len(paths)
    for index, path in enumerate(paths):
        if list_key(new) < list_key(path):
            position = index
            break
    paths.insert(position, new)


def take_candidate(paths, delay, energy, rule=REV_A, size=LIST_SIZE):
    """Apply one candidate to the path list in place and return the event."""
    new = Path(delay, energy)
    merge = [p for p in paths if abs(p.delay - delay) <= rule.distance]

    # no merge
    if not merge:
        if len(paths) < size:
            insert_in_order(paths, new)
            return Event(delay, energy, "insert", 0)
        last = paths[-1]
        if energy > last.energy:
            paths.pop()
            insert_in_order(paths, new)
            return Event(delay, energy, "replace_last", 0, (last,))
        action = "drop_equal_last" if energy == last.energy else "drop_weaker_last"
        return Event(delay, energy, action, 0)

    # merge with the first path of the set in list order
    first = merge[0]
    if rule.candidate_wins_tie:
        wins = energy >= first.energy
    else:
        wins = list_key(new) < list_key(first)
    if wins:
        for path in merge:
            paths.remove(path)
        insert_in_order(paths, new)
        action = "merge_win_tie" if energy == first.energy else "merge_win"
        return Event(delay, energy, action, len(merge), tuple(merge))
    for path in merge[1:]:
        paths.remove(path)
    action = "merge_lose_tie" if energy == first.energy else "merge_lose"
    return Event(delay, energy, action, len(merge), tuple(merge[1:]))


# A candidate that meets a full list with no path within the merge distance
OVERFLOW_ACTIONS = ("replace_last", "drop_equal_last", "drop_weaker_last")


def list_overflowed(events):
    return any(event.action in OVERFLOW_ACTIONS for event in events)


def build_path_list(candidates, rule=REV_A, size=LIST_SIZE):
    paths = []
    events = []
    for candidate in candidates:
        events.append(take_candidate(paths, candidate.delay, candidate.energy, rule, size))
    return paths, events


# REPORT

def report_words(paths, slot=0, overflow=False):
    """Report words of a list. OVERFLOW (bit 54) is never set in the NO_PATH word."""
    if not paths:
        return [(1 << 53) | (1 << 52) | ((slot & 0xFF) << 56)]
    words = []
    for index, path in enumerate(paths):
        assert 0 <= path.delay < 2 ** 14
        assert 0 <= path.energy <= ENERGY_MAX
        word = path.delay
        word |= path.energy << 16
        word |= index << 48
        word |= int(index == len(paths) - 1) << 52
        word |= int(overflow) << 54
        word |= (slot & 0xFF) << 56
        words.append(word)
    return words


# WINDOW

@dataclass
class Result:
    profile: list
    noise_mean: int
    threshold: int
    candidates: list
    paths: list
    events: list = field(default_factory=list)
    noise_threshold: int = 0
    overflow: bool = False        # stepping C metal only


def search(snapshot, settings, revision="A", wrap=True):
    """Revision A has no floor register, so settings.thr_floor is not used there."""
    rule = REVISIONS[revision].rule
    settings.check()
    snapshot.check()
    chips = SYMBOL_CHIPS * settings.symbols
    bits_i, bits_q = code_chips(settings.code_x, settings.code_y, settings.code_xf,
                                settings.chip, chips, wrap=wrap)
    corr_real, corr_imag = correlation(snapshot, bits_i, bits_q, settings.symbols)
    profile = energy_profile(corr_real, corr_imag)
    mean = noise_mean(profile)
    noise_thr = threshold(mean, settings.thr_mult)
    thr = noise_thr
    if REVISIONS[revision].floor:
        thr = floored_threshold(noise_thr, settings.thr_floor)
    candidates = find_candidates(profile, thr)
    paths, events = build_path_list(candidates, rule)
    overflow = REVISIONS[revision].overflow and list_overflowed(events)
    return Result(profile, mean, thr, candidates, paths, events, noise_thr, overflow)
