import numpy as np
import pytest

from model import ffe, search
from model.search import Trial


def direct(samples, taps, cursor, n):
    return sum(tap * int(samples[n + cursor - k]) for k, tap in enumerate(taps))


@pytest.mark.parametrize("cursor", range(8))
def test_equalizer_matches_direct_sum_and_convolution(cursor):
    generator = np.random.RandomState(cursor)
    samples = generator.randint(-128, 128, size=200)
    taps = list(generator.randint(-32, 32, size=8))
    outputs = ffe.equalize(samples, taps, cursor, 20, 180)
    assert [int(y) for y in outputs] == [direct(samples, taps, cursor, n) for n in range(20, 181)]
    full = np.convolve(samples, taps)
    assert (outputs == full[20 + cursor:181 + cursor]).all()


def test_full_scale_needs_17_bits():
    samples = np.full(64, -128)
    assert (ffe.equalize(samples, [-32] * 8, 7, 8, 40) == 32768).all()
    samples = np.full(64, 127)
    assert (ffe.equalize(samples, [-32] * 8, 0, 8, 40) == -32512).all()


def test_only_samples_25_to_16358_reach_the_outputs():
    generator = np.random.RandomState(5)
    samples = generator.randint(-128, 128, size=16384)
    changed = samples.copy()
    changed[:25] = 0
    changed[16359:] = 0
    for cursor in range(8):
        trial = Trial([31, -32, 7, -5, 3, -2, 1, -1], cursor, 100)
        assert (search.outputs(samples, trial) == search.outputs(changed, trial)).all()
    changed[25] = 0
    assert (search.outputs(samples, Trial([0] * 7 + [1], 0, 0))
            != search.outputs(changed, Trial([0] * 7 + [1], 0, 0))).any()


def test_derived_filter_of_a_clean_lane():
    taps, threshold = ffe.derive([32.0], 0, 3)
    assert taps == [0, 0, 0, 31, 0, 0, 0, 0] and threshold == 2 * 31 * 32


def test_derived_filter_removes_isi():
    pulse = [6.0, 20.0, 10.0, 5.0]
    taps, threshold = ffe.derive(pulse, 1, 2)
    response = np.convolve(taps, pulse)
    main = response[2 + 1]
    assert np.abs(np.delete(response, 3)).max() < 0.1 * main
    assert threshold == round(2 * main)
