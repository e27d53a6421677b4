import random
from pathlib import Path

import pytest

from model.fixed import from_field
from model.system import Alic

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
PREFILL = 26
TAPS = 2


def traffic(seed, count):
    rng = random.Random(seed)
    transmit = [
        (n % 4, rng.randrange(2), rng.randint(-1800, 1800), rng.randint(-1800, 1800))
        for n in range(count + PREFILL)
    ]
    # search waits for the pairing depth, so the first samples of every channel pass unpaired
    receive = [((n + 1) % 4, rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for n in range(count)]
    weights = [
        [(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(3 * TAPS)]
        for _ in range(4)
    ]
    return transmit, receive, weights


def run(mute=0, arm=None, seed=1, count=4096, schedule=None):
    """State 0 has valid weights on every channel, state 1 on none.

    With arm set, that channel is captured in state 0 block after block, so its
    weights adapt. schedule maps a sample index to the mute bits set before it.
    """
    transmit, receive, weights = traffic(seed, count)
    model = Alic(taps=TAPS, mute=mute)
    model.enable()
    for chan in range(4):
        model.write_weights(chan, 0, weights[chan])
    for sample in transmit[:PREFILL]:
        model.transmit(*sample)

    outputs = []
    for n, sample in enumerate(receive):
        if schedule and n in schedule:
            model.mute = schedule[n]
        if arm is not None and model.capture_chan is None:
            model.arm(arm, 0)
        outputs.append(model.receive(*sample))
        model.transmit(*transmit[PREFILL + n])
    assert model.pairing.restart == 0
    return model, receive, outputs


def captured(model, chan):
    return [(entries, result.weights, result.correlation) for c, _, entries, result in model.blocks if c == chan]


@pytest.mark.parametrize("mute", [0b0001, 0b0100, 0b1010, 0b1111])
def test_muted_channel_leaves_as_received(mute):
    model, receive, outputs = run(mute=mute)
    muted = [n for n, sample in enumerate(receive) if mute >> sample[0] & 1]
    assert muted
    for n in muted:
        chan, rx_i, rx_q = receive[n]
        assert (outputs[n].chan, outputs[n].i, outputs[n].q) == (chan, rx_i, rx_q)
        assert not outputs[n].cancelled


@pytest.mark.parametrize("mute", [0b0001, 0b0100, 0b1010])
def test_other_channels_are_unchanged(mute):
    _, receive, plain = run(arm=2)
    _, _, muted = run(mute=mute, arm=2)
    others = [n for n, sample in enumerate(receive) if not mute >> sample[0] & 1]
    assert sum(out.cancelled for out in (plain[n] for n in others)) > 1000
    assert [muted[n] for n in others] == [plain[n] for n in others]


def test_mute_and_unmute_mid_stream():
    schedule = {500: 0b0100, 900: 0, 1700: 0b0110, 2600: 0}
    _, receive, plain = run(arm=2)
    _, _, toggled = run(arm=2, schedule=schedule)
    bits = 0
    for n, (chan, rx_i, rx_q) in enumerate(receive):
        bits = schedule.get(n, bits)
        if bits >> chan & 1:
            assert (toggled[n].i, toggled[n].q) == (rx_i, rx_q)
        else:
            assert toggled[n] == plain[n], n


@pytest.mark.parametrize("chan", [0, 2])
def test_capture_and_adaptation_ignore_the_mute(chan):
    plain_model, _, plain = run(arm=chan)
    muted_model, _, _ = run(mute=1 << chan, arm=chan)
    blocks = captured(plain_model, chan)
    assert len(blocks) >= 3
    assert any(result.updated for c, _, _, result in plain_model.blocks if c == chan)

    # the captured residual is the cancelled value, never the received sample
    residuals = [(out.i, out.q) for out in plain if out.chan == chan and out.paired]
    entries = [(entry.ei, entry.eq) for block in blocks for entry in block[0]]
    assert entries == residuals[: len(entries)]

    assert captured(muted_model, chan) == blocks
    assert muted_model.weights == plain_model.weights
    assert muted_model.correlation == plain_model.correlation


@pytest.mark.parametrize("mute", [0b0001, 0b0100, 0b1010, 0b1111])
def test_muted_samples_are_not_counted(mute):
    _, receive, plain = run()
    model, _, _ = run(mute=mute)
    missed = [out for out in plain if not out.cancelled]
    unpaired = [out.chan for out in missed if not out.paired]
    no_weights = [out.chan for out in missed if out.paired]
    # both kinds of uncancelled sample occur on a muted channel
    assert any(mute >> chan & 1 for chan in unpaired)
    assert any(mute >> chan & 1 for chan in no_weights)

    expected = sum(1 for out in missed if not mute >> out.chan & 1)
    assert model.uncancelled == expected < len(missed)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def read_meta(folder):
    meta = {}
    for line in (folder / "meta.txt").read_text().splitlines():
        if not line.startswith("#"):
            key, value = line.split(" = ", 1)
            meta[key] = value
    return meta


def replay(folder, model):
    meta = read_meta(folder)
    taps = int(meta["TAPS"])
    prefill = int(meta["prefill"])
    model.enable()

    table = read_hex(folder / "weights.hex")
    for address in range(32):
        lines = table[9 * address : 9 * address + 3 * taps]
        if any(lines):
            word = [(from_field(line, 0, 16), from_field(line, 16, 16)) for line in lines]
            model.write_weights(address >> 3, address & 7, word)

    transmit = [
        (field & 3, field >> 2 & 7, from_field(field, 5, 12), from_field(field, 17, 12))
        for field in read_hex(folder / "tx_in.hex")
    ]
    for sample in transmit[:prefill]:
        model.transmit(*sample)

    outputs = []
    for n, field in enumerate(read_hex(folder / "rx_in.hex")):
        out = model.receive(field & 3, from_field(field, 2, 14), from_field(field, 16, 14))
        model.transmit(*transmit[prefill + n])
        outputs.append(out.chan | (out.i & 0x3FFF) << 2 | (out.q & 0x3FFF) << 16)
    return outputs


@pytest.mark.parametrize("name, taps", [("taps1", 1), ("taps3", 3)])
def test_clear_bits_give_the_first_release(name, taps):
    folder = CASES / name
    expected = read_hex(folder / "out_expected.hex")
    assert replay(folder, Alic(taps=taps)) == expected
    assert replay(folder, Alic(taps=taps, mute=0)) == expected


def test_clear_bits_capture_the_output_and_count_every_miss():
    model, _, outputs = run(arm=1)
    assert model.mute == 0
    residuals = [(out.i, out.q) for out in outputs if out.chan == 1 and out.paired]
    entries = [(entry.ei, entry.eq) for c, _, block, _ in model.blocks if c == 1 for entry in block]
    assert len(entries) >= 768 and entries == residuals[: len(entries)]
    assert model.uncancelled == sum(1 for out in outputs if not out.cancelled)
