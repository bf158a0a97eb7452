WORD_SAMPLES = 64
CAPTURE_WORDS = 256
CAPTURE_SAMPLES = WORD_SAMPLES * CAPTURE_WORDS
LEAD_WORDS = 4
LEAD_SAMPLES = WORD_SAMPLES * LEAD_WORDS
SLICE_SAMPLES = 8
SLICES = CAPTURE_SAMPLES // SLICE_SAMPLES
SLICES_PER_WORD = WORD_SAMPLES // SLICE_SAMPLES
GROUPS = 2
BANKS = GROUPS * SLICES_PER_WORD
BANK_WORDS = CAPTURE_WORDS // GROUPS

CODEWORDS = 6
CODEWORD_SAMPLES = 2720
FIRST_CODEWORD_SAMPLE = 32


def codeword_start(codeword):
    return FIRST_CODEWORD_SAMPLE + CODEWORD_SAMPLES * codeword


def codeword_range(codeword):
    return range(codeword_start(codeword), codeword_start(codeword + 1))


def flagged(word):
    """Word index counted from the capture's word 0, which is flagged."""
    return (word * WORD_SAMPLES) % CODEWORD_SAMPLES == 0


def pack(samples, bits=8):
    value = 0
    for j, sample in enumerate(samples):
        value |= (int(sample) & ((1 << bits) - 1)) << (bits * j)
    return value


def unpack(value, count, bits=8):
    samples = []
    for j in range(count):
        field = (value >> (bits * j)) & ((1 << bits) - 1)
        samples.append(field - (1 << bits) if field >> (bits - 1) else field)
    return samples


def words(samples):
    return [pack(samples[w * WORD_SAMPLES:(w + 1) * WORD_SAMPLES])
            for w in range(len(samples) // WORD_SAMPLES)]


def slice_value(samples, index):
    return pack(samples[index * SLICE_SAMPLES:(index + 1) * SLICE_SAMPLES])


# BANK MAPPING

def word_banks(word):
    """Bank of each slice of capture word w, and the common address."""
    group = word % GROUPS
    return [SLICES_PER_WORD * group + k for k in range(SLICES_PER_WORD)], word // GROUPS


def slice_location(index):
    bank = SLICES_PER_WORD * ((index // SLICES_PER_WORD) % GROUPS) + index % SLICES_PER_WORD
    return bank, index // (SLICES_PER_WORD * GROUPS)


def fill_banks(samples):
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    for w, value in enumerate(words(samples)):
        bank_list, address = word_banks(w)
        for k, bank in enumerate(bank_list):
            banks[bank][address] = (value >> (64 * k)) & ((1 << 64) - 1)
    return banks


def read_slice(banks, index):
    bank, address = slice_location(index)
    return banks[bank][address]
