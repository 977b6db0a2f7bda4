"""Bounded-work lane schedule on the shared ring wheel (revision 2)."""

from dataclasses import dataclass, field

HORIZONS = 4
WHEEL = 4                      # core cycles per wheel
WRITE_POSITION = 1             # wheel cycle with the write slot
READS_PER_CYCLE = 2            # in every other wheel cycle
FRONT = 1                      # acceptance to cycle 0 of the first wheel
DECIDE = (1, 2, 3, 5)          # decision cycle of each horizon
MIN_WHEELS = 2
READY = 7                      # slot to the first cycle with the result registered
ISSUE = 13                     # last insertion op to update issue
ALLOWANCE = 13                 # credit of one event, core cycles
CREDIT_MAX = 1600              # largest credit balance, core cycles
OPS_PER_CYCLE = 2              # Welford ops of one horizon unit per cycle
LIMIT = 4096                   # cycles, guard against a schedule that never ends


def is_read_cycle(cycle: int) -> bool:
    return cycle % WHEEL != WRITE_POSITION


def wheels_allowed(credit) -> int:
    """Wheels that an event may take with the balance before it."""
    return (credit + ALLOWANCE) // WHEEL


def next_credit(credit, wheels: int):
    return min(CREDIT_MAX, credit + ALLOWANCE - WHEEL * wheels)


def deadline(h: int, wheels: int) -> int:
    """Last slot whose data is registered by the next event's decision of h."""
    return WHEEL * wheels + DECIDE[h] - READY


@dataclass
class HorizonWork:
    n: int                # entries before the event
    due: int              # entries due at the event's timestamp, oldest first
    forced: bool          # oldest entry forced out of a full ring
    evict_all: bool       # window emptied at once


@dataclass
class Plan:
    """What the lane does for one event, in cycles from wheel cycle 0."""
    wheels: int = MIN_WHEELS
    removed: list = field(default_factory=lambda: [0] * HORIZONS)
    lag: list = field(default_factory=lambda: [0] * HORIZONS)
    insert: list = field(default_factory=lambda: [0] * HORIZONS)
    window: list = field(default_factory=lambda: [0] * HORIZONS)
    reads: list = field(default_factory=list)      # (slot, horizon, offset, checked)
    latency: int = 0

    def to_json(self) -> dict:
        return {"wheels": self.wheels, "removed": list(self.removed),
                "lag": list(self.lag), "insert": list(self.insert),
                "reads": len(self.reads), "latency": self.latency}


class _Horizon:
    def __init__(self, h: int, work: HorizonWork):
        self.h = h
        self.work = work
        self.walking = False
        self.next_offset = 0           # next speculative walk read
        self.requests = []             # (eligible cycle, offset, checked)
        self.slot = {0: -1, 1: -1}     # offset -> slot of its read, cached c0 and c1
        self.known = {0: None, 1: None}  # offset -> cycle its due result is known
        self.removed = 0
        self.final = None
        self.done = False

    def request(self, cycle: int, offset: int, checked: bool) -> None:
        if offset < self.work.n and offset not in self.slot and \
                all(offset != r[1] for r in self.requests):
            self.requests.append((cycle + 1, offset, checked))

    def known_due(self, cycle: int) -> tuple:
        """Prefix of offsets known due by cycle, and the first known not due."""
        j = 0
        while j in self.known and self.known[j] is not None and self.known[j] <= cycle:
            if j >= self.work.due:
                return j, j
            j += 1
        return j, None

    def on_chip(self, offset: int, limit: int) -> bool:
        return offset >= self.work.n or (offset in self.slot and self.slot[offset] <= limit)


