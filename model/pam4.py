import numpy as np

SYMBOL_BITS = 10
SAMPLES_PER_SYMBOL = SYMBOL_BITS // 2

# Gray pair (first bit, second bit) as a two-bit value, per level and back
PAIR_OF_LEVEL = {3: 0b10, 1: 0b11, -1: 0b01, -3: 0b00}
LEVEL_OF_PAIR = np.array([-3, -1, 3, 1])


def levels_from_symbols(symbols):
    symbols = np.asarray(symbols, dtype=np.int64)
    shifts = np.arange(SYMBOL_BITS - 2, -1, -2)
    pairs = (symbols[:, None] >> shifts) & 0b11
    return LEVEL_OF_PAIR[pairs.reshape(-1)]


def symbols_from_levels(levels):
    pairs = np.zeros(len(levels), dtype=np.int64)
    for level, pair in PAIR_OF_LEVEL.items():
        pairs[np.asarray(levels) == level] = pair
    pairs = pairs.reshape(-1, SAMPLES_PER_SYMBOL)
    shifts = np.arange(SYMBOL_BITS - 2, -1, -2)
    return (pairs << shifts).sum(axis=1)


def slice_levels(outputs, threshold):
    outputs = np.asarray(outputs)
    return np.select(
        [outputs >= threshold, outputs >= 0, outputs >= -threshold],
        [3, 1, -1],
        -3,
    )
