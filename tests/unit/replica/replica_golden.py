import argparse
import pathlib
import random
import sys

SAMPLES = 16384
FIRST_OUTPUT = 32
LAST_OUTPUT = 16351
CODEWORD_SAMPLES = 2720
TAPS = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trial_fields(word):
    taps = [signed(word >> (6 * k), 6) for k in range(TAPS)]
    cursor = (word >> 48) & 7
    threshold = (word >> 51) & 0x1FFF
    return taps, cursor, threshold


def trial_word(taps, cursor, threshold):
    word = 0
    for k, tap in enumerate(taps):
        word |= (tap & 0x3F) << (6 * k)
    return word | (cursor << 48) | (threshold << 51)


def equalize(samples, taps, cursor, n):
    return sum(taps[k] * samples[n + cursor - k] for k in range(TAPS))


def slice_level(y, threshold):
    if y >= threshold:
        return 3
    if y >= 0:
        return 1
    if y >= -threshold:
        return -1
    return -3


GRAY = {3: 0b10, 1: 0b11, -1: 0b01, -3: 0b00}


def demap(samples, word):
    """Gray bit pairs of samples 32 to 16,351, with the equalizer outputs."""
    taps, cursor, threshold = trial_fields(word)
    levels = []
    pairs = []
    for n in range(FIRST_OUTPUT, LAST_OUTPUT + 1):
        y = equalize(samples, taps, cursor, n)
        levels.append(y)
        pairs.append(GRAY[slice_level(y, threshold)])
    return pairs, levels


def beats(pairs, p):
    """Pack the pairs P a beat, the earliest sample in the top bits."""
    packed = []
    for start in range(0, len(pairs), p):
        value = 0
        for pair in pairs[start:start + p]:
            value = (value << 2) | pair
        packed.append(value)
    return packed


# STIMULUS
def make_samples(rng):
    samples = [rng.randint(-128, 127) for _ in range(SAMPLES)]
    runs = [(-128, 400), (127, 900), (0, 1300), (-128, 6000), (127, 9000)]
    for value, start in runs:
        for n in range(start, start + 96):
            samples[n] = value
    for n in range(12000, 12096):
        samples[n] = 127 if n % 2 else -128
    for n in range(SAMPLES - 40, SAMPLES):
        samples[n] = rng.choice((-128, 127))
    for n in range(0, 40):
        samples[n] = rng.choice((-128, 127))
    return samples


def make_trials(rng, count):
    words = [
        trial_word([-32] * TAPS, 0, 8191),
        trial_word([31] * TAPS, 7, 0),
        trial_word([-32, 31] * 4, 3, 8191),
        trial_word([0] * TAPS, 5, 0),
    ]
    cursors = list(range(8))
    rng.shuffle(cursors)
    while len(words) < count:
        taps = [rng.choice((-32, 31, rng.randint(-32, 31), rng.randint(-8, 8)))
                for _ in range(TAPS)]
        cursor = cursors[(len(words) - 4) % 8]
        threshold = rng.choice((0, 8191, rng.randint(0, 8191), rng.randint(0, 1500)))
        words.append(trial_word(taps, cursor, threshold))
    return words[:count]


# SELF TEST
def self_test():
    checks = [
        (slice_level(0, 0), 3),
        (slice_level(-1, 0), -3),
        (slice_level(99, 100), 1),
        (slice_level(100, 100), 3),
        (slice_level(-100, 100), -1),
        (slice_level(-101, 100), -3),
        (slice_level(32768, 8191), 3),
        (slice_level(-8191, 8191), -1),
        (slice_level(-8192, 8191), -3),
        (signed(0x20, 6), -32),
        (signed(0x1F, 6), 31),
        (trial_fields(trial_word([-32, 31, 0, -1, 1, 5, -7, 9], 6, 8191)),
         ([-32, 31, 0, -1, 1, 5, -7, 9], 6, 8191)),
        (beats([0b10, 0b11, 0b01, 0b00], 4), [0b10110100]),
    ]
    ramp = list(range(64))
    checks.append((equalize(ramp, [1, 0, 0, 0, 0, 0, 0, 0], 0, 40), 40))
    checks.append((equalize(ramp, [0, 0, 0, 0, 0, 0, 0, 1], 0, 40), 33))
    checks.append((equalize(ramp, [0, 0, 0, 0, 0, 0, 0, 1], 7, 40), 40))
    checks.append((equalize([-128] * 64, [-32] * 8, 3, 30), 32768))
    failed = [index for index, (got, want) in enumerate(checks) if got != want]
    for index in failed:
        print(f"self test {index}: got {checks[index][0]}, want {checks[index][1]}")
    return not failed


# VECTORS
def write_vectors(folder, p, seed, count):
    rng = random.Random(seed)
    samples = make_samples(rng)
    words = make_trials(rng, count)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "samples.hex", "w") as out:
        for value in samples:
            out.write(f"{value & 0xFF:02x}\n")
    with open(folder / "trials.hex", "w") as out:
        for word in words:
            out.write(f"{word:016x}\n")
    digits = (2 * p + 3) // 4
    low = high = 0
    counts = {3: 0, 1: 0, -1: 0, -3: 0}
    with open(folder / "expected.hex", "w") as out:
        for word in words:
            pairs, levels = demap(samples, word)
            _, _, threshold = trial_fields(word)
            for y in levels:
                counts[slice_level(y, threshold)] += 1
            low = min(low, *levels)
            high = max(high, *levels)
            for value in beats(pairs, p):
                out.write(f"{value:0{digits}x}\n")
    cursors = sorted({trial_fields(word)[1] for word in words})
    print(f"vectors P={p} seed={seed}: {count} trials, "
          f"{count * (LAST_OUTPUT - FIRST_OUTPUT + 1) // p} beats, "
          f"y from {low} to {high}, cursors {cursors}, levels {counts}")


def main():
    parser = argparse.ArgumentParser(description="Golden demap beats of the replica equalizer.")
    parser.add_argument("--p", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=12)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if not self_test():
        return 1
    if args.self_test:
        print("golden self test passed")
        return 0
    write_vectors(args.out, args.p, args.seed, args.trials)
    return 0


if __name__ == "__main__":
    sys.exit(main())
