import random

import pytest

from model.basis import basis, phi
from model.canceller import cancel, correction, pack_weight_word, unpack_weight_word


def random_phis(rng, taps):
    return [phi(basis(rng.randint(-2048, 2047), rng.randint(-2048, 2047))) for _ in range(taps)]


def random_weights(rng, taps, scale=32768):
    return [
        (rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1))
        for _ in range(3 * taps)
    ]


def float_correction(phis, weights, taps):
    total = 0j
    for b in range(3):
        for t in range(taps):
            total += complex(*weights[b * taps + t]) * complex(*phis[t][b])
    return total / 2**16


@pytest.mark.parametrize("taps", [1, 2, 3])
def test_correction_rounds_to_nearest(taps):
    rng = random.Random(taps)
    for _ in range(500):
        phis = random_phis(rng, taps)
        weights = random_weights(rng, taps)
        yi, yq = correction(phis, weights, taps)
        exact = float_correction(phis, weights, taps)
        assert -0.5 < yi - exact.real <= 0.5
        assert -0.5 < yq - exact.imag <= 0.5
        assert abs(yi) < 1 << 19 and abs(yq) < 1 << 19


def test_halves_round_up():
    phis = [phi(basis(-2048, 0))]
    weights = [(1, 0), (0, 0), (0, 0)]
    assert correction(phis, weights, 1)[0] == 0
    weights = [(3, 0), (0, 0), (0, 0)]
    assert correction(phis, weights, 1)[0] == -1
    weights = [(-3, 0), (0, 0), (0, 0)]
    assert correction(phis, weights, 1)[0] == 2


def test_output_saturates_at_both_ends():
    phis = [phi(basis(2047, 2047))]
    weights = [(32767, 0), (32767, 0), (32767, 0)]
    yi, yq = correction(phis, weights, 1)
    assert yi > 8192 and yq > 8192
    assert cancel(-8192, -8192, phis, weights, 1) == (-8192, -8192)
    negative = [(-32768, 0)] * 3
    assert cancel(8191, 8191, phis, negative, 1) == (8191, 8191)
    assert cancel(100, -100, phis, [(0, 0)] * 3, 1) == (100, -100)


def test_later_taps_use_their_own_terms():
    rng = random.Random(7)
    phis = random_phis(rng, 3)
    weights = [(0, 0)] * 9
    weights[2] = (4096, 0)
    yi, yq = correction(phis, weights, 3)
    assert (yi, yq) == ((4096 * phis[2][0][0] + (1 << 15)) >> 16, (4096 * phis[2][0][1] + (1 << 15)) >> 16)


def test_weight_word_round_trip():
    rng = random.Random(3)
    for taps in (1, 2, 3):
        weights = random_weights(rng, taps)
        real, imag = pack_weight_word(weights)
        assert real < 1 << (48 * taps) and imag < 1 << (48 * taps)
        assert unpack_weight_word(real, imag, taps) == weights
