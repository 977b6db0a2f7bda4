"""Window statistics of one lane, bit for bit."""

from dataclasses import dataclass, field
from fractions import Fraction

from .recip import exponent, mantissa

HORIZONS = 4
RING_DEPTH = 512
RING_TS_MASK = (1 << 24) - 1
TS_MASK = (1 << 64) - 1
MEAN_FRAC = 10
MEAN_MIN, MEAN_MAX = -(1 << 33), (1 << 33) - 1
M2_MAX = (1 << 64) - 1
FORCED_MAX = (1 << 16) - 1
HORIZON_MAX = (1 << 22) - 1
POWER_ON_HORIZONS = (1000, 10000, 100000, 1000000)

RECIPROCALS = [None] + [(mantissa(k), exponent(k)) for k in range(1, RING_DEPTH + 1)]


def product_step(difference: int, k: int) -> int:
    m, e = RECIPROCALS[k]
    return (difference * m + (1 << (15 + e))) >> (16 + e)


def clamp_mean(value: int) -> int:
    return min(max(value, MEAN_MIN), MEAN_MAX)


def clamp_m2(value: int) -> int:
    return min(max(value, 0), M2_MAX)


def insert_step(n: int, mean: int, m2: int, price: int) -> tuple[int, int]:
    """Welford insertion into a window of n entries, returns (M', Q')."""
    scaled = price << MEAN_FRAC
    d = scaled - mean
    new_mean = clamp_mean(mean + product_step(d, n + 1))
    e = scaled - new_mean
    return new_mean, clamp_m2(m2 + ((d * e + (1 << 11)) >> 12))


def remove_step(n: int, mean: int, m2: int, price: int) -> tuple[int, int]:
    """Welford removal from a window of n entries, returns (M', Q')."""
    if n == 1:
        return 0, 0
    scaled = price << MEAN_FRAC
    d = scaled - mean
    new_mean = clamp_mean(mean - product_step(d, n - 1))
    e = scaled - new_mean
    return new_mean, clamp_m2(m2 - ((d * e + (1 << 11)) >> 12))


def valid_horizons(horizons) -> bool:
    h = list(horizons)
    return (len(h) == HORIZONS and 1 <= h[0] and h[3] <= HORIZON_MAX
            and all(2 * h[i] <= h[i + 1] for i in range(HORIZONS - 1)))


@dataclass(frozen=True)
class Entry:
    ts: int          # timestamp bits 23:0
    price: int
    volume: int
    flow: int

    def word(self) -> int:
        """72-bit ring word."""
        return ((self.ts << 48) | ((self.price & 0xFFFFFF) << 24)
                | ((self.volume & 0xFFF) << 12) | (self.flow & 0xFFF))


@dataclass
class Window:
    n: int = 0
    sum_volume: int = 0
    sum_flow: int = 0
    mean: int = 0
    m2: int = 0

    def insert(self, entry: Entry) -> None:
        self.mean, self.m2 = insert_step(self.n, self.mean, self.m2, entry.price)
        self.n += 1
        self.sum_volume += entry.volume
        self.sum_flow += entry.flow

    def remove(self, entry: Entry) -> None:
        self.mean, self.m2 = remove_step(self.n, self.mean, self.m2, entry.price)
        self.n -= 1
        self.sum_volume -= entry.volume
        self.sum_flow -= entry.flow

    def clear(self) -> None:
        self.n = self.sum_volume = self.sum_flow = self.mean = self.m2 = 0

    def to_json(self) -> dict:
        return {"n": self.n, "sum_volume": self.sum_volume,
                "sum_flow": self.sum_flow, "mean": self.mean, "m2": self.m2}


