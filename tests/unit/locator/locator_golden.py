#!/usr/bin/env python3
import argparse
import random
import sys

FIELD_POLY = 0x409
FIELD_SIZE = 1024
ORDER = 1023
N_SYMBOLS = 544
K_SYMBOLS = 514
PARITY = N_SYMBOLS - K_SYMBOLS
MAX_ERRORS = 15

EXP = [0] * (2 * ORDER)
LOG = [0] * FIELD_SIZE
value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & FIELD_SIZE:
        value ^= FIELD_POLY
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    return EXP[ORDER - LOG[a]]


def alpha(power):
    return EXP[power % ORDER]


def poly_multiply(p, q):
    """Polynomials as coefficient lists, lowest degree first."""
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= multiply(a, b)
    return result


GENERATOR = [1]
for root in range(PARITY):
    GENERATOR = poly_multiply(GENERATOR, [alpha(root), 1])


def encode(data):
    """Systematic encoding; data[0] is the first symbol sent (x^543)."""
    remainder = [0] * PARITY
    for symbol in data:
        feedback = symbol ^ remainder[-1]
        for i in range(PARITY - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ multiply(feedback, GENERATOR[i])
        remainder[0] = multiply(feedback, GENERATOR[0])
    return list(data) + remainder[::-1]


def syndromes(word):
    """S_j = r(alpha^j); word[0] is the coefficient of x^543."""
    result = []
    for j in range(PARITY):
        total = 0
        for symbol in word:
            total = multiply(total, alpha(j)) ^ symbol
        result.append(total)
    return result


# The reference decoder is the textbook one, Berlekamp-Massey with inverses and
# a root search by plain evaluation, so it shares no schedule with the hardware.
def berlekamp_massey(syndrome):
    """Returns the connection polynomial (lowest degree first) and its length L."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r in range(PARITY):
        discrepancy = syndrome[r]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= multiply(locator[i], syndrome[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = multiply(discrepancy, inverse(previous_discrepancy))
        update = [0] * shift + [multiply(scale, c) for c in previous]
        candidate = locator + [0] * max(0, len(update) - len(locator))
        for i, c in enumerate(update):
            candidate[i] ^= c
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    return locator, length


def evaluate(poly, point):
    total = 0
    for c in reversed(poly):
        total = multiply(total, point) ^ c
    return total


def decode(syndrome):
    """Returns (count, uncorrectable, degree, length) as the locator reports it."""
    if not any(syndrome):
        return 0, False, 0, 0
    locator, length = berlekamp_massey(syndrome)
    degree = max(i for i, c in enumerate(locator) if c)
    roots = sum(1 for i in range(N_SYMBOLS) if evaluate(locator, alpha(-i)) == 0)
    if length > MAX_ERRORS or roots != length:
        return 0, True, degree, length
    return roots, False, degree, length


def make_codeword(rng, errors, positions=None, data=None):
    if data is None:
        data = [rng.randrange(FIELD_SIZE) for _ in range(K_SYMBOLS)]
    word = encode(data)
    if positions is None:
        positions = rng.sample(range(N_SYMBOLS), errors)
    for position in positions:
        # position i is the coefficient of x^i, so stream index 543 - i
        word[N_SYMBOLS - 1 - position] ^= rng.randrange(1, FIELD_SIZE)
    return word, sorted(positions)


def solve(matrix, target):
    """Gaussian elimination over the field; the matrix must be invertible."""
    size = len(target)
    rows = [list(matrix[i]) + [target[i]] for i in range(size)]
    for column in range(size):
        pivot = next(i for i in range(column, size) if rows[i][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inverse(rows[column][column])
        rows[column] = [multiply(scale, c) for c in rows[column]]
        for i in range(size):
            if i != column and rows[i][column]:
                factor = rows[i][column]
                rows[i] = [c ^ multiply(factor, p) for c, p in zip(rows[i], rows[column])]
    return [rows[i][size] for i in range(size)]


PARITY_MATRIX = [[alpha(j * i) for i in range(PARITY)] for j in range(PARITY)]


def word_for_syndromes(target):
    """A received word with the given syndromes, its errors on positions 0 to 29."""
    errors = solve(PARITY_MATRIX, target)
    word = [0] * N_SYMBOLS
    for position, value in enumerate(errors):
        word[N_SYMBOLS - 1 - position] = value
    return word, [i for i, value in enumerate(errors) if value]


def word_for_field_errors(rng, positions):
    """A received word whose syndromes match errors at any of the 1023 field positions."""
    target = [0] * PARITY
    for position in positions:
        value = rng.randrange(1, FIELD_SIZE)
        for j in range(PARITY):
            target[j] ^= multiply(value, alpha(j * position))
    return word_for_syndromes(target)


def build_set(rng, count):
    cases = []
    # roots just outside the codeword, which the search must not count
    for positions in ([1022], [544], [545], [546], [0, 1022], [543, 544], [1, 600, 1022],
                      [5, 100, 543, 544, 545, 546, 1022]):
        cases.append(word_for_field_errors(rng, positions))
    # chosen syndromes: lengths above 15 and locators whose degree is below L
    for index in (0, 11, 14, 15, 29):
        target = [0] * PARITY
        target[index] = rng.randrange(1, FIELD_SIZE)
        cases.append(word_for_syndromes(target))
    for _ in range(4):
        target = [0] * PARITY
        for index in rng.sample(range(PARITY), rng.randint(2, 4)):
            target[index] = rng.randrange(1, FIELD_SIZE)
        cases.append(word_for_syndromes(target))
    for leading_zeros in (15, 16, 20, 25, 28):
        target = [0] * leading_zeros + [rng.randrange(1, FIELD_SIZE)]
        target += [rng.randrange(FIELD_SIZE) for _ in range(PARITY - len(target))]
        cases.append(word_for_syndromes(target))
    for _ in range(4):
        cases.append(word_for_syndromes([rng.randrange(FIELD_SIZE) for _ in range(PARITY)]))
    # fixed cases first
    cases.append(make_codeword(rng, 0, data=[0] * K_SYMBOLS))
    cases.append(make_codeword(rng, 0))
    cases.append(make_codeword(rng, 1, positions=[0]))
    cases.append(make_codeword(rng, 1, positions=[543]))
    cases.append(make_codeword(rng, 2, positions=[0, 543]))
    cases.append(make_codeword(rng, 15, positions=[0, 543] + rng.sample(range(1, 543), 13)))
    cases.append(make_codeword(rng, 15, positions=list(range(529, 544))))
    cases.append(make_codeword(rng, 15, positions=list(range(0, 15))))
    cases.append(make_codeword(rng, 16, positions=list(range(0, 16))))
    cases.append(make_codeword(rng, 544, positions=list(range(544))))
    # random mix
    while len(cases) < count:
        pick = rng.random()
        if pick < 0.10:
            errors = 0
        elif pick < 0.70:
            errors = rng.randint(1, MAX_ERRORS)
        elif pick < 0.90:
            errors = rng.randint(MAX_ERRORS + 1, 24)
        else:
            errors = rng.randint(25, 120)
        positions = None
        if errors and rng.random() < 0.2:
            ends = [0, 543] if errors >= 2 else [rng.choice([0, 543])]
            positions = ends + rng.sample(range(1, 543), errors - len(ends))
        cases.append(make_codeword(rng, errors, positions=positions))
    return cases


def main():
    parser = argparse.ArgumentParser(
        description="RS(544,514) vectors for the syndrome unit and error locator")
    parser.add_argument("--count", type=int, default=200, help="codewords to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="vector file")
    parser.add_argument("--corrupt", choices=["syndrome", "count"],
                        help="flip one golden value, to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = build_set(rng, args.count)

    tally = {"clean": 0, "corrected": 0, "uncorrectable": 0, "short": 0}
    with open(args.output, "w") as out:
        out.write(f"{len(cases):x}\n")
        for index, (word, positions) in enumerate(cases):
            syndrome = syndromes(word)
            count, uncorrectable, degree, length = decode(syndrome)
            if len(positions) <= MAX_ERRORS:
                # within the design limit the decoder must find exactly the injected errors
                if uncorrectable or count != len(positions):
                    sys.exit(f"golden decoder failed on {len(positions)} errors at {positions}")
            if degree != length:
                tally["short"] += 1
            if uncorrectable:
                tally["uncorrectable"] += 1
            elif count:
                tally["corrected"] += 1
            else:
                tally["clean"] += 1
            if args.corrupt == "syndrome" and index == 13:
                syndrome = syndrome[:7] + [syndrome[7] ^ 0x020] + syndrome[8:]
            if args.corrupt == "count" and index == 15:
                count ^= 1
            out.write(" ".join(f"{s:03x}" for s in word) + "\n")
            out.write(" ".join(f"{s:03x}" for s in syndrome) + "\n")
            out.write(f"{count:x} {int(uncorrectable):x}\n")
    print(f"{len(cases)} codewords: {tally['clean']} clean, {tally['corrected']} corrected, "
          f"{tally['uncorrectable']} uncorrectable, {tally['short']} with degree below L")
    injected = sorted({len(positions) for _, positions in cases})
    print("injected error counts:", " ".join(str(n) for n in injected))


if __name__ == "__main__":
    main()
