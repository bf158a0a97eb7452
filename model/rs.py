from collections import namedtuple

from model.gf import alpha, divide, evaluate, multiply

SYMBOLS = 544
MESSAGE_SYMBOLS = 514
PARITY_SYMBOLS = 30
MAX_ERRORS = 15
UNCORRECTABLE = 16

Decoding = namedtuple("Decoding", "count uncorrectable positions degree length")


def build_generator():
    """Highest degree first, monic."""
    generator = [1]
    for root in range(PARITY_SYMBOLS):
        shifted = generator + [0]
        for i, coefficient in enumerate(generator):
            shifted[i + 1] ^= multiply(coefficient, alpha(root))
        generator = shifted
    return generator


GENERATOR = build_generator()


def encode(message):
    """The first symbol is the coefficient of x^543."""
    assert len(message) == MESSAGE_SYMBOLS
    parity = [0] * PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ parity[0]
        parity = parity[1:] + [0]
        for i in range(PARITY_SYMBOLS):
            parity[i] ^= multiply(feedback, GENERATOR[i + 1])
    return list(message) + parity


def syndromes(received):
    result = []
    for j in range(PARITY_SYMBOLS):
        root = alpha(j)
        value = 0
        for symbol in received:
            value = multiply(value, root) ^ symbol
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    """Returns the locator (lowest degree first) and the register length L."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n, value in enumerate(syndrome):
        discrepancy = value
        for i in range(1, min(len(locator), n + 1)):
            discrepancy ^= multiply(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = divide(discrepancy, previous_discrepancy)
        updated = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            updated[i + shift] ^= multiply(scale, coefficient)
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def degree(polynomial):
    return max(i for i, coefficient in enumerate(polynomial) if coefficient)


def chien(locator):
    return [i for i in range(SYMBOLS) if evaluate(locator, alpha(-i)) == 0]


def decode(received):
    return locate(syndromes(received))


def locate(syndrome):
    if not any(syndrome):
        return Decoding(0, False, [], 0, 0)
    locator, length = berlekamp_massey(syndrome)
    positions = chien(locator)
    locator_degree = degree(locator)
    uncorrectable = length > MAX_ERRORS or length != len(positions)
    count = UNCORRECTABLE if uncorrectable else len(positions)
    return Decoding(count, uncorrectable, positions, locator_degree, length)

