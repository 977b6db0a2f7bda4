"""Lane schedule: acceptance, wheel slots, Welford ops and update issue."""

from dataclasses import dataclass, field

HORIZONS = 4
SRAM_RT = 6
STEP = 4             # cycles between Welford ops of one horizon unit
ISSUE = 13           # last insertion op to update issue


@dataclass
class HorizonWork:
    n: int           # entries in the window before the event
    removals: int    # entries that leave by time
    forced: bool     # oldest entry forced out of a full window
    evict_all: bool  # window emptied at once


def horizon_works(work) -> list:
    """Per-horizon work from the reference model's record of one event."""
    return [HorizonWork(work.n_before[h], work.removals[h], work.forced[h],
                        work.evict_all[h]) for h in range(HORIZONS)]


def decide_cycle(h: int) -> int:
    return 1 + 2 * h


@dataclass
class Schedule:
    accept: int
    insert: list = field(default_factory=list)   # insertion op per horizon
    ready: list = field(default_factory=list)    # window registers final
    known: int = 0                               # every decision made
    slots: list = field(default_factory=list)    # (cycle, horizon or None, offset)
    issue: int = 0

    @property
    def latency(self) -> int:
        return self.issue - self.accept

    def next_accept(self) -> int:
        """Earliest cycle at which the lane may accept its next event."""
        c = max(self.known, self.slots[-1][0])
        for h in range(HORIZONS):
            c = max(c, self.ready[h] - decide_cycle(h),
                    self.insert[h] + STEP - 1 - decide_cycle(h))
        return c + (c - self.accept) % 2


def schedule(accept: int, works) -> Schedule:
    """Cycle-by-cycle schedule of one event accepted at ``accept``."""
    s = Schedule(accept)
    pending = [[] for _ in range(HORIZONS)]   # (eligible cycle, offset)
    checks = {}                               # check cycle -> [(h, offset)]
    ops = [[] for _ in range(HORIZONS)]       # ready cycle of each removal
    final = [None] * HORIZONS
    last_read = [None] * HORIZONS
    written = False
    cycle = accept
    while True:
        # Decide horizon h in cycle accept + 1 + 2h
        for h, w in enumerate(works):
            if cycle != accept + decide_cycle(h):
                continue
            n, r = w.n, w.removals
            if w.evict_all and n > 0:
                final[h] = cycle
            elif w.forced or r == 1:
                ops[h].append(cycle + 1)
                if n >= 3:
                    pending[h].append((cycle + 1, 2))
                final[h] = cycle
            elif r >= 2:
                ops[h] += [cycle + 1, cycle + 1]
                if n == 2:
                    final[h] = cycle
                else:
                    pending[h] += [(cycle + 1, j) for j in range(2, min(4, n))]
            else:
                final[h] = cycle

        # Check walk entries one cycle after their data returned
        for h, j in checks.pop(cycle, []):
            w = works[h]
            if j < w.removals:
                ops[h].append(cycle + 1)
                if j + 2 < w.n:
                    pending[h].append((cycle + 1, j + 2))
            if j == min(w.removals, w.n - 1):
                final[h] = cycle

        # Spend the wheel slot: lowest horizon first, the ring write last
        if (cycle - accept) % 2 == 0 and cycle > accept:
            choice = None
            for h in range(HORIZONS):
                eligible = [p for p in pending[h] if p[0] <= cycle]
                if eligible:
                    choice = (h, min(eligible, key=lambda p: p[1]))
                    break
            if choice:
                h, item = choice
                pending[h].remove(item)
                s.slots.append((cycle, h, item[1]))
                last_read[h] = cycle
                if works[h].removals >= 2:
                    checks.setdefault(cycle + SRAM_RT + 1, []).append((h, item[1]))
            elif not written:
                s.slots.append((cycle, None, None))
                written = True

        if (cycle >= accept + decide_cycle(HORIZONS - 1) and written
                and all(f is not None for f in final) and not any(pending)):
            if not s.known:
                s.known = cycle
            if not checks:
                break
        cycle += 1

    # Issue each horizon's ops four cycles apart, the insertion last
    for h in range(HORIZONS):
        times = []
        for ready in ops[h] + [final[h] + 1]:
            ready += (ready - accept) % 2
            times.append(ready if not times else max(ready, times[-1] + STEP))
        s.insert.append(times[-1])
        if last_read[h] is None:
            s.ready.append(accept + decide_cycle(h) + 1)
        else:
            s.ready.append(last_read[h] + SRAM_RT + 1)
    s.issue = max(s.insert) + ISSUE
    return s


def latency(works) -> int:
    return schedule(0, works).latency


def run(events, start=0):
    """Schedules of a stream of (arrival cycle, works), wheel slots even."""
    out = []
    earliest = start
    for arrival, works in events:
        b = max(arrival, earliest)
        b += b % 2
        s = schedule(b, works)
        out.append(s)
        earliest = s.next_accept()
    return out
