import random

import numpy as np
import pytest

from model.basis import ZERO_TERMS, basis, phi
from model.engine import (
    PAIRS,
    Entry,
    apply_step,
    gradient,
    new_correlation,
    pack_capture,
    process_block,
    solve,
    unpack_capture,
    update_correlation,
)


def random_entries(rng, count=256, states=8, sigma=600, error=2000):
    entries = []
    for _ in range(count):
        i = max(-2048, min(2047, round(rng.gauss(0, sigma))))
        q = max(-2048, min(2047, round(rng.gauss(0, sigma))))
        entries.append(
            Entry(
                basis(i, q),
                rng.randrange(states),
                rng.randint(-error, error - 1),
                rng.randint(-error, error - 1),
            )
        )
    return entries


def vector(entry):
    return np.array([complex(*p) for p in phi(entry.terms)])


def test_capture_round_trip():
    rng = random.Random(1)
    entries = random_entries(rng, count=200, error=8192)
    entries.append(Entry(basis(-2048, -2048), 7, -8192, 8191))
    for entry in entries:
        word_a, word_b = pack_capture(entry)
        assert word_a < 1 << 59 and word_b < 1 << 60
        assert unpack_capture(word_a, word_b) == entry


@pytest.mark.parametrize("lam", [0, 3, 6, 8, 14])
def test_correlation_tracks_float_recursion(lam):
    rng = random.Random(lam)
    entries = random_entries(rng, count=512, sigma=900)
    correlation = new_correlation()
    exact = np.zeros((3, 3), dtype=complex)
    decay = 1 - 2.0**-lam
    for entry in entries:
        update_correlation(correlation, phi(entry.terms), lam)
        p = vector(entry)
        exact = exact * decay + np.outer(p.conj(), p) / 2**12
    # each step floors twice by less than one, and the recursion sums the error over 2^lam steps
    bound = 2.0 ** (lam + 1)
    for i, j in PAIRS:
        sr, si = correlation[(i, j)]
        assert abs(sr - exact[i, j].real) <= bound
        assert abs(si - exact[i, j].imag) <= bound
        assert -(1 << 35) <= sr < 1 << 35


@pytest.mark.parametrize("lam", [14, 15])
def test_largest_steady_state_fits(lam):
    largest = phi(basis(-2048, -2048))
    q = (2 * 32768 * 32768) >> 12
    correlation = new_correlation()
    correlation[(0, 0)] = (q << lam, 0)
    update_correlation(correlation, largest, lam)
    assert correlation[(0, 0)] == (q << lam, 0)
    assert q << lam < 1 << 35


@pytest.mark.parametrize("taps", [1, 2, 3])
def test_gradient_is_exact(taps):
    rng = random.Random(taps)
    entries = random_entries(rng, states=2, error=8192)
    vectors = [vector(entry) for entry in entries]
    exact = np.zeros((3, taps), dtype=complex)
    for k, entry in enumerate(entries):
        if entry.occ != 1:
            continue
        error = complex(entry.ei, entry.eq)
        for t in range(taps):
            if k >= t:
                exact[:, t] += error * vectors[k - t].conj()
    result = gradient(entries, 1, taps)
    for b in range(3):
        for t in range(taps):
            assert result[b * taps + t] == (int(exact[b, t].real), int(exact[b, t].imag))


def test_gradient_skips_missing_earlier_entries():
    entries = [Entry(basis(1000, 0), 0, 100, 0)] + [Entry(ZERO_TERMS, 1, 0, 0)] * 255
    grad = gradient(entries, 0, 2)
    assert grad[0] == (100 * 16000, 0)
    assert grad[1] == (0, 0)


