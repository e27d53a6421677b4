from collections import deque

from model.fixed import seq_diff

BYPASS = 0
SEARCH = 1
LOCKED = 2
RESYNC = 3

FIFO_ENTRIES = 64


class Pairing:
    """Read side of the basis FIFO at sample level.

    Every discard that the hardware does one per cycle is assumed done before
    the next receive sample, and a written word is at once visible to the
    read side, so the synchronizer delay is not modelled.
    """

    def __init__(self, depth=32):
        self.depth = depth
        self.fifo = deque()
        self.state = BYPASS
        self.offset = 0
        self.offset_valid = False
        self.rx_seq = 0
        self.underflow = 0
        self.mismatch = 0
        self.restart = 0
        self.overflow = 0

    def push(self, word):
        if len(self.fifo) >= FIFO_ENTRIES:
            self.overflow = (self.overflow + 1) & 0xFFFF
            return False
        self.fifo.append(word)
        return True

    def enable(self, cancel_en=True):
        events = set()
        if cancel_en:
            if self.state == BYPASS:
                self.state = SEARCH
            return events
        if self.state == LOCKED:
            events.add("lock_lost")
            self.restart = (self.restart + 1) & 0xFFFF
        if self.offset_valid:
            events.add("invalidate")
        self.state = BYPASS
        self.offset_valid = False
        return events

    def flush(self):
        self.fifo.clear()
        events = {"invalidate"}
        if self.state == LOCKED:
            events.add("lock_lost")
            self.restart = (self.restart + 1) & 0xFFFF
        if self.state != BYPASS:
            self._lose_offset()
        return events

    def _lose_offset(self):
        self.state = SEARCH
        self.offset_valid = False

    def _settle(self):
        if self.state == BYPASS:
            self.fifo.clear()
        elif self.state == SEARCH:
            if len(self.fifo) > self.depth + 8:
                while self.fifo and (self.fifo[0].chan != 0 or len(self.fifo) > self.depth):
                    self.fifo.popleft()
            while self.fifo and self.fifo[0].chan != 0:
                self.fifo.popleft()
        elif self.state == RESYNC:
            expected = (self.rx_seq + self.offset) & 0xFFFF
            while self.fifo and seq_diff(self.fifo[0].seq, expected) < 0:
                self.fifo.popleft()

    def receive(self, chan):
        """Return (word or None, events) for one valid receive sample.

        events holds 'lock_lost' when the sample leaves LOCKED and
        'invalidate' when the weight valid bits are cleared.
        """
        self._settle()
        events = set()
        if self.state == BYPASS:
            return None, events

        rx_seq = self.rx_seq
        self.rx_seq = (self.rx_seq + 1) & 0xFFFF
        word = None

        if self.state == SEARCH:
            head = self.fifo[0] if self.fifo else None
            ready = head is not None and head.chan == 0 and len(self.fifo) >= self.depth
            if chan == 0 and ready:
                word = self.fifo.popleft()
                self.offset = (word.seq - rx_seq) & 0xFFFF
                self.offset_valid = True
                self.state = LOCKED
        else:
            expected = (rx_seq + self.offset) & 0xFFFF
            head = self.fifo[0] if self.fifo else None
            was_locked = self.state == LOCKED
            if head is None:
                if was_locked:
                    self.underflow = (self.underflow + 1) & 0xFFFF
                    self.state = RESYNC
            elif head.seq == expected and head.chan == chan:
                word = self.fifo.popleft()
                self.state = LOCKED
            elif head.seq == expected:
                self.fifo.popleft()
                self.mismatch = (self.mismatch + 1) & 0xFFFF
                self._lose_offset()
                events.add("invalidate")
            elif was_locked:
                self.state = RESYNC
            if was_locked and self.state != LOCKED:
                self.restart = (self.restart + 1) & 0xFFFF
                events.add("lock_lost")
        return word, events
