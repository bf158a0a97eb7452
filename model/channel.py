from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

from model import pam4, rs
from model.capture import CAPTURE_SAMPLES, CODEWORDS, LEAD_SAMPLES, codeword_start

FIRST_CODEWORD = -1
LAST_CODEWORD = 6
FRACTION = 256
NOISE_TERMS = 12

Lane = namedtuple("Lane", "capture lead codewords levels")


@dataclass(frozen=True)
class Channel:
    seed: int
    gain: float = 32.0
    pre: tuple = ()
    post: tuple = ()
    noise: float = 0.0
    payload: dict = field(default_factory=dict)
    corrupt: dict = field(default_factory=dict)

    def pulse(self):
        """Sample response to one unit of level, and the index of its cursor."""
        taps = list(reversed(self.pre)) + [1.0] + list(self.post)
        return [self.gain * tap for tap in taps], len(self.pre)


def transmit(channel):
    generator = np.random.RandomState(channel.seed)
    indices = range(FIRST_CODEWORD, LAST_CODEWORD + 1)
    messages = generator.randint(0, 1 << pam4.SYMBOL_BITS, size=(len(indices), rs.MESSAGE_SYMBOLS))

    codewords = {}
    sent = []
    for index, message in zip(indices, messages):
        message = [int(symbol) for symbol in message]
        for (codeword, symbol), value in channel.payload.items():
            if codeword == index:
                message[symbol] = value
        codewords[index] = rs.encode(message)
        symbols = list(codewords[index])
        for (codeword, symbol), mask in channel.corrupt.items():
            if codeword == index:
                symbols[symbol] ^= mask
        sent.extend(symbols)
    levels = pam4.levels_from_symbols(sent)
    origin = codeword_start(FIRST_CODEWORD)

    # analog sum in 1/256 LSB, exact integers
    pulse, cursor = channel.pulse()
    pulse = np.array([round(tap * FRACTION) for tap in pulse], dtype=np.int64)
    signal = np.convolve(levels, pulse)
    first = -LEAD_SAMPLES - origin + cursor
    signal = signal[first:first + LEAD_SAMPLES + CAPTURE_SAMPLES]

    # Noise is a sum of twelve uniform integers, near Gaussian and exact on every platform.
    if channel.noise:
        spread = round(channel.noise * FRACTION / 2)
        signal = signal + generator.randint(-spread, spread + 1, size=(NOISE_TERMS, len(signal))).sum(axis=0)
    samples = np.clip((signal + FRACTION // 2) // FRACTION, -128, 127)

    return Lane(
        capture=samples[LEAD_SAMPLES:],
        lead=samples[:LEAD_SAMPLES],
        codewords=[codewords[index] for index in range(CODEWORDS)],
        levels=levels[-origin:-origin + CAPTURE_SAMPLES],
    )
