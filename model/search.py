from collections import namedtuple

from model import ffe, pam4, rs
from model.capture import CODEWORD_SAMPLES, CODEWORDS, codeword_start

FIRST_OUTPUT = codeword_start(0)
LAST_OUTPUT = codeword_start(CODEWORDS) - 1
TAP_BITS = 6
COUNT_BITS = 5

Trial = namedtuple("Trial", "taps cursor threshold")
Result = namedtuple("Result", "index counts worst total uncorrectable")


# WORDS

def trial_word(trial):
    word = 0
    for k, tap in enumerate(trial.taps):
        assert ffe.TAP_MIN <= tap <= ffe.TAP_MAX
        word |= (tap & 0x3F) << (TAP_BITS * k)
    assert 0 <= trial.cursor < ffe.TAPS and 0 <= trial.threshold <= ffe.THRESHOLD_MAX
    return word | trial.cursor << 48 | trial.threshold << 51


def parse_trial(word):
    taps = []
    for k in range(ffe.TAPS):
        field = (word >> (TAP_BITS * k)) & 0x3F
        taps.append(field - 64 if field & 0x20 else field)
    return Trial(taps, (word >> 48) & 0x7, (word >> 51) & 0x1FFF)


def make_result(index, counts):
    counts = list(counts)
    uncorrectable = sum(count == rs.UNCORRECTABLE for count in counts)
    return Result(index, counts, max(counts), sum(counts), uncorrectable)


def result_word(result):
    word = result.worst | result.total << 8 | result.uncorrectable << 16 | result.index << 24
    for c, count in enumerate(result.counts):
        word |= count << (32 + COUNT_BITS * c)
    return word


def parse_result(word):
    counts = [(word >> (32 + COUNT_BITS * c)) & 0x1F for c in range(CODEWORDS)]
    result = make_result((word >> 24) & 0xFF, counts)
    assert result_word(result) == word, f"{word:016x} is not a consistent result word"
    return result


# ONE TRIAL

def outputs(samples, trial):
    return ffe.equalize(samples, trial.taps, trial.cursor, FIRST_OUTPUT, LAST_OUTPUT)


def codewords(trial_outputs, threshold):
    """The six received codewords, as symbol lists."""
    levels = pam4.slice_levels(trial_outputs, threshold)
    return [[int(symbol) for symbol in pam4.symbols_from_levels(
        levels[c * CODEWORD_SAMPLES:(c + 1) * CODEWORD_SAMPLES])] for c in range(CODEWORDS)]


def received(samples, trial):
    return codewords(outputs(samples, trial), trial.threshold)


def decode_trial(samples, trial):
    return [rs.decode(codeword) for codeword in received(samples, trial)]


def run_trial(samples, trial, index):
    return make_result(index, [decoding.count for decoding in decode_trial(samples, trial)])


# RANKING

def rank(result):
    return (result.uncorrectable, result.worst, result.total, result.index)


def best(results):
    """Index of the best trial and the no-clean flag."""
    winner = min(results, key=rank)
    return winner.index, all(result.uncorrectable for result in results)


def search(samples, trials):
    results = [run_trial(samples, trial, index) for index, trial in enumerate(trials)]
    return results, *best(results)