def float_step(correlation, grad, mu, taps):
    diagonal = [correlation[(b, b)][0] for b in range(3)]
    scale = [2.0 ** (d.bit_length() - 1) for d in diagonal]
    lower = np.zeros((3, 3), dtype=complex)
    for b, j in ((1, 0), (2, 0), (2, 1)):
        lower[b, j] = complex(*correlation[(b, j)])
    matrix = np.diag(scale) + lower
    result = []
    for t in range(taps):
        g = np.array([complex(*grad[b * taps + t]) for b in range(3)])
        result.append(np.linalg.solve(matrix, g) * 2.0 ** (16 - mu))
    return np.array(result).T


@pytest.mark.parametrize("mu", [8, 12, 16])
def test_solve_is_one_gauss_seidel_sweep(mu):
    rng = random.Random(mu)
    for trial in range(20):
        entries = random_entries(rng, states=1, sigma=rng.choice([300, 600, 900]))
        correlation = new_correlation()
        for entry in entries:
            update_correlation(correlation, phi(entry.terms), 6)
        grad = [
            (rng.randint(-(1 << 30), 1 << 30), rng.randint(-(1 << 30), 1 << 30))
            for _ in range(6)
        ]
        step = solve(correlation, grad, mu, 2)
        exact = float_step(correlation, grad, mu, 2)
        for b in range(3):
            for t in range(2):
                value = exact[b, t]
                dr, di = step[b * 2 + t]
                if abs(value.real) < 32000 and abs(value.imag) < 32000:
                    # floors of the ratios, products and final shift, relative to the size of the step
                    tolerance = 2 + 4e-4 * abs(value) * (b + 1)
                    assert abs(dr - value.real) <= tolerance
                    assert abs(di - value.imag) <= tolerance


def test_step_and_weights_saturate():
    correlation = {pair: (0, 0) for pair in PAIRS}
    for b in range(3):
        correlation[(b, b)] = (1 << 12, 0)
    grad = [((1 << 38), -(1 << 38))] * 3
    step = solve(correlation, grad, 0, 1)
    assert step[0] == (32767, -32768)
    assert apply_step([(30000, -30000)], step[:1]) == [(32767, -32768)]
    assert apply_step([(-5, 5)], [(-3, 3)]) == [(-8, 8)]


def test_ratio_saturates_at_18_bits():
    correlation = {pair: (0, 0) for pair in PAIRS}
    correlation[(0, 0)] = (1, 0)
    correlation[(1, 1)] = (1 << 20, 0)
    correlation[(2, 2)] = (1 << 20, 0)
    correlation[(1, 0)] = (1 << 10, -(1 << 10))
    grad = [(1, 0), (0, 0), (0, 0)]
    step = solve(correlation, grad, 0, 1)
    # the ratio is clipped to 131071 - 131072j, so v1 = (-3, 4) before the shift by 4
    assert step[1] == (-1, 0)


def test_small_steps_floor_toward_minus_one():
    correlation = {pair: (0, 0) for pair in PAIRS}
    for b in range(3):
        correlation[(b, b)] = (1 << 20, 0)
    step = solve(correlation, [(1, -1)] * 3, 12, 1)
    assert step == [(0, -1)] * 3


def test_no_update_without_valid_word_or_correlation():
    rng = random.Random(5)
    entries = random_entries(rng, states=1)
    weights = [(123, -456)] * 6
    result = process_block(entries, new_correlation(), 0, weights, False, 6, 12, 2)
    assert result.weights == weights and not result.updated
    assert result.correlation != new_correlation()

    flat = [Entry(entry.terms._replace(x5i=0, x5q=0), 0, 5, 5) for entry in entries]
    result = process_block(flat, new_correlation(), 0, weights, True, 6, 12, 2)
    assert result.correlation[(2, 2)] == (0, 0)
    assert result.weights == weights and not result.updated


def test_block_updates_only_its_state_word():
    rng = random.Random(9)
    entries = random_entries(rng, states=2)
    weights = [(0, 0)] * 6
    result = process_block(entries, new_correlation(), 1, weights, True, 6, 12, 2)
    assert result.updated and result.weights == apply_step(weights, result.step)
    assert result.gradient == gradient(entries, 1, 2)
