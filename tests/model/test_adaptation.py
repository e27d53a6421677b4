import random

import pytest

from model import engine
from model.basis import basis, phi
from model.system import Alic

NOISE = 3.0


def true_weights(rng, taps):
    scales = [6000] * taps + [20000] * taps + [30000] * taps
    return [(round(rng.uniform(-s, s)), round(rng.uniform(-s, s))) for s in scales]


def adapt(lam, mu, blocks, taps=2, channels=4, states=1, seed=1, sigma=400):
    """Run a leaking transmit stream through the model and adapt channel 0.

    Receive sample n carries noise plus a memory polynomial of transmit
    samples n - lag, n - lag - channels and so on, the same for every state.
    The receive stream starts on the channel after 0, so pairing has to find
    that lag itself.
    Returns the residual power of every block and the weight error after it.
    """
    rng = random.Random(seed)
    truth = true_weights(rng, taps)
    model = Alic(taps=taps, lam=lam, mu=mu)
    model.enable()
    for chan in range(channels):
        for occ in range(8):
            model.write_weights(chan, occ, [(0, 0)] * (3 * taps))

    transmit = []
    lag = channels - 1

    def send():
        n = len(transmit)
        i = max(-2048, min(2047, round(rng.gauss(0, sigma))))
        q = max(-2048, min(2047, round(rng.gauss(0, sigma))))
        occ = rng.randrange(states)
        transmit.append(phi(basis(i, q)))
        model.transmit(n % channels, occ, i, q)

    for _ in range(33):
        send()

    residual = []
    error = []
    rx = 0
    for block in range(blocks):
        state = block % states
        model.arm(0, state)
        power = 0
        count = 0
        while model.capture_chan is not None:
            source = rx - lag
            total = 0j
            for b in range(3):
                for t in range(taps):
                    k = source - channels * t
                    if k >= 0:
                        total += complex(*truth[b * taps + t]) * complex(*transmit[k][b])
            total /= 2**16
            rx_i = round(total.real + rng.gauss(0, NOISE))
            rx_q = round(total.imag + rng.gauss(0, NOISE))
            out = model.receive((rx + 1) % channels, rx_i, rx_q)
            send()
            rx += 1
            if out.chan == 0 and out.paired:
                power += out.i**2 + out.q**2
                count += 1
        residual.append(power / count)
        weights = model.weights[state]
        error.append(
            sum((w[0] - v[0]) ** 2 + (w[1] - v[1]) ** 2 for w, v in zip(weights, truth)) ** 0.5
        )

    assert model.pairing.offset == (-lag) & 0xFFFF
    assert model.pairing.restart == 0
    return residual, error, truth


def floor_power():
    return 2 * NOISE**2 + 1 / 6


def weight_norm(weights):
    return sum(w[0] ** 2 + w[1] ** 2 for w in weights) ** 0.5


def test_reset_values_give_unit_gain():
    model = Alic()
    assert (model.lam, model.mu) == (6, 14)
    assert engine.BLOCK_ENTRIES * 2.0 ** (12 - model.mu - model.lam) == 1


# with one state in a 256-entry block the loop gain is 256 * 2^(12 - MU - LAMBDA), so MU + LAMBDA = 20 gives 1
@pytest.mark.parametrize("lam, mu", [(6, 14), (8, 12)])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_one_state_blocks_converge(lam, mu, seed):
    residual, error, truth = adapt(lam, mu, blocks=48, seed=seed)
    start = weight_norm(truth)

    # single blocks can jump when a rare large transmit sample meets the least settled fifth-order weight
    tail = sum(residual[-8:]) / 8
    assert tail < 2 * floor_power(), residual[-8:]
    assert tail < 1e-3 * residual[0], (tail, residual[0])

    assert error[-1] < 0.1 * start, (error[-1], start)
    assert error[-1] < 0.25 * error[7], (error[-1], error[7])


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_old_default_step_diverges_for_one_state_blocks(seed):
    residual, error, truth = adapt(6, 12, blocks=10, seed=seed)
    start = weight_norm(truth)
    assert min(residual[2:]) > residual[0], residual
    assert min(error[2:]) > start, (error, start)
