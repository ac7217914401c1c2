import random
import sys
import tempfile
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

import gen_cases
import gen_revc_metal_reports
import srch_model as model
from srch_model import (FLOOR_UNIT, FRAME_CHIPS, HYPOTHESES, Q_ADVANCE, SAMPLES, SEQUENCE_LENGTH,
                        SYMBOL_CHIPS, REV_A, REV_B, Path as ListPath)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def random_snapshot(rng):
    snapshot = model.Snapshot.zeros()
    snapshot.real[:] = rng.randint(-8, 8, size=(2, SAMPLES))
    snapshot.imag[:] = rng.randint(-8, 8, size=(2, SAMPLES))
    return snapshot


# CODE GENERATOR

@check
def q_taps_equal_advanced_sequences():
    t = np.arange(SEQUENCE_LENGTH)
    x = model.x_sequence()
    y = model.y_sequence()
    x_taps = np.zeros(SEQUENCE_LENGTH, dtype=np.uint8)
    for tap in model.X_Q_TAPS:
        x_taps ^= x[(t + tap) % SEQUENCE_LENGTH]
    y_taps = np.zeros(SEQUENCE_LENGTH, dtype=np.uint8)
    for tap in model.Y_Q_TAPS:
        y_taps ^= y[(t + tap) % SEQUENCE_LENGTH]
    assert np.array_equal(x_taps, x[(t + Q_ADVANCE) % SEQUENCE_LENGTH])
    assert np.array_equal(y_taps, y[(t + Q_ADVANCE) % SEQUENCE_LENGTH])


@check
def sequences_start_and_period():
    assert model.code_xf_state(0) == 1
    assert model.code_y_state(0) == 2 ** 18 - 1
    for sequence in (model.x_sequence(), model.y_sequence()):
        assert int(sequence.sum()) == 2 ** 17
    for n in (0, 1, 16 * 205, 8191):
        x = model.code_xf_state(n)
        for chip in range(200):
            x = model.x_next(x)
        assert x == model.code_x_state(n, 200)


@check
def register_stepping_matches_direct_formula():
    rng = random.Random(5)
    starts = [0, 1, 12345, 38400 - 2560, 38400 - 2559, 38400 - 256, 38400 - 100, 38399]
    starts += [rng.randrange(FRAME_CHIPS) for index in range(6)]
    for start in starts:
        n = 16 * rng.randrange(512) + rng.randrange(16)
        settings = model.Settings.for_code(n, start, symbols=10, thr_mult=0)
        stepped = model.code_chips(settings.code_x, settings.code_y, settings.code_xf, start, 2560)
        direct = model.direct_code(n, start, 2560)
        assert np.array_equal(stepped[0], direct[0]) and np.array_equal(stepped[1], direct[1]), (n, start)


@check
def frame_wrap_over_two_frames():
    n = 16 * 77 + 2
    start = 38000
    count = 2 * FRAME_CHIPS + 500
    settings = model.Settings.for_code(n, start, symbols=1, thr_mult=0)
    stepped = model.code_chips(settings.code_x, settings.code_y, settings.code_xf, start, count)
    direct = model.direct_code(n, start, count)
    assert np.array_equal(stepped[0], direct[0]) and np.array_equal(stepped[1], direct[1])

    # without the reload the code departs from the frame at the wrap
    free = model.code_chips(settings.code_x, settings.code_y, settings.code_xf, start, 1000, wrap=False)
    assert np.array_equal(free[0][:400], direct[0][:400])
    assert not np.array_equal(free[0][400:], direct[0][400:1000])


# CAPTURE

@check
def sample_packing():
    snapshot = model.Snapshot.zeros()
    snapshot.real[0, 0], snapshot.imag[0, 0] = -8, 7
    snapshot.real[1, 0], snapshot.imag[1, 0] = 3, -1
    assert snapshot.words()[0] == 0x3F87
    rng = np.random.RandomState(3)
    snapshot = random_snapshot(rng)
    again = model.Snapshot.from_words(snapshot.words())
    assert np.array_equal(again.real, snapshot.real) and np.array_equal(again.imag, snapshot.imag)
    stream = [0x1111] * 5 + snapshot.words() + [0x2222] * 3
    flags = [False] * 5 + [True] + [False] * (SAMPLES + 2)
    captured = model.capture(stream, flags)
    assert np.array_equal(captured.real, snapshot.real)