def plan(works, allowed: int) -> Plan:
    """Run one event's decisions, wheel slots, checks and ops cycle by cycle.

    Cycles count from cycle 0 of the event's first wheel, FRONT cycles after
    its acceptance. ``allowed`` is the number of wheels that the credit grants.
    """
    units = [_Horizon(h, w) for h, w in enumerate(works)]
    result = Plan()
    wheels = MIN_WHEELS
    ended = False
    cycle = 0
    while True:
        # Decide horizon h in its decision cycle from the cached entries
        for unit in units:
            if cycle != DECIDE[unit.h]:
                continue
            w = unit.work
            unit.final = cycle
            if (w.evict_all and w.n > 0) or w.n == 0 or (w.due == 0 and not w.forced):
                unit.done = True
            elif w.due == 0 or w.due == 1 or w.n <= 2:
                unit.removed = 1 if w.due == 0 else min(w.due, w.n, 2)
                if unit.removed == 1 and w.n >= 3:
                    unit.request(cycle, 2, False)
                unit.done = True
            else:
                unit.known[0] = unit.known[1] = cycle
                unit.walking = True
                unit.request(cycle, 2, True)
                unit.request(cycle, 3, True)
                unit.next_offset = 4

        # Learn walk results; a known end asks for the entry after it
        for unit in units:
            if unit.walking and not unit.done:
                prefix, end = unit.known_due(cycle)
                if end is not None:
                    unit.request(cycle - 1, end + 1, False)

        # End the event, or take one more wheel, at the end of each wheel
        if not ended and cycle == WHEEL * wheels - 1:
            complete = True
            for unit in units:
                if unit.done:
                    continue
                prefix, end = unit.known_due(cycle)
                last = deadline(unit.h, wheels)
                if end is not None and unit.on_chip(end + 1, last):
                    continue
                if end is None and prefix >= unit.work.n:
                    continue
                complete = False
            if complete or wheels + 1 > allowed:
                ended = True
                for unit in units:
                    if unit.done:
                        continue
                    prefix, end = unit.known_due(cycle)
                    last = deadline(unit.h, wheels)
                    m = min(prefix, unit.work.n)
                    while m > 0 and not (unit.on_chip(m, last) and unit.on_chip(m + 1, last)):
                        m -= 1
                    unit.removed = m
                    if end is not None and m == end:
                        unit.final = unit.known[end] - 1
                    elif end is None and m >= unit.work.n:
                        unit.final = unit.known[unit.work.n - 1] - 1
                    else:
                        unit.final = cycle
                    unit.done = True
                    unit.requests = []
            else:
                wheels += 1

        # Spend the two read slots: fills and start reads first, then walks
        if is_read_cycle(cycle) and cycle < WHEEL * wheels:
            granted = 0
            for unit in units:
                for item in sorted(r for r in unit.requests if r[0] <= cycle):
                    if granted == READS_PER_CYCLE:
                        break
                    unit.requests.remove(item)
                    _, offset, checked = item
                    unit.slot[offset] = cycle
                    if checked:
                        unit.known[offset] = cycle + READY
                    result.reads.append((cycle, unit.h, offset, checked))
                    granted += 1
            # Share the walk slots: one to each walking horizon in a pass, lowest first
            progress = True
            while granted < READS_PER_CYCLE and progress:
                progress = False
                for unit in units:
                    if granted == READS_PER_CYCLE:
                        break
                    if not unit.walking or unit.done or unit.next_offset >= unit.work.n:
                        continue
                    if any(o < unit.work.n and o not in unit.slot for o in (2, 3)):
                        continue
                    if unit.known_due(cycle)[1] is not None:
                        continue
                    offset = unit.next_offset
                    unit.next_offset += 1
                    unit.slot[offset] = cycle
                    unit.known[offset] = cycle + READY
                    result.reads.append((cycle, unit.h, offset, True))
                    granted += 1
                    progress = True

        if ended and cycle >= WHEEL * wheels - 1:
            break
        cycle += 1
        if cycle > LIMIT:
            raise RuntimeError("lane schedule does not end")

    # Issue each horizon's removals two per cycle in offset order, then the insertion
    for unit in units:
        issue = None
        used = 0
        for j in range(unit.removed):
            if unit.walking and j >= 2:
                ready = unit.known[j]
            else:
                ready = DECIDE[unit.h] + 1
            if issue is None or ready > issue:
                issue, used = ready, 1
            elif used < OPS_PER_CYCLE:
                used += 1
            else:
                issue, used = issue + 1, 1
        ready = unit.final + 1
        result.insert[unit.h] = ready if issue is None else max(ready, issue + 1)
        result.removed[unit.h] = unit.removed
        used = [s for j, s in unit.slot.items() if j >= unit.removed and j <= unit.removed + 1]
        result.window[unit.h] = max([unit.final + 1] + [s + READY for s in used])
        w = unit.work
        if not (w.evict_all and w.n > 0):
            result.lag[unit.h] = max(0, w.due - unit.removed)
    result.wheels = wheels
    result.latency = FRONT + max(result.insert) + ISSUE
    return result