@dataclass
class Work:
    """What one event did, per horizon where it applies (for the latency)."""
    clamped: bool = False
    overflow: bool = False
    n_before: list = field(default_factory=lambda: [0] * HORIZONS)
    evict_all: list = field(default_factory=lambda: [False] * HORIZONS)
    removals: list = field(default_factory=lambda: [0] * HORIZONS)
    forced: list = field(default_factory=lambda: [False] * HORIZONS)
    n_after: list = field(default_factory=lambda: [0] * HORIZONS)

    def to_json(self) -> dict:
        return {"clamped": self.clamped, "overflow": self.overflow,
                "n_before": list(self.n_before), "evict_all": list(self.evict_all),
                "removals": list(self.removals), "forced": list(self.forced),
                "n_after": list(self.n_after)}


@dataclass
class Instrument:
    head: int = 0
    last_ts: int = 0
    last_seq: int = 0
    forced_out: int = 0
    ring: list = field(default_factory=lambda: [None] * RING_DEPTH)
    windows: list = field(default_factory=lambda: [Window() for _ in range(HORIZONS)])

    def oldest(self, h: int) -> Entry:
        return self.ring[(self.head - self.windows[h].n) % RING_DEPTH]

    def apply(self, ts: int, seq: int, price: int, volume: int, flow: int,
              horizons) -> Work:
        """Run one event through clamp, evict, force out and insert."""
        work = Work(n_before=[w.n for w in self.windows])

        # Clamp to the last timestamp
        if ts < self.last_ts:
            ts = self.last_ts
            work.clamped = True

        # Evict each horizon on its own
        elapsed = ts - self.last_ts
        for h, window in enumerate(self.windows):
            if window.n > 0 and elapsed >= horizons[h]:
                window.clear()
                work.evict_all[h] = True
                continue
            while window.n > 0 and ((ts - self.oldest(h).ts) & RING_TS_MASK) >= horizons[h]:
                window.remove(self.oldest(h))
                work.removals[h] += 1

        # Force out the oldest ring entry
        if self.windows[HORIZONS - 1].n == RING_DEPTH:
            oldest = self.ring[self.head]
            for h, window in enumerate(self.windows):
                if window.n == RING_DEPTH:
                    window.remove(oldest)
                    work.forced[h] = True
            self.forced_out = min(self.forced_out + 1, FORCED_MAX)
            work.overflow = True

        # Insert at the head
        entry = Entry(ts & RING_TS_MASK, price, volume, flow)
        self.ring[self.head] = entry
        self.head = (self.head + 1) % RING_DEPTH
        for window in self.windows:
            window.insert(entry)

        self.last_ts = ts
        self.last_seq = seq
        work.n_after = [w.n for w in self.windows]
        return work

    def snapshot(self) -> dict:
        return {"last_seq": self.last_seq, "last_ts": self.last_ts,
                "head": self.head, "forced_out": self.forced_out,
                "horizons": [w.to_json() for w in self.windows]}


class Statistics:
    """State of every instrument, the horizons in force and their shadow set.

    Revision 1 is the lane as built. Revision 2 is the bounded-work schedule
    with the exact price sum; it keeps one credit balance for the whole wheel.
    """

    def __init__(self, instruments: int = 2048, revision: int = 1):
        if revision not in (1, 2):
            raise ValueError(f"unknown revision {revision}")
        self.instruments = instruments
        self.revision = revision
        self.horizons = list(POWER_ON_HORIZONS)
        self.shadow = list(POWER_ON_HORIZONS)
        self.refused = False
        self.state = {}
        self.credit = None
        self.reset()

    def instrument(self, index: int):
        if not 0 <= index < self.instruments:
            raise ValueError(f"instrument index {index} outside 0 to {self.instruments - 1}")
        if index not in self.state:
            self.state[index] = Instrument() if self.revision == 1 else Instrument2()
        return self.state[index]

    def clear(self) -> None:
        """Sweep every state word, as a horizon change does. The credit balance
        stays, because a refill here would let one busy period spend the cap
        twice and break the record buffer bound."""
        self.state = {}

    def reset(self) -> None:
        """Core reset: sweep and refill the credit."""
        from . import wheel
        self.clear()
        self.credit = wheel.CREDIT_MAX

    def write_shadow(self, h: int, value: int) -> None:
        """Keep the whole word, so that an apply can refuse 2^22 and above."""
        self.shadow[h] = value & 0xFFFFFFFF

    def apply_shadow(self) -> bool:
        """Validate and apply the shadow set. Returns False when refused."""
        if not valid_horizons(self.shadow):
            self.refused = True
            return False
        self.refused = False
        self.horizons = list(self.shadow)
        self.clear()
        return True

    def event(self, index: int, ts: int, seq: int, price: int, volume: int,
              flow: int) -> Work:
        instrument = self.instrument(index)
        if self.revision == 1:
            return instrument.apply(ts, seq, price, volume, flow, self.horizons)
        from . import wheel
        work = instrument.apply(ts, seq, price, volume, flow, self.horizons,
                                wheel.wheels_allowed(self.credit), wheel.plan_of)
        work.credit = self.credit
        self.credit = wheel.next_credit(self.credit, work.plan.wheels)
        return work

    def snapshot(self, index: int) -> dict:
        return self.instrument(index).snapshot()


