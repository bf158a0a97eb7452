#!/usr/bin/env python3
import argparse
import sys
from collections import namedtuple
from pathlib import Path

import numpy as np

from model import capture, ffe, pam4, rs, search
from model.channel import Channel, transmit
from model.search import Trial, result_word, trial_word

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
U = rs.UNCORRECTABLE

Case = namedtuple("Case", "name description samples lead trials results best no_clean")
Setup = namedtuple("Setup", "lane samples trials targets catches", defaults=(None, ()))


# TRIAL HELPERS

def single_tap(gain, cursor, threshold):
    taps = [0] * ffe.TAPS
    taps[cursor] = gain
    return Trial(taps, cursor, threshold)


def shifted(trial, offset):
    """The same filter with its taps and cursor moved by offset."""
    assert all(tap == 0 for tap in trial.taps[ffe.TAPS - offset:])
    return Trial([0] * offset + trial.taps[:ffe.TAPS - offset], trial.cursor + offset, trial.threshold)


def derived(lane_channel, cursor, used_taps=range(ffe.TAPS), main_tap=ffe.TAP_MAX):
    pulse, pulse_cursor = lane_channel.pulse()
    taps, threshold = ffe.derive(pulse, pulse_cursor, cursor, used_taps, main_tap)
    return Trial(taps, cursor, threshold)


def adjusted(trial, threshold=None, **taps):
    """Copy of a trial with some taps (tap0=..) or the threshold changed."""
    values = list(trial.taps)
    for name, value in taps.items():
        values[int(name[3:])] = value
    return Trial(values, trial.cursor, trial.threshold if threshold is None else threshold)


# CRAFTED ERRORS
#
# A probe trial has a main tap of 24 and one extra tap of 5 at its own lag.
# An outer sample pulled in to 87, with the sample at that lag pushed to the
# opposite rail, crosses the threshold for that one trial. Every other probe
# trial sees a nominal neighbour there and keeps at least 72 of margin. An
# extra tap of -5 works the same way with the pushed sample on the same rail,
# so each lag can carry two probes.

PROBE_MAIN = 24
PROBE_EXTRA = 5
PROBE_CURSOR = 3
PROBE_THRESHOLD = 2 * PROBE_MAIN * 32
PROBE_TAPS = (0, 1, 2, 4, 5, 6, 7)
MARGINAL = 87
GUARD = 8


def probe_trial(tap, extra=PROBE_EXTRA):
    trial = single_tap(PROBE_MAIN, PROBE_CURSOR, PROBE_THRESHOLD)
    return adjusted(trial, **{f"tap{tap}": extra}) if tap is not None else trial


def place_errors(samples, levels, codeword, lag, count, taken, extra=PROBE_EXTRA, generator=None):
    span = capture.codeword_range(codeword)
    candidates = range(span.start + GUARD, span.stop - GUARD)
    if generator is not None:
        candidates = generator.permutation(candidates)
    placed = 0
    for q in candidates:
        if placed == count:
            return
        p = q - lag
        low, high = min(p, q) - GUARD, max(p, q) + GUARD + 1
        pushed = -levels[q] if extra > 0 else levels[q]
        if abs(levels[q]) != 3 or levels[p] != pushed:
            continue
        if low < span.start or high > span.stop or taken[low:high].any():
            continue
        samples[q] = MARGINAL if levels[q] > 0 else -MARGINAL
        samples[p] = 127 if levels[p] > 0 else -128
        taken[low:high] = True
        placed += 1
    if placed < count:
        raise ValueError(f"no room for {count} errors in codeword {codeword}")


def craft(lane_channel, probe_taps, targets, extras=None, generator=None):
    """Samples where probe trial t shows targets[t][c] wrong symbols in codeword c."""
    lane = transmit(lane_channel)
    samples = lane.capture.astype(np.int64)
    taken = np.zeros(len(samples), dtype=bool)
    common = [0] * capture.CODEWORDS
    for codeword, symbol in lane_channel.corrupt:
        first = capture.codeword_start(codeword) + symbol * pam4.SAMPLES_PER_SYMBOL
        taken[first - GUARD:first + pam4.SAMPLES_PER_SYMBOL + GUARD] = True
        common[codeword] += 1
    extras = extras or [PROBE_EXTRA] * len(probe_taps)
    for tap, extra, target in zip(probe_taps, extras, targets):
        for codeword, count in enumerate(target):
            place_errors(samples, lane.levels, codeword, tap - PROBE_CURSOR,
                         count - common[codeword], taken, extra, generator)
    return lane, samples


