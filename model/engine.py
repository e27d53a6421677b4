from typing import NamedTuple

from model.basis import Terms, phi
from model.fixed import from_field, saturate, shift, to_field, wrap

BLOCK_ENTRIES = 256
PAIRS = ((0, 0), (1, 1), (2, 2), (1, 0), (2, 0), (2, 1))
LOWER_PAIRS = ((1, 0), (2, 0), (2, 1))


class Entry(NamedTuple):
    terms: Terms
    occ: int
    ei: int
    eq: int


def pack_capture(entry):
    terms = entry.terms
    word_a = (
        to_field(terms.x1i, 12)
        | to_field(terms.x1q, 12) << 12
        | to_field(terms.x3i, 16) << 24
        | to_field(terms.x3q, 16) << 40
        | to_field(entry.occ, 3) << 56
    )
    word_b = (
        to_field(terms.x5i, 16)
        | to_field(terms.x5q, 16) << 16
        | to_field(entry.ei, 14) << 32
        | to_field(entry.eq, 14) << 46
    )
    return word_a, word_b


def unpack_capture(word_a, word_b):
    terms = Terms(
        from_field(word_a, 0, 12),
        from_field(word_a, 12, 12),
        from_field(word_a, 24, 16),
        from_field(word_a, 40, 16),
        from_field(word_b, 0, 16),
        from_field(word_b, 16, 16),
    )
    return Entry(
        terms,
        from_field(word_a, 56, 3, signed=False),
        from_field(word_b, 32, 14),
        from_field(word_b, 46, 14),
    )


def new_correlation():
    return {pair: (0, 0) for pair in PAIRS}


def update_correlation(correlation, basis_vector, lam):
    for i, j in PAIRS:
        pri, pii = basis_vector[i]
        prj, pij = basis_vector[j]
        qr = (pri * prj + pii * pij) >> 12
        sr, si = correlation[(i, j)]
        sr = wrap(sr - (sr >> lam) + qr, 36)
        if i != j:
            qi = (pri * pij - pii * prj) >> 12
            si = wrap(si - (si >> lam) + qi, 36)
        correlation[(i, j)] = (sr, si)


def gradient(entries, state, taps):
    result = [(0, 0)] * (3 * taps)
    vectors = [phi(entry.terms) for entry in entries]
    for k, entry in enumerate(entries):
        if entry.occ != state:
            continue
        for t in range(min(taps, k + 1)):
            earlier = vectors[k - t]
            for b in range(3):
                pr, pi = earlier[b]
                gr, gi = result[b * taps + t]
                gr = wrap(gr + entry.ei * pr + entry.eq * pi, 40)
                gi = wrap(gi + entry.eq * pr - entry.ei * pi, 40)
                result[b * taps + t] = (gr, gi)
    return result


def complex_scale(m, v):
    mr, mi = m
    vr, vi = v
    return (mr * vr - mi * vi) >> 15, (mr * vi + mi * vr) >> 15


def solve(correlation, grad, mu, taps):
    diagonal = [correlation[(b, b)][0] for b in range(3)]
    if min(diagonal) <= 0:
        return None
    exponent = [d.bit_length() - 1 for d in diagonal]

    # ratios to a power of two at or below each diagonal term, not to the term itself
    ratio = {}
    for b, j in LOWER_PAIRS:
        sr, si = correlation[(b, j)]
        amount = 15 - exponent[j]
        ratio[(b, j)] = (saturate(shift(sr, amount), 18), saturate(shift(si, amount), 18))

    step = [None] * (3 * taps)
    for t in range(taps):
        g0, g1, g2 = (grad[b * taps + t] for b in range(3))
        v0 = g0
        c10 = complex_scale(ratio[(1, 0)], v0)
        v1 = (saturate(g1[0] - c10[0], 40), saturate(g1[1] - c10[1], 40))
        c20 = complex_scale(ratio[(2, 0)], v0)
        c21 = complex_scale(ratio[(2, 1)], v1)
        v2 = (
            saturate(g2[0] - c20[0] - c21[0], 40),
            saturate(g2[1] - c20[1] - c21[1], 40),
        )
        for b, (vr, vi) in enumerate((v0, v1, v2)):
            amount = 16 - exponent[b] - mu
            step[b * taps + t] = (saturate(shift(vr, amount), 16), saturate(shift(vi, amount), 16))
    return step


def apply_step(weights, step):
    return [
        (saturate(wr + dr, 16), saturate(wi + di, 16))
        for (wr, wi), (dr, di) in zip(weights, step)
    ]


class BlockResult(NamedTuple):
    correlation: dict
    gradient: list
    step: list
    weights: list
    updated: bool


def process_block(entries, correlation, state, weights, word_valid, lam, mu, taps):
    correlation = dict(correlation)
    for entry in entries:
        update_correlation(correlation, phi(entry.terms), lam)

    zero = [(0, 0)] * (3 * taps)
    if not word_valid:
        return BlockResult(correlation, zero, zero, list(weights), False)
    grad = gradient(entries, state, taps)
    step = solve(correlation, grad, mu, taps)
    if step is None:
        return BlockResult(correlation, grad, zero, list(weights), False)
    return BlockResult(correlation, grad, step, apply_step(weights, step), True)
