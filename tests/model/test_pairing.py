import pytest

from model.basis import ZERO_TERMS, Word, basis, phi
from model.canceller import cancel
from model.pairing import BYPASS, LOCKED, RESYNC, SEARCH, Pairing
from model.system import Alic


def word(seq, chan=None):
    return Word(seq % 4 if chan is None else chan, 0, ZERO_TERMS, seq & 0xFFFF)


def locked(words=36):
    pairing = Pairing(depth=32)
    pairing.enable()
    first = min(words, 36)
    for seq in range(first):
        pairing.push(word(seq))
    assert pairing.receive(0)[0].seq == 0
    for seq in range(first, words):
        pairing.push(word(seq))
    return pairing


def test_bypass_drains_and_never_pairs():
    pairing = Pairing()
    for seq in range(10):
        pairing.push(word(seq))
    assert pairing.receive(0) == (None, set())
    assert pairing.state == BYPASS and not pairing.fifo and pairing.rx_seq == 0


def test_search_waits_for_depth():
    pairing = Pairing(depth=32)
    pairing.enable()
    for seq in range(31):
        pairing.push(word(seq))
    assert pairing.receive(0)[0] is None
    assert pairing.state == SEARCH
    pairing.push(word(31))
    assert pairing.receive(1)[0] is None
    assert pairing.receive(0)[0].seq == 0
    assert pairing.offset == (0 - 2) & 0xFFFF


def test_search_discards_to_channel_zero():
    pairing = Pairing(depth=4)
    pairing.enable()
    for seq in range(2, 12):
        pairing.push(word(seq))
    paired, _ = pairing.receive(0)
    assert paired.seq == 4 and pairing.offset == 4 and pairing.state == LOCKED


def test_lag_follows_first_channel_zero_sample():
    pairing = Pairing(depth=32)
    pairing.enable()
    for seq in range(36):
        pairing.push(word(seq))
    for chan in (1, 2, 3):
        assert pairing.receive(chan)[0] is None
    assert pairing.receive(0)[0].seq == 0
    assert pairing.offset == (0 - 3) & 0xFFFF
    for rx in range(5, 30):
        paired, events = pairing.receive(rx % 4)
        assert paired.seq == rx - 4 and paired.chan == rx % 4
        assert not events


def test_underflow_restarts_and_relocks():
    pairing = locked(words=40)
    for rx in range(1, 40):
        assert pairing.receive(rx % 4)[0].seq == rx
    paired, events = pairing.receive(0)
    assert paired is None and events == {"lock_lost"}
    assert (pairing.state, pairing.underflow, pairing.restart) == (RESYNC, 1, 1)

    # the sample that underflowed is gone, so its word is discarded on arrival
    for seq in range(40, 50):
        pairing.push(word(seq))
    paired, events = pairing.receive(1)
    assert paired.seq == 41 and pairing.state == LOCKED and not events


def test_overflow_gap_passes_uncancelled():
    pairing = locked(words=64)
    for seq in range(64, 70):
        assert pairing.push(word(seq)) == (seq < 65)
    assert pairing.overflow == 5
    for rx in range(1, 65):
        assert pairing.receive(rx % 4)[0].seq == rx
    for seq in range(70, 80):
        pairing.push(word(seq))
    results = [pairing.receive(rx % 4)[0] for rx in range(65, 72)]
    assert [r.seq if r else None for r in results] == [None] * 5 + [70, 71]
    assert pairing.restart == 1 and pairing.state == LOCKED


def test_tag_mismatch_loses_offset():
    pairing = locked(words=40)
    pairing.fifo[0] = word(1, chan=3)
    paired, events = pairing.receive(1)
    assert paired is None and events == {"lock_lost", "invalidate"}
    assert pairing.state == SEARCH and not pairing.offset_valid and pairing.mismatch == 1


def test_flush_loses_offset():
    pairing = locked()
    events = pairing.flush()
    assert events == {"lock_lost", "invalidate"}
    assert pairing.state == SEARCH and not pairing.fifo and pairing.restart == 1


def test_delay_lines_clear_when_lock_is_lost():
    model = Alic(taps=2, depth=4)
    model.enable()
    weights = [(0, 0), (16384, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
    for chan in range(4):
        model.write_weights(chan, 0, weights)
    samples = [(100 * (n + 1), -50 * n) for n in range(16)]
    for n in range(8):
        model.transmit(n % 4, 0, *samples[n])
    outputs = [model.receive(n % 4, 0, 0) for n in range(8)]
    assert outputs[4].i == -400 and outputs[4].q == 0
    assert model.receive(0, 0, 0).paired is False
    assert model.uncancelled == 1

    for n in range(8, 16):
        model.transmit(n % 4, 0, *samples[n])
    out = model.receive(1, 0, 0)
    assert out.paired and out.cancelled and (out.i, out.q) == (0, 0)
    for n in range(10, 13):
        model.receive(n % 4, 0, 0)
    out = model.receive(1, 0, 0)
    expected = cancel(0, 0, [phi(basis(*samples[13])), phi(basis(*samples[9]))], weights, 2)
    assert (out.i, out.q) == expected == (-4000, 1800)


def test_search_trims_a_full_fifo_to_the_depth():
    pairing = Pairing(depth=32)
    pairing.enable()
    for seq in range(64):
        assert pairing.push(word(seq))
    assert not pairing.push(word(64)) and pairing.overflow == 1
    paired, _ = pairing.receive(0)
    assert paired.seq == 32 and pairing.offset == 32
    assert len(pairing.fifo) == 31


@pytest.mark.parametrize("words, first", [(36, 0), (40, 0), (44, 12)])
def test_search_trims_above_eight_words_over_the_depth(words, first):
    pairing = Pairing(depth=32)
    pairing.enable()
    for seq in range(words):
        pairing.push(word(seq))
    paired, _ = pairing.receive(0)
    assert paired.seq == first and len(pairing.fifo) == words - first - 1


def test_search_waits_for_the_depth_after_a_trim():
    pairing = Pairing(depth=32)
    pairing.enable()
    for seq in range(41):
        pairing.push(word(seq))
    assert pairing.receive(0) == (None, set())
    assert pairing.fifo[0].seq == 12 and len(pairing.fifo) == 29


def test_bypass_from_locked_drops_the_offset():
    pairing = locked()
    events = pairing.enable(False)
    assert events == {"lock_lost", "invalidate"}
    assert pairing.state == BYPASS and not pairing.offset_valid and pairing.restart == 1
    assert pairing.enable(False) == set()


def test_bypass_from_search_leaves_the_weights():
    pairing = Pairing()
    pairing.enable()
    assert pairing.enable(False) == set()
    assert pairing.state == BYPASS


def test_bypass_clears_every_valid_bit_and_delay_line():
    model = Alic(taps=2, depth=4)
    model.enable()
    for chan in range(4):
        model.write_weights(chan, 0, [(16384, 0)] * 6)
    for n in range(8):
        model.transmit(n % 4, 0, 100, 0)
    assert model.receive(0, 0, 0).cancelled
    model.arm(1, 0)
    assert model.receive(1, 0, 0).cancelled
    assert model.entries and any(model.history)

    model.enable(False)
    assert not any(model.valid)
    assert not model.entries and not any(model.history)
    assert model.receive(2, 5, 6) == (2, 5, 6, False, False)