# Revision 2: exact Welford recurrence on G = n M2, bounded eviction

SQUARE_MAX = (1 << 56) - 1
EPOCH_BITS = 7
AGE_MASK = (1 << 31) - 1


def insert_g(n: int, total: int, g: int, price: int) -> int:
    """G = n M2 after inserting price into n entries with price sum total.

    Welford's insertion M2' = M2 + V^2 / (n (n + 1)) with V = n x - S, times
    n + 1. The division is exact because G + V^2 = n (T + n x^2 - 2 x S).
    """
    if n == 0:
        return 0
    v = n * price - total
    quotient, remainder = divmod(g + v * v, n)
    assert remainder == 0, "Welford insertion step is not exact"
    return g + quotient


def remove_g(n: int, total: int, g: int, price: int) -> int:
    """G after removing price from n entries with price sum total (before)."""
    if n <= 1:
        return 0
    v = n * price - total
    quotient, remainder = divmod(g + v * v, n)
    assert remainder == 0, "Welford removal step is not exact"
    return g - quotient


def exact_mean8(n: int, total: int) -> int:
    """Window mean in s24.8, rounded half up, 0 for an empty window."""
    if n == 0:
        return 0
    return (512 * total + n) // (2 * n)


def due31(t: int, ts: int, epoch: int, horizon: int) -> bool:
    """Due test of a lagging window: ts is timestamp bits 23:0, epoch bits 30:24."""
    stored = (epoch << 24 | ts) & AGE_MASK
    return (t - stored) & AGE_MASK >= horizon


@dataclass(frozen=True)
class Entry2:
    ts: int          # full timestamp, the ring keeps bits 23:0
    price: int
    volume: int
    flow: int


@dataclass
class Window2:
    """Count, sums and the exact sum of squares T that the lane keeps.

    ``g`` runs Welford's recurrence on n M2 in exact integers, and every step
    checks that it equals n T - S^2, which is what the lane forms from T.
    """
    n: int = 0
    sum_volume: int = 0
    sum_flow: int = 0
    sum_price: int = 0
    sum_square: int = 0
    g: int = 0

    def insert(self, entry: Entry2) -> None:
        self.g = insert_g(self.n, self.sum_price, self.g, entry.price)
        self.n += 1
        self.sum_volume += entry.volume
        self.sum_flow += entry.flow
        self.sum_price += entry.price
        self.sum_square += entry.price * entry.price
        self.check()

    def remove(self, entry: Entry2) -> None:
        self.g = remove_g(self.n, self.sum_price, self.g, entry.price)
        self.n -= 1
        self.sum_volume -= entry.volume
        self.sum_flow -= entry.flow
        self.sum_price -= entry.price
        self.sum_square -= entry.price * entry.price
        self.check()

    def check(self) -> None:
        assert 0 <= self.sum_square <= SQUARE_MAX
        assert self.g == self.n * self.sum_square - self.sum_price ** 2, \
            "Welford recurrence differs from n T - S^2"

    def clear(self) -> None:
        self.n = self.sum_volume = self.sum_flow = self.sum_price = 0
        self.sum_square = self.g = 0

    @property
    def mean8(self) -> int:
        return exact_mean8(self.n, self.sum_price)

    @property
    def m2(self) -> Fraction:
        return Fraction(self.g, self.n) if self.n else Fraction(0)

    def to_json(self) -> dict:
        return {"n": self.n, "sum_volume": self.sum_volume,
                "sum_flow": self.sum_flow, "sum_price": self.sum_price,
                "sum_square": self.sum_square}


