"""A/B arbitration for a given arrival order."""

from collections import deque
from dataclasses import dataclass

PORTS = ("a", "b")
WINDOW = 256
GAP_TIME = 1000
SEQ_MASK = (1 << 64) - 1


@dataclass
class Queued:
    record: object          # feed.Record
    port: str
    frame: int              # frame number on its port
    last: bool              # last record of its frame
    time: int               # core cycle at which it became visible


@dataclass
class Delivery:
    item: Queued
    time: int
    gap: bool


@dataclass
class Drop:
    item: Queued
    time: int
    reason: str             # duplicate, stray, not_live, flushed or undelivered


@dataclass
class Port:
    queue: deque
    link_up: bool = True
    clock_active: bool = True
    forced_down: bool = False
    blocked: bool = False       # held out by a reset of its own or of the core

    @property
    def live(self) -> bool:
        return self.link_up and self.clock_active and not self.forced_down and not self.blocked


class Arbiter:
    """Merges the two copies into one stream of rising sequence numbers.

    Decisions are taken at the instants given to settle(), with no pop
    spacing and no stall from the lanes. Only the wait counter measures time.
    """

    def __init__(self, gap_time: int = GAP_TIME):
        self.gap_time = gap_time
        self.ports = {p: Port(deque()) for p in PORTS}
        self.counters = dict(delivered=0, duplicates=0, gaps=0, skipped=0,
                             strays=0, resyncs=0)
        self.reset()

    def reset(self) -> None:
        """Core reset: E is forgotten and the timers stop."""
        self.expected = None
        self.wait_since = None
        self.gap_pending = False
        self.blocked = False

    def push(self, item: Queued) -> None:
        self.ports[item.port].queue.append(item)

    def flush(self, port: str, now: int) -> list:
        queue = self.ports[port].queue
        drops = [Drop(item, now, "flushed") for item in queue]
        queue.clear()
        return drops

    # Sequence classes relative to E, modulo 2^64
    def distance(self, seq: int) -> int:
        return (seq - self.expected) & SEQ_MASK

    def ahead(self, seq: int) -> bool:
        return 1 <= self.distance(seq) <= WINDOW - 1

    def duplicate(self, seq: int) -> bool:
        return self.distance(seq) >= (1 << 64) - WINDOW

    def held(self, seq: int) -> bool:
        return WINDOW <= self.distance(seq) < (1 << 64) - WINDOW

    def live_heads(self) -> dict:
        return {p: port.queue[0] for p, port in self.ports.items()
                if port.live and port.queue}

    def pop(self, port: str) -> Queued:
        self.wait_since = None
        return self.ports[port].queue.popleft()

    def settle(self, now: int):
        """Take every decision due at cycle now. Returns (deliveries, drops)."""
        deliveries, drops = [], []
        self.blocked = False
        while True:
            # Discard what a port that is not live shows, and keep the buffer
            # of a forced-down port flushed
            dead = next((p for p, port in self.ports.items()
                         if not port.live and port.queue), None)
            if dead:
                reason = "flushed" if self.ports[dead].forced_down else "not_live"
                drops.append(Drop(self.pop(dead), now, reason))
                continue

            heads = {p: item.record.seq for p, item in self.live_heads().items()}
            if not heads:
                self.wait_since = None
                break
            if self.expected is None:
                self.expected = min(heads.values())
                continue

            # Drop a duplicate, port A first
            port = next((p for p, seq in heads.items() if self.duplicate(seq)), None)
            if port:
                drops.append(Drop(self.pop(port), now, "duplicate"))
                self.counters["duplicates"] += 1
                continue

            # Discard a held head whose next record is in the window
            port = next((p for p, seq in heads.items() if self.held(seq)
                         and len(self.ports[p].queue) > 1
                         and not self.held(self.ports[p].queue[1].record.seq)), None)
            if port:
                drops.append(Drop(self.pop(port), now, "stray"))
                self.counters["strays"] += 1
                continue

            # Deliver E, port A first
            port = next((p for p, seq in heads.items() if seq == self.expected), None)
            if port:
                deliveries.append(Delivery(self.pop(port), now, self.gap_pending))
                self.counters["delivered"] += 1
                self.gap_pending = False
                self.expected = (self.expected + 1) & SEQ_MASK
                continue

            # Skip a gap when every live port shows an ahead head
            live = sum(port.live for port in self.ports.values())
            ahead = [seq for seq in heads.values() if self.ahead(seq)]
            if len(ahead) == live:
                self.skip(min(ahead, key=self.distance))
                continue

            # Resynchronize when both live ports show one held sequence
            held = [seq for seq in heads.values() if self.held(seq)]
            if live == 2 and len(held) == 2 and held[0] == held[1]:
                self.resync(held[0])
                continue

            # Act on the gap time
            if self.wait_since is None:
                self.wait_since = now
            if now - self.wait_since < self.gap_time:
                break
            if ahead:
                self.skip(min(ahead, key=self.distance))
                continue
            port, seq = self.best_held(heads)
            if not self.confirmed(port, seq, heads):
                self.blocked = True
                break
            self.resync(seq)
        return deliveries, drops

    def best_held(self, heads: dict):
        """Lowest held head above E, else the lowest below E."""
        held = [(seq, p) for p, seq in heads.items() if self.held(seq)]
        above = [item for item in held if self.distance(item[0]) < 1 << 63]
        seq, port = min(above or held)
        return port, seq

    def confirmed(self, port: str, seq: int, heads: dict) -> bool:
        """A next record behind the head, or the other port's head just above it."""
        if len(self.ports[port].queue) > 1:
            return True
        return any(1 <= (other - seq) & SEQ_MASK <= WINDOW
                   for p, other in heads.items() if p != port)

    def skip(self, seq: int) -> None:
        self.counters["gaps"] += 1
        self.counters["skipped"] += self.distance(seq)
        self.jump(seq)

    def resync(self, seq: int) -> None:
        self.counters["resyncs"] += 1
        self.jump(seq)

    def jump(self, seq: int) -> None:
        self.expected = seq
        self.gap_pending = True
        self.wait_since = None

    def deadline(self):
        """Cycle at which the wait counter reaches the gap time, or None.

        A resync that waits for its head to be confirmed has no deadline,
        because only an arrival can confirm it.
        """
        if self.wait_since is None or self.blocked:
            return None
        return self.wait_since + self.gap_time
