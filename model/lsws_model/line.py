"""Record buffers and the wheel at full line (revision 2)."""

from dataclasses import dataclass, field

CORE_NS = 20
FRAME_NS = 1474 * 8            # a full frame of 44 records, preamble to gap
RECORDS = 44
BUFFER = 512
FRAME_CYCLES = 589.6           # a full frame on the wire, core cycles
ARBITER_SPACING = 2            # one decision every two core cycles
ARBITER_DELAY = 2              # visible head to its delivery
DELIVERY = 8                   # delivery to the lane queue: map, steering, queue
DOWNSTREAM = 10                # records between the arbiter and acceptance
SWEEP = 512
GAP_TIME_MAX = 2840            # largest GAP_TIME that the bound allows
TAIL = 30                      # apply drain, gap decision and two-row read, not simulated


def delay_bound(gap_time: int = GAP_TIME_MAX) -> int:
    """Largest commit-to-acceptance time for any event sequence, core cycles."""
    from . import wheel
    return (ARBITER_DELAY + DELIVERY + TAIL + gap_time + SWEEP + wheel.CREDIT_MAX
            + (RECORDS - 1) * wheel.ALLOWANCE)


def records_bound(gap_time: int = GAP_TIME_MAX) -> int:
    """Records held by one buffer at that delay: frames made visible within it
    and the frame being received."""
    frames = int(delay_bound(gap_time) // FRAME_CYCLES) + 1
    return RECORDS * (frames + 1)


@dataclass
class LineResult:
    records: int = 0
    occupancy: int = 0             # largest number of records held by one buffer
    delay: int = 0                 # largest commit-to-acceptance time, core cycles
    lane_cycles: int = 0
    accepted: list = field(default_factory=list)

    @property
    def lost(self) -> bool:
        return self.occupancy > BUFFER

    def to_json(self) -> dict:
        return {"records": self.records, "occupancy": self.occupancy,
                "delay": self.delay, "lane_cycles": self.lane_cycles,
                "lost": self.lost}


def commit_cycle(frame: int, start: int = 100) -> int:
    """Core cycle in which the records of a back-to-back full frame are visible."""
    return start + -(-frame * FRAME_NS // CORE_NS)


def simulate(costs, sweeps=(), stalls=None, start: int = 100) -> LineResult:
    """Run records at full line through one record buffer and the wheel.

    ``costs`` gives the lane cycles of each record in feed order (the wheels
    of its event times WHEEL, or 0 for a record that no lane takes). A sweep
    before record k (an index in ``sweeps``) starts once every earlier event
    has been accepted and holds acceptance for SWEEP cycles. ``stalls`` maps a
    record index to extra cycles for which the arbiter waits before it.
    """
    stalls = stalls or {}
    result = LineResult(records=len(costs))
    commits = [commit_cycle(k // RECORDS, start) for k in range(len(costs))]
    popped = [0] * len(costs)
    accepted = [0] * len(costs)
    free_at = 0                       # first cycle at which the wheel takes an event
    committed = 0
    sweeps = set(sweeps)
    for k, cost in enumerate(costs):
        pop = commits[k] + ARBITER_DELAY + stalls.get(k, 0)
        if k:
            pop = max(pop, popped[k - 1] + ARBITER_SPACING)
        if k >= DOWNSTREAM:
            pop = max(pop, accepted[k - DOWNSTREAM])
        popped[k] = pop
        if k in sweeps:
            free_at = max(free_at, accepted[k - 1] + 1 if k else 0) + SWEEP
        accepted[k] = max(pop + DELIVERY, free_at)
        free_at = accepted[k] + cost
        result.lane_cycles += cost
        while committed < len(commits) and commits[committed] <= pop:
            committed += 1

        # Records held: committed and not popped, plus the frame being received
        result.occupancy = max(result.occupancy, committed - k + RECORDS)
        result.delay = max(result.delay, accepted[k] - commits[k])
    result.accepted = accepted
    return result