# CORRELATION

@check
def correlation_matches_plain_sum():
    rng = np.random.RandomState(7)
    snapshot = random_snapshot(rng)
    settings = model.Settings.for_code(16 * 9, 30000, symbols=10, thr_mult=0)
    bits_i, bits_q = model.code_chips(settings.code_x, settings.code_y, settings.code_xf, settings.chip, 2560)
    corr_real, corr_imag = model.correlation(snapshot, bits_i, bits_q, 10)
    for antenna, k, h in [(0, 0, 0), (1, 0, 1023), (0, 9, 1023), (1, 9, 0), (0, 4, 517), (1, 7, 2)]:
        total = 0
        for n in range(SYMBOL_CHIPS):
            index = 512 * k + h + 2 * n
            sample = complex(snapshot.real[antenna, index], snapshot.imag[antenna, index])
            chip = complex(1 - 2 * int(bits_i[256 * k + n]), 1 - 2 * int(bits_q[256 * k + n]))
            total += sample * chip.conjugate()
        assert total == complex(corr_real[antenna, k, h], corr_imag[antenna, k, h])
    assert corr_real.min() >= -4096 and corr_real.max() <= 4096


@check
def worst_case_energy_fits():
    # every sample -8 - 8j, code all ones, ten symbols
    snapshot = model.Snapshot.zeros()
    snapshot.real[:] = -8
    snapshot.imag[:] = -8
    zeros = np.zeros(2560, dtype=np.int64)
    corr_real, corr_imag = model.correlation(snapshot, zeros, zeros, 10)
    profile = model.energy_profile(corr_real, corr_imag)
    assert max(profile) == 10 * 2 * (4096 ** 2) and max(profile) < 2 ** 32
    assert model.noise_mean(profile) == max(profile)
    assert model.threshold(model.noise_mean(profile), 0xFF) == 2 ** 32 - 1


@check
def threshold_floor():
    assert model.floored_threshold(0, 255) == 255 * 4096 == 1044480 < 2 ** 20
    assert model.floored_threshold(1044481, 255) == 1044481
    assert model.floored_threshold(2 ** 32 - 1, 255) == 2 ** 32 - 1
    for noise_threshold in (0, 1, 4095, 4096, 123456, 2 ** 32 - 1):
        assert model.floored_threshold(noise_threshold, 0) == noise_threshold

    # revision A has no floor register
    rng = np.random.RandomState(19)
    snapshot = random_snapshot(rng)
    settings = model.Settings.for_code(16 * 5, 100, symbols=1, thr_mult=0x10, thr_floor=200)
    revision_a = model.search(snapshot, settings, revision="A")
    revision_b = model.search(snapshot, settings, revision="B")
    assert revision_a.threshold == revision_a.noise_threshold < 200 * FLOOR_UNIT == revision_b.threshold
    assert len(settings.words("A")) == 6 and settings.words("B")[6] == 200


