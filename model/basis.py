from typing import NamedTuple

from model.fixed import from_field, to_field


class Terms(NamedTuple):
    x1i: int
    x1q: int
    x3i: int
    x3q: int
    x5i: int
    x5q: int


class Word(NamedTuple):
    chan: int
    occ: int
    terms: Terms
    seq: int


def basis(i, q):
    power = i * i + q * q
    x3i = (i * power) >> 19
    x3q = (q * power) >> 19
    x5i = (x3i * power) >> 23
    x5q = (x3q * power) >> 23
    return Terms(i, q, x3i, x3q, x5i, x5q)


def phi(terms):
    # branch 0 is scaled by 16 so that all three branches are 16-bit wide
    return (
        (terms.x1i * 16, terms.x1q * 16),
        (terms.x3i, terms.x3q),
        (terms.x5i, terms.x5q),
    )


ZERO_TERMS = Terms(0, 0, 0, 0, 0, 0)
ZERO_PHI = phi(ZERO_TERMS)

WORD_FIELDS = (
    ("x1i", 5, 12),
    ("x1q", 17, 12),
    ("x3i", 29, 16),
    ("x3q", 45, 16),
    ("x5i", 61, 16),
    ("x5q", 77, 16),
)


def pack_word(chan, occ, terms, seq):
    word = to_field(chan, 2) | to_field(occ, 3) << 2
    for name, low, bits in WORD_FIELDS:
        word |= to_field(getattr(terms, name), bits) << low
    word |= to_field(seq, 16) << 93
    return word


def unpack_word(word):
    values = {name: from_field(word, low, bits) for name, low, bits in WORD_FIELDS}
    return Word(
        chan=from_field(word, 0, 2, signed=False),
        occ=from_field(word, 2, 3, signed=False),
        terms=Terms(**values),
        seq=from_field(word, 93, 16, signed=False),
    )


def transmit_word(chan, occ, i, q, seq):
    return Word(chan, occ, basis(i, q), seq & 0xFFFF)
