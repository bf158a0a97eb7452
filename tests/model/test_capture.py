import numpy as np
import pytest

from model import capture, pam4
from model.channel import Channel, transmit


def test_codewords_and_flags():
    assert [capture.codeword_start(c) for c in range(7)] == [32, 2752, 5472, 8192, 10912, 13632, 16352]
    assert capture.codeword_range(5)[-1] == 16351
    assert [w for w in range(-4, 256) if capture.flagged(w)] == [0, 85, 170, 255]


def test_word_packing():
    samples = list(range(-32, 32))
    value = capture.pack(samples)
    assert value & 0xFF == 0xE0 and value >> 504 == 31
    assert capture.unpack(value, 64) == samples


@pytest.mark.parametrize("index, bank, address", [
    (0, 0, 0), (7, 7, 0), (8, 8, 0), (15, 15, 0), (16, 0, 1), (25, 9, 1), (2047, 15, 127),
])
def test_slice_location(index, bank, address):
    assert capture.slice_location(index) == (bank, address)


def test_word_location():
    assert capture.word_banks(0) == (list(range(8)), 0)
    assert capture.word_banks(1) == (list(range(8, 16)), 0)
    assert capture.word_banks(255) == (list(range(8, 16)), 127)


def test_readback_returns_every_slice():
    samples = np.random.RandomState(3).randint(-128, 128, size=capture.CAPTURE_SAMPLES)
    banks = capture.fill_banks(samples)
    for index in range(capture.SLICES):
        assert capture.read_slice(banks, index) == capture.slice_value(samples, index)
    assert capture.unpack(capture.read_slice(banks, 4), 8) == list(samples[32:40])


def test_lane_codewords_start_at_sample_32_of_the_flagged_word():
    lane = transmit(Channel(seed=9))
    for c, codeword in enumerate(lane.codewords):
        span = capture.codeword_range(c)
        assert list(pam4.symbols_from_levels(lane.levels[span.start:span.stop])) == codeword
    assert (lane.capture == 32 * lane.levels).all()
    assert len(lane.lead) == capture.LEAD_SAMPLES
