import random

import pytest

from model import gf, rs


def random_codeword(generator):
    return rs.encode([generator.randrange(1024) for _ in range(rs.MESSAGE_SYMBOLS)])


def add_errors(codeword, positions, generator):
    received = list(codeword)
    for index in positions:
        received[index] ^= generator.randrange(1, 1024)
    return received


def test_field_is_primitive():
    assert len(set(gf.EXPONENT[:gf.ORDER])) == gf.ORDER
    assert gf.alpha(10) == gf.alpha(3) ^ 1


def test_generator_has_roots_alpha_0_to_29():
    for j in range(rs.PARITY_SYMBOLS):
        assert gf.evaluate(rs.GENERATOR[::-1], gf.alpha(j)) == 0
    assert gf.evaluate(rs.GENERATOR[::-1], gf.alpha(30)) != 0


def test_valid_codewords_have_zero_syndromes():
    generator = random.Random(1)
    for _ in range(5):
        assert rs.syndromes(random_codeword(generator)) == [0] * rs.PARITY_SYMBOLS


def test_encoder_is_systematic():
    message = list(range(rs.MESSAGE_SYMBOLS))
    assert rs.encode(message)[:rs.MESSAGE_SYMBOLS] == message


def test_first_symbol_is_coefficient_of_x543():
    received = [0] * rs.SYMBOLS
    received[0] = 1
    assert rs.syndromes(received) == [gf.alpha(543 * j) for j in range(rs.PARITY_SYMBOLS)]
    assert rs.decode(received).positions == [543]
    received = [0] * rs.SYMBOLS
    received[-1] = 7
    assert rs.decode(received).positions == [0]


@pytest.mark.parametrize("errors", range(rs.MAX_ERRORS + 1))
def test_round_trip_up_to_15_errors(errors):
    generator = random.Random(100 + errors)
    for attempt in range(4):
        codeword = random_codeword(generator)
        edges = [0, rs.SYMBOLS - 1][:errors] if attempt % 2 == 0 else []
        others = [i for i in range(rs.SYMBOLS) if i not in edges]
        positions = edges + generator.sample(others, errors - len(edges))
        decoding = rs.decode(add_errors(codeword, positions, generator))
        assert decoding.count == errors and not decoding.uncorrectable
        assert sorted(decoding.positions) == sorted(rs.SYMBOLS - 1 - i for i in positions)
        assert decoding.degree == decoding.length == errors


@pytest.mark.parametrize("errors", [16, 17, 20, 30, 31, 60, 544])
def test_16_or_more_errors_are_uncorrectable(errors):
    generator = random.Random(200 + errors)
    for _ in range(4):
        codeword = random_codeword(generator)
        positions = generator.sample(range(rs.SYMBOLS), errors)
        decoding = rs.decode(add_errors(codeword, positions, generator))
        assert decoding.uncorrectable and decoding.count == rs.UNCORRECTABLE


def unit_error_syndromes(positions):
    syndrome = []
    for j in range(rs.PARITY_SYMBOLS):
        value = 0
        for position in positions:
            value ^= gf.alpha(position * j)
        syndrome.append(value)
    return syndrome


@pytest.mark.parametrize("positions", [[600], [10, 700], [0, 543, 1022]])
def test_roots_beyond_position_543_are_uncorrectable(positions):
    decoding = rs.locate(unit_error_syndromes(positions))
    assert decoding.degree == len(positions)
    assert decoding.positions == sorted(p for p in positions if p < rs.SYMBOLS)
    assert decoding.uncorrectable and decoding.count == rs.UNCORRECTABLE