def profile_by_passes(snapshot, bits_i, bits_q, symbols, lanes):
    """Profile built pass by pass: lanes at h0 + j, masked lanes, zeros past the snapshot."""
    passes = -(-HYPOTHESES // lanes)
    span = 512 * (symbols - 1) + passes * lanes + 2 * SYMBOL_CHIPS
    real = np.zeros((2, span), dtype=np.int64)
    imag = np.zeros((2, span), dtype=np.int64)
    real[:, :SAMPLES] = snapshot.real
    imag[:, :SAMPLES] = snapshot.imag
    code_i = model.chip_values(bits_i)
    code_q = model.chip_values(bits_q)
    profile = [None] * HYPOTHESES
    highest_read = 0
    for k in range(symbols):
        chips = slice(256 * k, 256 * (k + 1))
        for number in range(passes):
            h0 = lanes * number
            index = 2 * (256 * k + np.arange(256))[None, :] + h0 + np.arange(lanes)[:, None]
            highest_read = max(highest_read, int(index.max()))
            energy = np.zeros(lanes, dtype=np.int64)
            for antenna in range(2):
                s_real = real[antenna, index]
                s_imag = imag[antenna, index]
                acc_real = s_real @ code_i[chips] + s_imag @ code_q[chips]
                acc_imag = s_imag @ code_i[chips] - s_real @ code_q[chips]
                energy += acc_real ** 2 + acc_imag ** 2
            for lane in range(lanes):
                h = h0 + lane
                if h >= HYPOTHESES:
                    continue
                profile[h] = int(energy[lane]) if k == 0 else profile[h] + int(energy[lane])
    return profile, highest_read


@check
def profile_does_not_depend_on_lanes():
    rng = np.random.RandomState(11)
    snapshot = random_snapshot(rng)
    settings = model.Settings.for_code(16 * 333, 38400 - 700, symbols=10, thr_mult=0x20)
    reference = model.search(snapshot, settings)
    bits_i, bits_q = model.code_chips(settings.code_x, settings.code_y, settings.code_xf, settings.chip, 2560)
    for lanes in (24, 32, 40):
        profile, highest_read = profile_by_passes(snapshot, bits_i, bits_q, 10, lanes)
        assert profile == reference.profile, lanes
        if lanes != 32:
            assert highest_read > SAMPLES - 1, lanes


# PEAKS

def rounded_offset(a, b, c):
    exact = Fraction(16 * abs(a - c), 2 * (2 * b - a - c))
    q = int(exact + Fraction(1, 2))
    return q if c > a else -q


@check
def interpolation_rounding():
    rng = random.Random(13)
    top = 2 ** 32 - 1
    triples = [(0, 1, 0), (0, 1, 1), (1, 2, 2), (5, 9, 0), (top - 1, top, top), (0, top, 0)]
    for index in range(20000):
        b = rng.randrange(1, 2 ** 32)
        a = rng.randrange(0, b)
        c = rng.randrange(0, b + 1)
        triples.append((a, b, c))
    for a in range(0, 40):
        for c in range(0, 41):
            triples.append((a, 40, c))
    offsets = set()
    for a, b, c in triples:
        offset = model.interpolation_offset(a, b, c)
        assert offset == rounded_offset(a, b, c), (a, b, c)
        offsets.add(offset)
    assert offsets == set(range(-8, 9))


@check
def candidate_rule():
    profile = [0] * HYPOTHESES
    profile[0] = 9
    profile[1022], profile[1023] = 5, 5
    profile[300], profile[301] = 7, 7
    profile[500:510] = [4] * 10
    profile[700] = 3
    found = model.find_candidates(profile, 3)
    assert [c.h for c in found] == [300, 500, 1022]
    assert [c.delay for c in found] == [16 * 300 + 8, 16 * 500 + 8, 16 * 1022 + 8]


# PATH LIST

def list_is_valid(paths, rule):
    assert len(paths) <= 16
    keys = [(-p.energy, p.delay) for p in paths]
    assert keys == sorted(keys)
    for first in range(len(paths)):
        for second in range(first + 1, len(paths)):
            assert abs(paths[first].delay - paths[second].delay) > rule.distance


def scan_stream(rng, energies):
    """Candidates as a scan gives them: h rising by at least two, offsets -8 to 8."""
    h = 0
    stream = []
    for energy in energies:
        h += rng.randrange(2, 12)
        if h > 1022:
            break
        stream.append((16 * h + rng.randrange(-8, 9), energy))
    return stream


def take_all(stream, rule):
    paths = []
    events = []
    for delay, energy in stream:
        events.append(model.take_candidate(paths, delay, energy, rule))
        list_is_valid(paths, rule)
    return paths, events


@check
def path_list_on_random_streams():
    rng = random.Random(17)
    for rule in (REV_A, REV_B):
        largest_in_order = 0
        largest_any = 0
        for trial in range(400):
            count = rng.randrange(1, 120)
            energies = [rng.randrange(1, 6) for index in range(count)] if trial % 2 else \
                [rng.randrange(1, 2 ** 32) for index in range(count)]

            stream = scan_stream(rng, energies)
            paths, events = take_all(stream, rule)
            largest_in_order = max([largest_in_order] + [e.merge_size for e in events])

            # any order
            stream = [(rng.randrange(0, 2 ** 14), energy) for energy in energies]
            paths, events = take_all(stream, rule)
            largest_any = max([largest_any] + [e.merge_size for e in events])
        assert largest_in_order == 1 and largest_any == 2, (largest_in_order, largest_any)


@check
def path_list_rules():
    def run(stream, rule=REV_A):
        paths, events = take_all(stream, rule)
        return [(p.delay, p.energy) for p in paths], [e.action for e in events]

    # merge set of two, candidate stronger than its first path
    assert run([(100, 50), (140, 40), (120, 60)]) == ([(120, 60)], ["insert", "insert", "merge_win"])

    # merge set of two, candidate between them
    assert run([(100, 50), (140, 40), (120, 45)]) == ([(100, 50)], ["insert", "insert", "merge_lose"])

    # first path of the set is the stronger one, not the nearer one
    assert run([(140, 40), (100, 50), (120, 45)])[0] == [(100, 50)]

    # equal energy
    assert run([(100, 50), (132, 50)], REV_A) == ([(132, 50)], ["insert", "merge_win_tie"])
    assert run([(100, 50), (124, 50)], REV_B) == ([(100, 50)], ["insert", "merge_lose_tie"])
    assert run([(124, 50), (100, 50)], REV_A) == ([(100, 50)], ["insert", "merge_win_tie"])
    assert run([(124, 50), (100, 50)], REV_B) == ([(100, 50)], ["insert", "merge_win_tie"])
    assert run([(100, 50), (125, 50)], REV_B) == ([(100, 50), (125, 50)], ["insert", "insert"])

    # equal energy, merge set of two: the first in list order is the one compared
    assert run([(100, 50), (140, 50), (118, 50)], REV_B)[0] == [(100, 50)]
    assert run([(100, 60), (126, 50), (113, 60)], REV_B) == ([(100, 60)], ["insert", "insert", "merge_lose_tie"])

    # distance boundaries
    assert len(run([(100, 50), (133, 60)], REV_A)[0]) == 2
    assert len(run([(100, 50), (132, 60)], REV_A)[0]) == 1
    assert len(run([(100, 50), (125, 60)], REV_B)[0]) == 2
    assert len(run([(100, 50), (124, 60)], REV_B)[0]) == 1

    # full list
    full = [(100 * (index + 1), 1000 - index) for index in range(16)]
    paths, actions = run(full + [(5000, 985), (5100, 986), (5200, 1)])
    assert actions[16:] == ["drop_equal_last", "replace_last", "drop_weaker_last"]
    assert paths[-1] == (5100, 986) and (1600, 985) not in paths

    # order among equal energies
    assert run([(600, 7), (100, 9), (300, 7), (900, 7)])[0] == [(100, 9), (300, 7), (600, 7), (900, 7)]



@check
def scan_candidate_never_below_a_listed_delay():
    # In scan order every listed path lies at least 16 units below the
    # candidate, so revision B's tie rule always keeps the listed path, and
    # a list that lets the candidate lose every tie behaves the same.
    rng = random.Random(23)
    always_loses = model.MergeRule(distance=24, candidate_wins_tie=False)
    for trial in range(400):
        energies = [rng.randrange(1, 4) for index in range(rng.randrange(1, 200))]
        stream = scan_stream(rng, energies)
        paths = []
        for delay, energy in stream:
            assert all(delay - path.delay >= 16 for path in paths)
            event = model.take_candidate(paths, delay, energy, REV_B)
            assert event.action != "merge_win_tie"
        plain = []
        for delay, energy in stream:
            merge = [path for path in plain if abs(path.delay - delay) <= 24]
            if merge and energy == merge[0].energy:
                for path in merge[1:]:
                    plain.remove(path)
                continue
            model.take_candidate(plain, delay, energy, always_loses)
        assert plain == paths


@check
def revision_b_floor_zero_is_revision_a():
    # without the merge rule every case is unchanged, with it the threshold is
    for name, builder in gen_cases.CASE_BUILDERS.items():
        settings, snapshot, result = builder()
        assert settings.thr_floor == 0
        floor_only = model.search(snapshot, settings, revision="B-floor")
        assert model.report_words(floor_only.paths) == model.report_words(result.paths), name
        assert floor_only.profile == result.profile and floor_only.threshold == result.threshold, name
        assert model.search(snapshot, settings, revision="B").threshold == result.threshold, name


@check
def revision_b_changes_the_merge_cases():
    # what tells revision B from A, and from B without the merge rule
    differs = {}
    for name, builder in gen_cases.REVB_CASE_BUILDERS.items():
        settings, snapshot, result = builder()
        words = model.report_words(result.paths)
        differs[name] = [model.report_words(model.search(snapshot, settings, revision=other).paths) != words
                         for other in ("A", "B-floor")]
    assert differs["revb_merge25"] == [True, True]
    assert differs["revb_tie24"] == [True, True]
    assert differs["revb_tie25"] == [True, True]
    assert differs["revb_floor_above"] == [True, False]
    assert differs["revb_floor0"] == [False, False]
    for position in (0, 8, 14):
        assert differs["revb_merge_mid25_p{}".format(position)] == [True, True], position


def floor_cases():
    for name, builder in gen_cases.REVB_CASE_BUILDERS.items():
        if name.startswith("revb_floor"):
            settings, snapshot, result = builder()
            yield name, settings, result


@check
def floor_compare_faults():
    # Each fault of the floor compare is caught by exactly its own new case.
    # The keep_top form passes revb_floor_high, whose threshold it raises
    # from 1,367,644 to 2,093,056 with no path in between.
    faults = {"revb_floor_bits": dict(low_bits=False), "revb_floor_high": dict(high_bits=False),
              "revb_floor_high2": dict(high_bits=False, keep_top=True),
              "revb_floor_low": dict(keep_low=True)}
    caught = {name: [] for name in faults}
    for name, settings, result in floor_cases():
        words = model.report_words(result.paths)
        for case, fault in faults.items():
            threshold = gen_cases.floor_fault_threshold(result.noise_threshold, settings.thr_floor, **fault)
            if gen_cases.floor_fault_report(result, threshold) != words:
                caught[case].append(name)
    assert caught == {"revb_floor_bits": ["revb_floor_bits"], "revb_floor_high": ["revb_floor_high"],
                      "revb_floor_high2": ["revb_floor_high2"], "revb_floor_low": ["revb_floor_low"]}, caught


def list_with_entry_distance(candidates, position, distance):
    """Revision B's list with one entry's merge distance changed."""
    paths = []
    for candidate in candidates:
        new = ListPath(candidate.delay, candidate.energy)
        limits = [distance if index == position else 24 for index in range(len(paths))]
        merge = [path for path, limit in zip(paths, limits) if abs(path.delay - new.delay) <= limit]
        if not merge:
            if len(paths) == 16 and new.energy > paths[-1].energy:
                paths.pop()
            if len(paths) < 16:
                model.insert_in_order(paths, new)
            continue
        wins = model.list_key(new) < model.list_key(merge[0])
        for path in merge if wins else merge[1:]:
            paths.remove(path)
        if wins:
            model.insert_in_order(paths, new)
    return model.report_words(paths)


@check
def entry_distance_faults():
    # Every mid-profile case catches a wrong merge distance in the entry
    # that holds the listed path: 32 left in place where it must not merge,
    # one less where it must.
    for (position, distance) in gen_cases.MID_PAIRS:
        name = "revb_merge_mid{}_p{}".format(distance, position)
        settings, snapshot, result = gen_cases.REVB_CASE_BUILDERS[name]()
        words = model.report_words(result.paths)
        assert list_with_entry_distance(result.candidates, position, 24) == words, name
        wrong = 32 if distance > 24 else distance - 1
        assert list_with_entry_distance(result.candidates, position, wrong) != words, name


# REPORT

@check
def report_word_fields():
    paths = [ListPath(16352, 2 ** 32 - 1), ListPath(8, 0x12345678)]
    words = model.report_words(paths, slot=0xA5)
    assert words[0] == (0xA5 << 56) | (0 << 52) | (0 << 48) | ((2 ** 32 - 1) << 16) | 16352
    assert words[1] == (0xA5 << 56) | (1 << 52) | (1 << 48) | (0x12345678 << 16) | 8
    assert model.report_words([], slot=3) == [(3 << 56) | (1 << 53) | (1 << 52)]
    assert model.report_words([], slot=0) == [0x0030000000000000]

    # OVERFLOW in bit 54 of every path word, never in the NO_PATH word
    assert model.report_words(paths, slot=0xA5, overflow=True) == [word | 1 << 54 for word in words]
    assert model.report_words([], slot=3, overflow=True) == model.report_words([], slot=3)


# OVERFLOW

def overflow_replay(stream):
    """The flag from its own rule: some candidate meets 16 paths, none within 24 units."""
    paths = []
    overflow = False
    for delay, energy in stream:
        overflow |= len(paths) == 16 and all(abs(path.delay - delay) > 24 for path in paths)
        model.take_candidate(paths, delay, energy, REV_B)
    return overflow


@check
def overflow_rules():
    def overflow(stream):
        paths, events = take_all(stream, REV_B)
        return model.list_overflowed(events)

    full = [(40 * (index + 1), 1000 - index) for index in range(16)]
    assert not overflow(full[:15]) and not overflow(full)

    # a seventeenth within the merge distance, winning or losing
    assert not overflow(full + [(652, 2000)])
    assert not overflow(full + [(664, 1)])

    # one unit further: dropped when weaker or equal, else the last path is pushed out
    assert overflow(full + [(665, 1)])
    assert overflow(full + [(665, 985)])
    assert overflow(full + [(665, 986)])

    # a merge of two paths leaves room for the next candidate
    assert not overflow(full + [(60, 2000), (5000, 1)])
    assert overflow(full + [(60, 2000), (5000, 1), (6000, 1)])


@check
def overflow_on_random_streams():
    rng = random.Random(29)
    seen = set()
    for trial in range(400):
        count = rng.randrange(1, 120)
        energies = [rng.randrange(1, 6) for index in range(count)] if trial % 2 else \
            [rng.randrange(1, 2 ** 32) for index in range(count)]
        for stream in (scan_stream(rng, energies), [(rng.randrange(0, 2 ** 14), energy) for energy in energies]):
            paths, events = take_all(stream, REV_B)
            assert model.list_overflowed(events) == overflow_replay(stream)
            seen.add(overflow_replay(stream))
    assert seen == {False, True}


@check
def overflow_only_in_c_metal():
    settings, snapshot, result = gen_cases.CASE_BUILDERS["full"]()
    metal = model.search(snapshot, settings, revision="C-metal")
    plain = model.search(snapshot, settings, revision="B")
    assert metal.overflow and not plain.overflow
    assert not any(model.search(snapshot, settings, revision=other).overflow for other in ("A", "B-floor"))
    words = model.report_words(metal.paths, overflow=metal.overflow)
    assert [word & ~(1 << 54) for word in words] == model.report_words(plain.paths)


# CASES

@check
def case_files_are_current():
    builders = dict(gen_cases.CASE_BUILDERS, **gen_cases.REVB_CASE_BUILDERS)
    with tempfile.TemporaryDirectory() as folder:
        fresh = Path(folder)
        for name, builder in builders.items():
            gen_cases.write_case(fresh, name, *builder())
        names = sorted(path.name for path in fresh.iterdir())
        assert len(names) == 5 * len(gen_cases.CASE_BUILDERS) + 7 * len(gen_cases.REVB_CASE_BUILDERS)
        for name in names:
            stored = gen_cases.CASES / name
            assert stored.is_file(), "missing " + name
            assert stored.read_bytes() == (fresh / name).read_bytes(), "stale " + name


def read_hex(path, lines, digits, generator="gen_cases.py"):
    text = path.read_text().splitlines()
    assert text[0].startswith("// generated by model/" + generator), path.name
    values = text[1:]
    assert len(values) == lines and all(len(value) == digits for value in values), path.name
    return [int(value, 16) for value in values]


def case_reports(name):
    if name.startswith("revb_"):
        return {"B": ".rpt.hex", "A": ".rpt_a.hex", "B-floor": ".rpt_bfloor.hex"}
    return {"A": ".rpt.hex"}


@check
def case_files_read_back():
    names = list(gen_cases.CASE_BUILDERS) + list(gen_cases.REVB_CASE_BUILDERS)
    assert len([name for name in names if name.startswith("revb_")]) == len(gen_cases.REVB_CASE_BUILDERS)
    for name in names:
        reports = case_reports(name)
        base = gen_cases.CASES / name
        words = read_hex(base.with_name(name + ".smp.hex"), SAMPLES, 4)
        config = read_hex(base.with_name(name + ".cfg.hex"), 6 if len(reports) == 1 else 7, 8)
        profile = read_hex(base.with_name(name + ".prof.hex"), HYPOTHESES, 8)
        levels = read_hex(base.with_name(name + ".thr.hex"), 2, 8)

        # the profile and levels files hold the main build's figures
        for revision, suffix in reports.items():
            report = read_hex(base.with_name(name + suffix), 17, 16)
            result = model.search(model.Snapshot.from_words(words), model.Settings(*config), revision=revision)
            count = report[0]
            assert 1 <= count <= 16
            assert report[1:1 + count] == model.report_words(result.paths, slot=0), (name, revision)
            assert not any(report[1 + count:])
            if suffix == ".rpt.hex":
                assert profile == result.profile
                assert levels == [result.noise_mean, result.threshold]


@check
def revc_metal_files_read_back():
    # stepping C metal's reports of every case, from the stored samples and settings
    generator = "gen_revc_metal_reports.py"
    names = list(gen_cases.CASE_BUILDERS) + list(gen_cases.REVB_CASE_BUILDERS)
    names += list(gen_revc_metal_reports.CASE_BUILDERS)
    flagged = set()
    for name in names:
        new = name.startswith("revcm_")
        base = gen_cases.CASES / name
        stored_by = generator if new else "gen_cases.py"
        words = read_hex(base.with_name(name + ".smp.hex"), SAMPLES, 4, stored_by)
        config = read_hex(base.with_name(name + ".cfg.hex"), 7 if new or name.startswith("revb_") else 6, 8, stored_by)
        report = read_hex(base.with_name(name + (".rpt.hex" if new else ".revcm.rpt.hex")), 17, 16, generator)
        result = model.search(model.Snapshot.from_words(words), model.Settings(*config), revision="C-metal")
        count = report[0]
        assert report[1:1 + count] == model.report_words(result.paths, slot=0, overflow=result.overflow), name
        assert not any(report[1 + count:]), name
        if result.overflow:
            flagged.add(name)
        if new:
            assert read_hex(base.with_name(name + ".prof.hex"), HYPOTHESES, 8, generator) == result.profile
            assert read_hex(base.with_name(name + ".thr.hex"), 2, 8, generator) == [result.noise_mean, result.threshold]
    assert {"full", "ties", "revcm_rays20", "revcm_drop17", "revcm_push17", "revcm_apart25"} <= flagged
    assert not flagged & {"revcm_exact16", "revcm_merge17", "revcm_merge17_lose", "empty", "short"}


def main():
    failed = []
    for function in CHECKS:
        try:
            function()
            print("PASS", function.__name__)
        except Exception:
            failed.append(function.__name__)
            print("FAIL", function.__name__)
            traceback.print_exc()
    print("{} checks, {} failed".format(len(CHECKS), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