# CASES

def clean():
    lane_channel = Channel(seed=11, gain=32.0)
    lane = transmit(lane_channel)
    own = derived(lane_channel, 3)
    trials = [
        single_tap(0, 3, own.threshold),
        adjusted(own, tap3=-own.taps[3]),
        own,
        adjusted(own, threshold=own.threshold // 2 - 100),
    ]

    # a capture framed 32 or 64 samples off must fail in every codeword
    for offset in (-64, -32, 32, 64):
        stream = np.concatenate([lane.lead, lane.capture])
        moved = np.roll(stream, -offset)[capture.LEAD_SAMPLES:]
        assert search.run_trial(moved, own, 0).uncorrectable == capture.CODEWORDS
    return Setup(lane, lane.capture, trials)


def isi():
    lane_channel = Channel(seed=105, gain=21.0, pre=(0.3, 0.1), post=(0.5, 0.25, 0.1), noise=0.8)
    lane = transmit(lane_channel)
    matching = derived(lane_channel, 2, used_taps=range(7))
    unequalized = single_tap(matching.taps[2], 2, derived(lane_channel, 2, used_taps=[2]).threshold)
    trials = [
        unequalized,
        matching,
        shifted(matching, 1),
        adjusted(matching, threshold=matching.threshold * 115 // 100),
        adjusted(matching, tap3=matching.taps[3] + 3),
        matching,
    ]
    assert np.array_equal(search.outputs(lane.capture, trials[1]), search.outputs(lane.capture, trials[2]))
    assert search.run_trial(lane.capture, matching, 1).total == 0

    # blanked neighbours, or a first output block on the previous taps, must show
    blank = lane.capture.copy()
    blank[:capture.codeword_start(0)] = 0
    blank[capture.codeword_start(capture.CODEWORDS):] = 0
    counts = search.run_trial(blank, matching, 1).counts
    assert counts[0] and counts[-1], f"blanked neighbours give {counts}"
    stale = search.outputs(lane.capture, matching)
    stale[:capture.SLICE_SAMPLES] = search.outputs(lane.capture, unequalized)[:capture.SLICE_SAMPLES]
    assert rs.decode(search.codewords(stale, matching.threshold)[0]).count, "stale taps do not show"
    return Setup(lane, lane.capture, trials)


def ranking():
    targets = [
        [20, 0, 1, 0, 0, 20],
        [3, 3, 20, 3, 3, 3],
        [8, 8, 8, 20, 8, 8],
        [2, 2, 2, 2, 20, 2],
        [5, 0, 20, 0, 0, 0],
        [0, 0, 1, 0, 20, 2],
        [20, 1, 1, 1, 0, 0],
    ]
    lane_channel = Channel(seed=37, gain=32.0, corrupt={(2, 300): 0x155})
    lane, samples = craft(lane_channel, PROBE_TAPS, targets)
    trials = [adjusted(probe_trial(None), threshold=4000)] + [probe_trial(tap) for tap in PROBE_TAPS]
    return Setup(lane, samples, trials, [None] + targets, ("16 left out of worst", "ties to the higher index"))


def order():
    targets = [
        [16, 0, 0, 0, 0, 0],
        [15, 15, 15, 15, 15, 15],
        [5, 0, 0, 0, 0, 0],
        [2, 2, 2, 2, 2, 2],
        [2, 2, 0, 0, 0, 2],
        [0, 2, 2, 0, 2, 0],
    ]
    taps = PROBE_TAPS[:len(targets)]
    lane_channel = Channel(seed=41, gain=32.0)
    lane, samples = craft(lane_channel, taps, targets)
    catches = ("total before worst", "worst without total", "ties to the higher index")
    return Setup(lane, samples, [probe_trial(tap) for tap in taps], targets, catches)


def fewest():
    targets = [
        [20, 20, 0, 0, 0, 0],
        [20, 5, 5, 5, 1, 1],
        [20, 4, 4, 4, 4, 4],
    ]
    taps = PROBE_TAPS[-len(targets):]
    lane_channel = Channel(seed=43, gain=32.0)
    lane, samples = craft(lane_channel, taps, targets)
    catches = ("uncorrectable ignored", "16 left out of worst")
    return Setup(lane, samples, [probe_trial(tap) for tap in taps], targets, catches)


def decoder():
    generator = np.random.RandomState(59)
    common = [1, 14, 7, 11, 4, 9]
    ends = {0: [543], 1: [0, 543], 4: [0]}
    corrupt = {}
    for codeword, count in enumerate(common):
        symbols = list(ends.get(codeword, []))
        others = [symbol for symbol in generator.permutation(rs.SYMBOLS) if symbol not in symbols]
        symbols += others[:count - len(symbols)]
        for symbol in symbols:
            corrupt[(codeword, int(symbol))] = int(generator.randint(1, 1 << pam4.SYMBOL_BITS))

    probes = [(tap, sign * PROBE_EXTRA) for sign in (1, -1) for tap in PROBE_TAPS]
    targets = [[count + int(generator.randint(1, min(16 - count, 9))) for count in common] for _ in probes]
    for trial, codeword, beyond in ((2, 1, 1), (9, 3, 5), (12, 1, 3)):
        targets[trial][codeword] = rs.MAX_ERRORS + beyond

    lane_channel = Channel(seed=59, gain=32.0, corrupt=corrupt)
    lane, samples = craft(lane_channel, [tap for tap, _ in probes], targets,
                          [extra for _, extra in probes], generator)
    trials = [probe_trial(tap, extra) for tap, extra in probes] + [probe_trial(None)]
    return Setup(lane, samples, trials, targets + [common])


def workload():
    lane_channel = Channel(seed=55, gain=20.0, pre=(0.2,), post=(0.55, 0.3, 0.15, 0.05), noise=3.5)
    lane = transmit(lane_channel)
    good = derived(lane_channel, 1)
    taps, threshold = good.taps, good.threshold
    trials = [
        adjusted(good, threshold=threshold - 100),
        adjusted(good, tap1=taps[1] - 1),
        adjusted(good, tap2=taps[2] + 1),
        adjusted(good, tap0=taps[0] + 1),
        good,
        adjusted(good, threshold=threshold + 100),
        adjusted(good, tap2=taps[2] - 1),
        adjusted(good, threshold=threshold - 40),
        adjusted(good, tap1=taps[1] - 2),
        adjusted(good, tap2=taps[2] + 3),
        Trial(taps, 2, threshold),
        adjusted(good, tap0=taps[0] - 2),
        adjusted(good, threshold=threshold + 40),
        adjusted(good, tap3=taps[3] - 1),
        adjusted(good, tap1=taps[1] - 3),
        adjusted(good, tap0=0),
    ]
    return Setup(lane, lane.capture, trials)


def extremes():
    lane_channel = Channel(seed=68, gain=-40.0, pre=(0.1,), post=(0.25,), noise=2.5,
                           payload={(3, 100): 0x2AA, (3, 101): 0x2AA})
    lane = transmit(lane_channel)
    trials = [
        derived(lane_channel, 0, main_tap=ffe.TAP_MIN),
        derived(lane_channel, 7, main_tap=ffe.TAP_MIN),
        derived(lane_channel, 3, main_tap=ffe.TAP_MIN),
        Trial([ffe.TAP_MIN] * ffe.TAPS, 7, ffe.THRESHOLD_MAX),
    ]
    assert search.outputs(lane.capture, trials[3]).max() == 32768
    return Setup(lane, lane.capture, trials)


WRONG_RANKS = {
    "total before worst": lambda result: (result.uncorrectable, result.total, result.worst, result.index),
    "worst without total": lambda result: (result.uncorrectable, result.worst, result.index),
    "uncorrectable ignored": lambda result: (result.worst, result.total, result.index),
    "16 left out of worst": lambda result: (
        result.uncorrectable, max(count for count in result.counts + [0] if count < U), result.total, result.index),
    "ties to the higher index": lambda result: (result.uncorrectable, result.worst, result.total, -result.index),
}

BUILDERS = {
    "clean": (clean, "no ISI or noise, own setting against zero, inverted and low threshold"),
    "isi": (isi, "pre- and post-cursor ISI, matching taps at cursors 2 and 3 after other trials"),
    "ranking": (ranking, "crafted counts, every trial uncorrectable somewhere, tie to the lower index"),
    "order": (order, "crafted counts without an uncorrectable best, worst before total"),
    "fewest": (fewest, "crafted counts, fewer uncorrectable codewords beat a lower total"),
    "decoder": (decoder, "channel errors at random symbols, each probe trial adds its own"),
    "workload": (workload, "ISI and noise, 16 trials around the good setting"),
    "extremes": (extremes, "inverted clipped lane, -32 main taps at cursors 0, 3 and 7, full-scale sums"),
}


# CHECK AND BUILD

def check_decoding(samples, trials, codewords, targets):
    """Every count must equal the real number of wrong symbols, or be 16 above 15."""
    table = []
    for index, trial in enumerate(trials):
        counts = []
        for c, symbols in enumerate(search.received(samples, trial)):
            wrong = sum(a != b for a, b in zip(symbols, codewords[c]))
            decoding = rs.decode(symbols)
            if wrong <= rs.MAX_ERRORS:
                assert decoding.count == wrong, f"trial {index} codeword {c}: {decoding} for {wrong}"
            else:
                assert decoding.uncorrectable, f"trial {index} codeword {c} miscorrects {wrong}"

            # The count must not depend on the length L against the degree of the locator.
            by_degree = decoding.degree > rs.MAX_ERRORS or decoding.degree != len(decoding.positions)
            assert by_degree == decoding.uncorrectable, f"trial {index} codeword {c}: degree differs from L"

            if targets and targets[index] is not None:
                assert wrong == targets[index][c], f"trial {index} codeword {c}: {wrong} wrong"
            counts.append(decoding.count)
        table.append(search.make_result(index, counts))
    return table


def build(name):
    builder, description = BUILDERS[name]
    setup = builder()
    results = check_decoding(setup.samples, setup.trials, setup.lane.codewords, setup.targets)
    assert results == [search.run_trial(setup.samples, trial, t) for t, trial in enumerate(setup.trials)]
    best, no_clean = search.best(results)
    for wrong in setup.catches:
        assert min(results, key=WRONG_RANKS[wrong]).index != best, f"{name} misses {wrong}"
    return Case(name, description, np.asarray(setup.samples), setup.lane.lead, setup.trials, results, best, no_clean)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def files(case):
    top = f"// generated by model/make_cases.py: {case.name} {case.description}\n"
    best_word = trial_word(case.trials[case.best])
    return {
        "capture.hex": top + hex_lines(capture.words(case.samples), 128),
        "lead.hex": top + hex_lines(capture.words(case.lead), 128),
        "trials.hex": top + hex_lines([trial_word(trial) for trial in case.trials], 16),
        "results.hex": top + hex_lines([result_word(result) for result in case.results], 16),
        "expected.hex": top + hex_lines([len(case.trials), case.best, int(case.no_clean), best_word], 16),
    }


def report(case):
    print(f"{case.name}: {case.description}")
    print("  trial  word              counts               worst  total  unc")
    for trial, result in zip(case.trials, case.results):
        counts = " ".join(f"{count:2d}" for count in result.counts)
        print(f"  {result.index:5d}  {trial_word(trial):016x}  {counts}  {result.worst:5d}  "
              f"{result.total:5d}  {result.uncorrectable:3d}")
    caught = [wrong for wrong, key in WRONG_RANKS.items() if min(case.results, key=key).index != case.best]
    print(f"  best {case.best}, no_clean {int(case.no_clean)}, wrong rankings caught: {', '.join(caught) or 'none'}\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the top-level test cases from the model.")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()

    differences = 0
    for name in arguments.cases:
        case = build(name)
        report(case)
        directory = arguments.out / name
        for file_name, text in files(case).items():
            path = directory / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    print(f"differs: {path}")
                    differences += 1
            else:
                directory.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    if differences:
        sys.exit(f"{differences} case files differ from the model")


if __name__ == "__main__":
    main()
