import numpy as np

from model import pam4


def test_gray_map():
    # +3 -> 10, +1 -> 11, -1 -> 01, -3 -> 00, first bit on top
    assert list(pam4.levels_from_symbols([0b1011010000])) == [3, 1, -1, -3, -3]
    assert list(pam4.levels_from_symbols([0b0000000010])) == [-3, -3, -3, -3, 3]
    assert list(pam4.symbols_from_levels([1, 1, 1, 1, 1, -1, -1, -1, -1, 3])) == [0x3FF, 0b0101010110]


def test_symbol_round_trip():
    symbols = np.arange(1024)
    assert (pam4.symbols_from_levels(pam4.levels_from_symbols(symbols)) == symbols).all()


def test_slicer_boundaries():
    threshold = 500
    outputs = [501, 500, 499, 0, -1, -499, -500, -501]
    assert list(pam4.slice_levels(outputs, threshold)) == [3, 3, 1, 1, -1, -1, -1, -3]


def test_slicer_with_zero_threshold():
    assert list(pam4.slice_levels([1, 0, -1], 0)) == [3, 3, -3]
