import pytest

from model import search
from model.search import Trial, make_result


def ranked(count_lists):
    results = [make_result(index, counts) for index, counts in enumerate(count_lists)]
    return search.best(results)


def test_result_counts():
    result = make_result(3, [16, 0, 2, 15, 16, 1])
    assert (result.worst, result.total, result.uncorrectable) == (16, 50, 2)


def test_result_word_layout():
    result = make_result(0xA5, [1, 2, 3, 4, 5, 16])
    word = search.result_word(result)
    assert word == (16 | 31 << 8 | 1 << 16 | 0xA5 << 24
                    | 1 << 32 | 2 << 37 | 3 << 42 | 4 << 47 | 5 << 52 | 16 << 57)
    assert search.parse_result(word) == result


def test_trial_word_layout():
    trial = Trial([-32, 31, 0, 1, -1, 2, -2, 5], 7, 8191)
    word = search.trial_word(trial)
    assert word & 0x3F == 0x20 and (word >> 6) & 0x3F == 0x1F and (word >> 24) & 0x3F == 0x3F
    assert (word >> 48) & 7 == 7 and word >> 51 == 8191
    assert search.parse_trial(word) == trial


def test_fewer_uncorrectable_wins_over_total():
    assert ranked([[16] * 6, [16, 3, 3, 3, 3, 3]]) == (1, True)
    assert ranked([[16, 16, 0, 0, 0, 0], [16, 15, 15, 15, 15, 15]]) == (1, True)


def test_uncorrectable_counts_16_in_total():
    # A: one uncorrectable and 5,0,0,0,0 (21), B: one uncorrectable and 2,2,2,2,2 (26)
    assert ranked([[16, 2, 2, 2, 2, 2], [16, 5, 0, 0, 0, 0]]) == (1, True)


def test_worst_before_total():
    assert ranked([[5, 0, 0, 0, 0, 0], [2, 2, 2, 2, 2, 2]]) == (1, False)


def test_total_before_index():
    assert ranked([[2, 2, 2, 2, 2, 2], [2, 0, 0, 0, 0, 2]]) == (1, False)


def test_tie_goes_to_lower_index():
    assert ranked([[3, 0, 0, 0, 0, 0], [1, 1, 1, 0, 0, 0], [0, 1, 1, 1, 0, 0]]) == (1, False)
    assert ranked([[16, 1, 0, 0, 0, 0]] * 3) == (0, True)


@pytest.mark.parametrize("clean_index", range(3))
def test_no_clean_needs_every_trial_uncorrectable(clean_index):
    counts = [[16, 0, 0, 0, 0, 0]] * 3
    counts[clean_index] = [15] * 6
    assert ranked(counts) == (clean_index, False)
