import math

import numpy as np

TAPS = 8
TAP_MIN = -32
TAP_MAX = 31
THRESHOLD_MAX = 8191


def equalize(samples, taps, cursor, first, last):
    """Outputs y(n) for n = first..last, samples indexed by capture sample."""
    samples = np.asarray(samples, dtype=np.int64)
    outputs = np.zeros(last - first + 1, dtype=np.int64)
    for k, tap in enumerate(taps):
        start = first + cursor - k
        outputs += tap * samples[start:start + len(outputs)]
    return outputs


def derive(pulse, pulse_cursor, cursor, used_taps=range(TAPS), main_tap=TAP_MAX):
    """Least-squares zero forcing of a channel pulse, quantized.

    pulse is the sample response to one unit of level, pulse_cursor the index
    of its main sample. Returns the taps and the threshold halfway between
    levels +1 and +3 of the quantized filter.
    """
    used_taps = list(used_taps)
    reach = len(pulse) + TAPS
    delays = range(-reach, reach + 1)
    matrix = np.zeros((len(delays), len(used_taps)))
    for row, delay in enumerate(delays):
        for column, k in enumerate(used_taps):
            index = delay + cursor - k + pulse_cursor
            if 0 <= index < len(pulse):
                matrix[row, column] = pulse[index]
    target = np.array([1.0 if delay == 0 else 0.0 for delay in delays])
    solution = np.linalg.lstsq(matrix, target, rcond=None)[0]
    scaled = solution * main_tap / solution[used_taps.index(cursor)]
    taps = [0] * TAPS
    for column, k in enumerate(used_taps):
        taps[k] = quantize(scaled[column])
    threshold = math.floor(2 * main_response(pulse, pulse_cursor, taps, cursor) + 0.5)
    return taps, min(max(threshold, 0), THRESHOLD_MAX)


def quantize(value):
    """Rounds a least-squares tap, refusing near ties that another LAPACK could flip."""
    assert abs(value - math.floor(value) - 0.5) > 1e-6, f"{value} is too close to a rounding tie"
    return min(max(math.floor(value + 0.5), TAP_MIN), TAP_MAX)


def main_response(pulse, pulse_cursor, taps, cursor):
    total = 0.0
    for k, tap in enumerate(taps):
        index = cursor - k + pulse_cursor
        if 0 <= index < len(pulse):
            total += tap * pulse[index]
    return total
