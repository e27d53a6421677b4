from collections import deque
from typing import NamedTuple

from model import engine
from model.basis import ZERO_PHI, phi, transmit_word
from model.canceller import cancel, weight_address
from model.pairing import BYPASS, Pairing


class Output(NamedTuple):
    chan: int
    i: int
    q: int
    cancelled: bool
    paired: bool


class Alic:
    """Sample-level model of the block behind its ports.

    Events are given in the order in which the ports see them. A captured
    block is processed as soon as its last entry is written, so the engine's
    own run time is not modelled.
    """

    def __init__(self, taps=2, depth=32, lam=6, mu=14, mute=0):
        self.taps = taps
        self.lam = lam
        self.mu = mu
        self.mute = mute
        self.pairing = Pairing(depth)
        self.tx_seq = 0
        self.weights = [[(0, 0)] * (3 * taps) for _ in range(32)]
        self.valid = [False] * 32
        self.history = [deque() for _ in range(4)]
        self.correlation = [engine.new_correlation() for _ in range(4)]
        self.uncancelled = 0
        self.capture_chan = None
        self.capture_state = 0
        self.entries = []
        self.blocks = []

    def enable(self, cancel_en=True):
        self._events(self.pairing.enable(cancel_en))

    def transmit(self, chan, occ, i, q):
        word = transmit_word(chan, occ, i, q, self.tx_seq)
        self.tx_seq = (self.tx_seq + 1) & 0xFFFF
        self.pairing.push(word)

    def write_weights(self, chan, occ, weights):
        address = weight_address(chan, occ)
        self.weights[address] = list(weights)
        self.valid[address] = True

    def flush_transmit(self):
        self._events(self.pairing.flush())
        self.tx_seq = 0

    def arm(self, chan, state):
        self.capture_chan = chan
        self.capture_state = state
        self.entries = []

    def _events(self, events):
        if "lock_lost" in events:
            for line in self.history:
                line.clear()
            self.entries = []
        if "invalidate" in events:
            self.valid = [False] * 32

    def receive(self, chan, rx_i, rx_q):
        muted = bool(self.mute >> chan & 1)
        word, events = self.pairing.receive(chan)
        self._events(events)
        if word is None:
            if self.pairing.state != BYPASS and not muted:
                self.uncancelled = (self.uncancelled + 1) & 0xFFFF
            return Output(chan, rx_i, rx_q, False, False)

        current = phi(word.terms)
        earlier = list(self.history[chan])
        phis = [current] + earlier + [ZERO_PHI] * (self.taps - 1 - len(earlier))
        if self.taps > 1:
            self.history[chan].appendleft(current)
            while len(self.history[chan]) > self.taps - 1:
                self.history[chan].pop()

        address = weight_address(chan, word.occ)
        if self.valid[address]:
            error_i, error_q = cancel(rx_i, rx_q, phis, self.weights[address], self.taps)
            cancelled = True
        else:
            error_i, error_q = rx_i, rx_q
            cancelled = False
            if not muted:
                self.uncancelled = (self.uncancelled + 1) & 0xFFFF

        # capture takes the residual that the output would carry unmuted, so a muted channel adapts on
        if chan == self.capture_chan:
            self.entries.append(engine.Entry(word.terms, word.occ, error_i, error_q))
            if len(self.entries) == engine.BLOCK_ENTRIES:
                self._process_block()

        if muted:
            return Output(chan, rx_i, rx_q, False, True)
        return Output(chan, error_i, error_q, cancelled, True)

    def _process_block(self):
        chan = self.capture_chan
        state = self.capture_state
        address = weight_address(chan, state)
        result = engine.process_block(
            self.entries,
            self.correlation[chan],
            state,
            self.weights[address],
            self.valid[address],
            self.lam,
            self.mu,
            self.taps,
        )
        self.correlation[chan] = result.correlation
        self.weights[address] = result.weights
        self.blocks.append((chan, state, self.entries, result))
        self.capture_chan = None
        self.entries = []
