"""Accept-to-issue latency of one event."""

from dataclasses import dataclass, field

HORIZONS = 4
SRAM_RT = 6
OP_SPACING = 4
ISSUE_AFTER_INSERT = 13


@dataclass
class Schedule:
    """Cycles of one event counted from its acceptance."""
    latency: int = 0
    insert: list = field(default_factory=list)      # I_h
    reads: list = field(default_factory=list)       # (slot, horizon, offset)
    ring_write: int = 0

    def to_json(self) -> dict:
        return {"latency": self.latency, "insert": list(self.insert),
                "reads": [list(read) for read in self.reads],
                "ring_write": self.ring_write}


def even_ceiling(cycle: int) -> int:
    return cycle + (cycle & 1)


def schedule(work) -> Schedule:
    """Run the lane's slots and Welford ops cycle by cycle for one event."""
    n, removals = work.n_before, work.removals
    ready = [[] for _ in range(HORIZONS)]       # removal ops in order
    insert_ready = [None] * HORIZONS
    final_offset = [None] * HORIZONS
    requests = []                               # (cycle made, horizon, offset)

    # Decide in cycle 1 + 2h
    for h in range(HORIZONS):
        decision = 1 + 2 * h
        if work.evict_all[h]:
            insert_ready[h] = decision + 1
            continue
        r = removals[h] + work.forced[h]
        walks = removals[h] >= 2 and n[h] >= 3
        ready[h] = [decision + 1] * min(r, 2)
        if walks:
            final_offset[h] = min(removals[h], n[h] - 1)
            requests.append((decision, h, 2))
            if n[h] >= 4:
                requests.append((decision, h, 3))
        else:
            insert_ready[h] = decision + 1
            if r == 1 and n[h] >= 3:
                requests.append((decision, h, 2))

    # Give each even cycle's slot to the lowest horizon, lowest offset
    result = Schedule()
    checks = {}
    cycle = 2
    ring_written = False
    while requests or checks or not ring_written:
        if cycle & 1:
            for h, offset in checks.pop(cycle, []):
                if offset < removals[h]:
                    ready[h].append(cycle + 1)
                    if offset + 2 < n[h]:
                        requests.append((cycle, h, offset + 2))
                if offset == final_offset[h]:
                    insert_ready[h] = cycle + 1
        else:
            eligible = [request for request in requests if request[0] < cycle]
            if eligible:
                request = min(eligible, key=lambda item: (item[1], item[2]))
                requests.remove(request)
                _, h, offset = request
                result.reads.append((cycle, h, offset))
                if final_offset[h] is not None and offset <= final_offset[h]:
                    checks.setdefault(cycle + SRAM_RT + 1, []).append((h, offset))
            elif not ring_written:
                result.ring_write = cycle
                ring_written = True
        cycle += 1

    # Issue the ops of each horizon in order, four cycles apart
    for h in range(HORIZONS):
        issue = None
        for ready_cycle in ready[h] + [insert_ready[h]]:
            issue = even_ceiling(ready_cycle) if issue is None else max(
                even_ceiling(ready_cycle), issue + OP_SPACING)
        result.insert.append(issue)
    result.latency = max(result.insert) + ISSUE_AFTER_INSERT
    return result


def cycles(work) -> int:
    """Latency L in core cycles, from the event's own work."""
    return schedule(work).latency
