import random

import pytest

from model.basis import Terms, basis, pack_word, phi, unpack_word

EXTREMES = [-2048, -2047, -1, 0, 1, 2046, 2047]


def every_corner():
    for i in EXTREMES:
        for q in EXTREMES:
            yield i, q


def random_samples(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        yield rng.randint(-2048, 2047), rng.randint(-2048, 2047)


@pytest.mark.parametrize("i, q", list(every_corner()) + list(random_samples(300, 1)))
def test_terms_follow_real_arithmetic(i, q):
    terms = basis(i, q)
    power = i * i + q * q
    assert 0 <= power <= 1 << 23

    for value, term in ((i, terms.x3i), (q, terms.x3q)):
        exact = value * power / 2**19
        assert 0 <= exact - term < 1
    for term3, term5 in ((terms.x3i, terms.x5i), (terms.x3q, terms.x5q)):
        exact = term3 * power / 2**23
        assert 0 <= exact - term5 < 1

    # against the unquantized fifth-order term the two floors add up to less than 2
    assert abs(i * power**2 / 2**42 - terms.x5i) < 2
    assert abs(q * power**2 / 2**42 - terms.x5q) < 2


def test_terms_fit_their_widths():
    for i, q in every_corner():
        terms = basis(i, q)
        for value in terms[2:]:
            assert -(1 << 15) <= value < 1 << 15
    assert basis(-2048, -2048) == Terms(-2048, -2048, -32768, -32768, -32768, -32768)
    assert basis(2047, 2047).x3i == (2047 * (2 * 2047**2)) >> 19


def test_branch_zero_is_scaled():
    assert phi(basis(-2048, 2047))[0] == (-32768, 32752)


@pytest.mark.parametrize("seed", range(4))
def test_word_round_trip(seed):
    rng = random.Random(seed)
    for i, q in random_samples(100, seed + 10):
        chan = rng.randrange(4)
        occ = rng.randrange(8)
        seq = rng.randrange(1 << 16)
        word = pack_word(chan, occ, basis(i, q), seq)
        assert word < 1 << 109
        back = unpack_word(word)
        assert (back.chan, back.occ, back.seq) == (chan, occ, seq)
        assert back.terms == basis(i, q)


def test_word_layout():
    terms = Terms(-1, 0, 0, 0, 0, 0)
    assert pack_word(0, 0, terms, 0) == 0xFFF << 5
    assert pack_word(3, 7, Terms(0, 0, 0, 0, 0, -1), 0xFFFF) == 3 | 7 << 2 | 0xFFFF << 77 | 0xFFFF << 93