@dataclass
class Work2(Work):
    due: list = field(default_factory=lambda: [0] * HORIZONS)
    lag: list = field(default_factory=lambda: [0] * HORIZONS)
    plan: object = None
    credit: object = None

    def to_json(self) -> dict:
        item = super().to_json()
        item.update(due=list(self.due), lag=list(self.lag),
                    credit=self.credit)
        return item


@dataclass
class Instrument2:
    head: int = 0
    last_ts: int = 0
    last_seq: int = 0
    forced_out: int = 0
    ring: list = field(default_factory=lambda: [None] * RING_DEPTH)
    windows: list = field(default_factory=lambda: [Window2() for _ in range(HORIZONS)])

    def entry(self, h: int, offset: int) -> Entry2:
        return self.ring[(self.head - self.windows[h].n + offset) % RING_DEPTH]

    def due_count(self, h: int, ts: int, horizon: int) -> int:
        """Entries of window h with t - ts >= H, a prefix because ts only rises."""
        count = 0
        while count < self.windows[h].n and ts - self.entry(h, count).ts >= horizon:
            count += 1
        return count

    def apply(self, ts: int, seq: int, price: int, volume: int, flow: int,
              horizons, allowed: int, planner) -> Work2:
        """Clamp, evict up to what the schedule retires, force out and insert."""
        work = Work2(n_before=[w.n for w in self.windows])

        # Clamp to the last timestamp
        if ts < self.last_ts:
            ts = self.last_ts
            work.clamped = True

        # Classify each horizon from the exact ages
        elapsed = ts - self.last_ts
        full = self.windows[HORIZONS - 1].n == RING_DEPTH
        works = []
        for h, window in enumerate(self.windows):
            evict_all = window.n > 0 and elapsed >= horizons[h]
            due = 0 if evict_all else self.due_count(h, ts, horizons[h])
            forced = full and window.n == RING_DEPTH and due == 0 \
                and self.due_count(HORIZONS - 1, ts, horizons[HORIZONS - 1]) == 0
            work.evict_all[h] = evict_all
            work.due[h] = due
            works.append((window.n, due, forced, evict_all))
        work.plan = plan = planner(works, allowed)

        # Retire what the schedule allows, oldest first
        for h, window in enumerate(self.windows):
            if work.evict_all[h]:
                window.clear()
                continue
            retire = min(work.due[h], plan.removed[h])
            for _ in range(retire):
                window.remove(self.entry(h, 0))
            work.removals[h] = retire

        # Force out the oldest ring entry
        if self.windows[HORIZONS - 1].n == RING_DEPTH:
            oldest = self.ring[self.head]
            for h, window in enumerate(self.windows):
                if window.n == RING_DEPTH:
                    window.remove(oldest)
                    work.forced[h] = True
            self.forced_out = min(self.forced_out + 1, FORCED_MAX)
            work.overflow = True

        # Insert at the head
        entry = Entry2(ts, price, volume, flow)
        self.ring[self.head] = entry
        self.head = (self.head + 1) % RING_DEPTH
        for window in self.windows:
            window.insert(entry)

        self.last_ts = ts
        self.last_seq = seq
        work.n_after = [w.n for w in self.windows]
        work.lag = [self.due_count(h, ts, horizons[h]) for h in range(HORIZONS)]
        return work

    def snapshot(self) -> dict:
        return {"last_seq": self.last_seq, "last_ts": self.last_ts,
                "head": self.head, "forced_out": self.forced_out,
                "horizons": [w.to_json() for w in self.windows]}