def plan_of(works, allowed: int) -> Plan:
    """Plan from (n, due, forced, evict_all) tuples."""
    return plan([HorizonWork(*w) for w in works], allowed)


# Forwarding and dividers over back-to-back events

SUM_FINAL = 1          # insertion op to the cycle its S and T registers are final
MACRO_WRITE = 6        # every macro word of an event is written by cycle 4w + 6
Q_READ = 6             # decision to the macro read of M2, when it is not forwarded
DIVIDE = 11            # cycles of one division of a lane
DIVIDE_LEAD = 12       # a division starts this many cycles before the issue


def lane_hazards(events, sum_final: int = SUM_FINAL, forward: bool = True,
                 divide_at: str = "issue") -> list:
    """Check macro, register and divider timing of events accepted back to back.

    ``events`` holds (lane, index, chosen horizon, plan) in sequence order. An
    event on the index of its lane's last event continues from the horizon
    registers when ``forward`` is set, and reads the macros otherwise. Each
    lane uses its two dividers in turn, starting DIVIDE_LEAD cycles before the
    issue, or one cycle after the chosen horizon's insertion for ``insert``.
    """
    problems = []
    accept = 0
    last = {}
    written = {}
    dividers = {}
    for k, (lane, index, chosen, plan) in enumerate(events):
        zero = accept + FRONT
        previous = last.get(lane)
        for h in range(HORIZONS):
            if previous and previous[0] == index:
                before_zero, before = previous[1] + FRONT, previous[2]
                if before_zero + before.window[h] > zero + DECIDE[h]:
                    problems.append(f"event {k} horizon {h}: window registers not final")
                final = before_zero + before.insert[h] + sum_final
                if forward and final > zero + DECIDE[h] + 1:
                    problems.append(f"event {k} horizon {h}: S and T registers not final")
                if not forward and final + 1 > zero + DECIDE[h] + Q_READ:
                    problems.append(f"event {k} horizon {h}: M2 macro read before its write")
            elif written.get((lane, index), -1) > accept:
                problems.append(f"event {k}: macro words read before their write")
            if plan.window[h] > WHEEL * plan.wheels + MACRO_WRITE or \
                    plan.insert[h] + sum_final > WHEEL * plan.wheels + MACRO_WRITE:
                problems.append(f"event {k} horizon {h}: macro word not final by 4w + 6")

        # Divide for the update on the lane's next divider
        issue = accept + plan.latency
        start = issue - DIVIDE_LEAD if divide_at == "issue" else zero + plan.insert[chosen] + 1
        busy, turn = dividers.get(lane, ([-1, -1], 0))
        if start <= busy[turn] or start + DIVIDE > issue:
            problems.append(f"event {k}: divider {turn} of lane {lane} busy or late")
        busy[turn] = start + DIVIDE - 1
        dividers[lane] = (busy, 1 - turn)

        written[(lane, index)] = zero + WHEEL * plan.wheels + MACRO_WRITE + 1
        last[lane] = (index, accept, plan)
        accept += WHEEL * plan.wheels
    return problems
